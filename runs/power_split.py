# Power split of sign-off run folders, read from each folder's report.json and power/instances.tsv
#
# usage: python3 runs/power_split.py RUN_FOLDER [RUN_FOLDER ...]
#
# Prints one list-table row a folder, in mW: level, total, standard cells, macros from their
# own Liberty, power that the sign-off adds to each macro instance (power.macro_mw, or a
# hardened block's own run), macro instances, run folder. Standard cells are power_mw less
# macro_power_mw. The instance table holds each macro at its Liberty's power only, so the added
# part is macro_power_mw less the table's macro rows.

import csv
import json
import math
import re
import sys
from pathlib import Path

STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
COLUMNS = ("instance", "cell", "total_w")


class SplitError(Exception):
    pass


def read_figures(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise SplitError(f"{path}: no such file")
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise SplitError(f"{path}: unreadable ({error})")

    name = report.get("name")
    figures = report.get("figures")
    if not isinstance(name, str) or not isinstance(figures, dict):
        raise SplitError(f"{path}: no name or figures")

    values = {}
    for figure in ("power_mw", "macro_power_mw"):
        value = figures.get(figure)
        if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
            raise SplitError(f"{path}: figure {figure} is missing or not a number")
        values[figure] = float(value)
    return name, values


def read_macros(folder):
    path = folder / "power" / "instances.tsv"
    if not path.is_file():
        raise SplitError(f"{path}: no such file")

    macro_watts = 0.0
    counts = {}
    rows = 0
    with path.open(newline="") as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader, None)
        if header is None:
            raise SplitError(f"{path}: empty")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise SplitError(f"{path}: no column {', '.join(missing)}")
        cell_index = header.index("cell")
        total_index = header.index("total_w")

        for line, fields in enumerate(reader, start=2):
            if len(fields) != len(header):
                raise SplitError(f"{path}:{line}: {len(fields)} fields, the header has {len(header)}")
            try:
                watts = float(fields[total_index])
            except ValueError:
                raise SplitError(f"{path}:{line}: total_w '{fields[total_index]}' is not a number")
            if not math.isfinite(watts):
                raise SplitError(f"{path}:{line}: total_w '{fields[total_index]}' is not a number")
            rows += 1

            cell = fields[cell_index]
            if STANDARD_CELL.search(cell):
                continue
            macro_watts += watts
            counts[cell] = counts.get(cell, 0) + 1

    if rows == 0:
        raise SplitError(f"{path}: no instance rows")
    return macro_watts * 1e3, counts


def split_row(folder):
    name, figures = read_figures(folder)
    liberty_mw, counts = read_macros(folder)

    total_mw = figures["power_mw"]
    macro_mw = figures["macro_power_mw"]
    standard_mw = total_mw - macro_mw
    added_mw = macro_mw - liberty_mw

    if counts:
        instances = ", ".join(f"{counts[cell]} ``{cell}``" for cell in sorted(counts))
    else:
        instances = "none"

    cells = [
        f"``{name}``",
        f"{total_mw:.1f}",
        f"{standard_mw:.1f}",
        f"{liberty_mw:.1f}",
        f"{added_mw:.1f}",
        instances,
        f"``{folder}``",
    ]
    lines = [f"   * - {cells[0]}"] + [f"     - {cell}" for cell in cells[1:]]
    return "\n".join(lines)


def main(arguments):
    if not arguments:
        print("usage: python3 runs/power_split.py RUN_FOLDER [RUN_FOLDER ...]", file=sys.stderr)
        return 2

    rows = []
    for argument in arguments:
        try:
            rows.append(split_row(Path(argument)))
        except SplitError as error:
            print(f"power_split: {error}", file=sys.stderr)
            return 1
    print("\n".join(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
