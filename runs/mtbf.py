#!/usr/bin/env python3
"""MTBF estimate of the synchronizers at both grades, from Liberty, runs/mtbf_paths_*.txt and runs/mtbf_tau.txt."""

import gzip
import math
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
LIB_DIR = os.environ.get("ASAP7_LIB_DIR", "/opt/orfs/flow/platforms/asap7/lib/NLDM")
TAU = os.path.join(HERE, "mtbf_tau.txt")

SECONDS_PER_YEAR = 365.25 * 24 * 3600
RING_PERIOD_PS = 5000.0
# grade, clk period in ps, path report of the grade's own layout
GRADES = {
    "900 MHz": (1111.0, os.path.join(HERE, "mtbf_paths_900mhz.txt")),
    "1 GHz": (1000.0, os.path.join(HERE, "mtbf_paths_1ghz.txt")),
}
SENSITIVITY = (0.8, 1.2)

# Fastest four-phase access on the ring (a read with no error), in ring_clk
# cycles from one rise of request to the next. Request and acknowledge each
# change twice in that time.
HANDSHAKE_CYCLES = 7
HANDSHAKE_RATE = 2 / (HANDSHAKE_CYCLES * RING_PERIOD_PS * 1e-12)

# Reset releases are rated per event, and an MTBF is given for one release a second
RELEASE_RATE = 1.0

# Engines on the chip, each with its own synchronizers on the same clocks
ENGINES_PER_CHIP = 4

# name, clock, grade-dependent, input of the first stage, data rate (None for a release)
CROSSINGS = [
    ("u_request_sync", "clk", True, "D", HANDSHAKE_RATE),
    ("u_ack_sync", "ring_clk", False, "D", HANDSHAKE_RATE),
    ("u_core_reset_sync", "clk", True, "RESETN", None),
    ("u_ring_reset_sync", "ring_clk", False, "RESETN", None),
    ("u_core_state_sync", "ring_clk", False, "RESETN", None),
]


class MissingValue(Exception):
    pass


def need(value, what):
    if value is None:
        raise MissingValue(what)
    return value


# Liberty

def liberty_file(cell):
    flavour = {"R": "RVT", "L": "LVT", "SL": "SLVT"}.get(cell.rsplit("_", 1)[-1])
    if flavour is None:
        raise MissingValue(f"threshold flavour of {cell}")
    path = os.path.join(LIB_DIR, f"asap7sc7p5t_SEQ_{flavour}_SS_nldm_220123.lib")
    if not os.path.exists(path):
        raise MissingValue(f"Liberty file {path}")
    return path


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_body(text, start):
    # Text between the brace that opens at or after start and its partner
    open_at = text.index("{", start)
    depth = 0
    for position in range(open_at, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:position]
    raise MissingValue("unbalanced braces")


def groups(text, kind, name=None):
    pattern = re.compile(r"\b" + kind + r"\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{")
    found = []
    for match in pattern.finditer(text):
        if name is None or match.group(1) == name:
            found.append((match.group(1), group_body(text, match.start())))
    return found


def top_level(body):
    # The body with nested groups removed, for its own attributes
    out = []
    depth = 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            out.append(character)
    return "".join(out)


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^;\"]*)\"?\s*;", top_level(body))
    return match.group(1).strip() if match else None


def numbers(text):
    return [float(value) for value in re.split(r"[,\s\\]+", text.replace('"', " ")) if value]


def table(body, kind):
    found = groups(body, kind)
    if len(found) != 1:
        raise MissingValue(f"{kind} table")
    content = found[0][1].replace("\\\n", " ")
    index_1 = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", content)
    index_2 = re.search(r"index_2\s*\(\s*\"([^\"]*)\"", content)
    values = re.search(r"values\s*\((.*?)\)\s*;", content, re.S)
    if not (index_1 and index_2 and values):
        raise MissingValue(f"{kind} indices or values")
    rows = numbers(index_1.group(1))
    columns = numbers(index_2.group(1))
    grid = numbers(values.group(1))
    if len(grid) != len(rows) * len(columns):
        raise MissingValue(f"{kind} values of the wrong size")
    return rows, columns, [grid[row * len(columns):(row + 1) * len(columns)] for row in range(len(rows))]


def interpolate(lookup, first, second):
    # Bilinear, and linear beyond the table's edge as timers do
    rows, columns, grid = lookup

    def bracket(axis, value):
        index = 0
        while index < len(axis) - 2 and value > axis[index + 1]:
            index += 1
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    row, row_fraction = bracket(rows, first)
    column, column_fraction = bracket(columns, second)
    low = grid[row][column] + (grid[row][column + 1] - grid[row][column]) * column_fraction
    high = grid[row + 1][column] + (grid[row + 1][column + 1] - grid[row + 1][column]) * column_fraction
    return low + (high - low) * row_fraction


_cells = {}


def cell_body(cell):
    if cell not in _cells:
        text = read_text(liberty_file(cell))
        found = groups(text, "cell", cell)
        if len(found) != 1:
            raise MissingValue(f"cell {cell} in {liberty_file(cell)}")
        _cells[cell] = found[0][1]
    return _cells[cell]


def pin_timings(cell, pin):
    found = groups(cell_body(cell), "pin", pin)
    if len(found) != 1:
        raise MissingValue(f"pin {pin} of {cell}")
    return [body for _, body in groups(found[0][1], "timing", "")]


def clock_to_output(cell, clock_slew, load):
    # Worse of the two output edges
    for body in pin_timings(cell, "QN"):
        if attribute(body, "related_pin") == "CLK" and attribute(body, "timing_type") == "rising_edge":
            return max(interpolate(table(body, "cell_rise"), clock_slew, load),
                       interpolate(table(body, "cell_fall"), clock_slew, load))
    raise MissingValue(f"CLK to QN arc of {cell}")


def setup(cell, data_slew, clock_slew):
    # Unconditional arc, worse of the two data edges
    for body in pin_timings(cell, "D"):
        if (attribute(body, "related_pin") == "CLK" and attribute(body, "timing_type") == "setup_rising"
                and attribute(body, "when") is None):
            return max(interpolate(table(body, "rise_constraint"), data_slew, clock_slew),
                       interpolate(table(body, "fall_constraint"), data_slew, clock_slew))
    raise MissingValue(f"setup arc of D on {cell}")


# Layout paths

def read_paths(report):
    if not os.path.exists(report):
        raise MissingValue(f"path report {report}")
    text = read_text(report)
    paths = {}
    for match in re.finditer(r"^SYNC (\S+)\n(.*?)^END \1$", text, re.S | re.M):
        paths[match.group(1)] = parse_path(match.group(1), match.group(2), report)
    return paths


def parse_path(sync, text, report):
    number = r"(-?[0-9.]+)"
    values = {}

    def find(key, pattern, group=1):
        match = re.search(pattern, text, re.M)
        if not match:
            raise MissingValue(f"{key} in the path of {sync} in {report}")
        values[key] = float(match.group(group))

    stage = re.escape(sync) + r"\.(?:first_stage)\$\S*"
    after = re.escape(sync) + r"\.(?:level_out|second_stage)\$\S*"
    find("launch_clock_slew", rf"^\s+{number}\s+{number}\s+{number}\s+\^ {stage}/CLK ", 1)
    find("launch_clock", rf"^\s+{number}\s+{number}\s+{number}\s+\^ {stage}/CLK ", 3)
    find("output_load", rf"^\s+{number}\s+{number}\s+{number}\s+{number}\s+[v^] {stage}/QN ", 1)
    find("output", rf"^\s+{number}\s+{number}\s+{number}\s+{number}\s+[v^] {stage}/QN ", 4)
    find("data_slew", rf"^\s+{number}\s+{number}\s+{number}\s+[v^] {after}/D ", 1)
    find("data", rf"^\s+{number}\s+{number}\s+{number}\s+[v^] {after}/D ", 3)
    find("capture_clock", rf"^\s+{number}\s+{number}\s+{number}\s+\^ {after}/CLK ", 3)
    find("capture_clock_slew", rf"^\s+{number}\s+{number}\s+{number}\s+\^ {after}/CLK ", 1)
    edges = re.findall(rf"^\s+{number}\s+{number}\s+clock \S+ \(rise edge\)", text, re.M)
    if len(edges) != 2:
        raise MissingValue(f"launch and capture edges in the path of {sync} in {report}")
    values["period"] = float(edges[1][1])
    find("pessimism", rf"^\s+{number}\s+{number}\s+clock reconvergence pessimism")
    find("uncertainty", rf"^\s+{number}\s+{number}\s+clock uncertainty")
    find("library_setup", rf"^\s+{number}\s+{number}\s+library setup time")
    find("slack", rf"^\s+{number}\s+slack \((?:MET|VIOLATED)\)")
    cells = re.findall(rf"{stage}/QN \((\S+)\)|{after}/D \((\S+)\)", text)
    values["first_cell"] = need(next((first for first, _ in cells if first), None),
                                f"first cell of {sync} in {report}")
    values["second_cell"] = need(next((second for _, second in cells if second), None),
                                 f"second cell of {sync} in {report}")
    return values


# Simulated resolution constants

def read_tau():
    if not os.path.exists(TAU):
        raise MissingValue(f"resolution constants {TAU}")
    found = {}
    pattern = re.compile(r"^cell (\S+) input (\S+) tau_ps (\S+) window_ps (\S+) clock_to_output_ps (\S+)"
                         r" metastable_point_ps (\S+) fit_residual_ps (\S+)$", re.M)
    for match in pattern.finditer(read_text(TAU)):
        found[match.group(1)] = {"input": match.group(2), "tau": float(match.group(3)),
                                 "window": float(match.group(4)), "clock_q": float(match.group(5)),
                                 "residual": float(match.group(7))}
    return found


def resolution_time(path, period, first_cell, second_cell, simulated_clock_q):
    # Liberty values at the layout's slews and loads; the wire and gate between
    # the stages, and the clock skew with its common-path credit, from the layout.
    # Clock-to-output is the largest of the table, the timer (which sees the
    # extracted wire) and the simulation that T0 is counted from.
    library_clock_q = clock_to_output(first_cell, path["launch_clock_slew"], path["output_load"])
    clock_q = max(library_clock_q, path["output"] - path["launch_clock"], simulated_clock_q)
    required = setup(second_cell, path["data_slew"], path["capture_clock_slew"])
    between = path["data"] - path["output"]
    skew = (path["capture_clock"] - path["period"]) + path["pessimism"] - path["launch_clock"]
    # The clock uncertainty of the constraints stands for jitter and is kept
    jitter = -path["uncertainty"]
    available = period - clock_q - between - required + skew - jitter
    return available, clock_q, required, between, skew, library_clock_q


def log_mtbf_seconds(available, tau, window, clock_rate, data_rate):
    # Natural logarithm, so that large values do not overflow
    return available / tau - math.log(window * 1e-12 * clock_rate * data_rate)


def scientific(log10):
    exponent = math.floor(log10)
    mantissa = round(10 ** (log10 - exponent), 1)
    if mantissa >= 10:
        mantissa, exponent = mantissa / 10, exponent + 1
    return f"{mantissa:.1f}e{exponent}"


def years(log_seconds):
    log10 = (log_seconds - math.log(SECONDS_PER_YEAR)) / math.log(10)
    return f"{10 ** log10:.3g}" if log10 < 3 else scientific(log10)


def main():
    try:
        taus = read_tau()
        rows = []
        for grade, (core_period, report) in GRADES.items():
            paths = read_paths(report)
            for sync, clock, graded, pin, data_rate in CROSSINGS:
                path = need(paths.get(sync), f"path of {sync} in {report}")
                period = core_period if graded else RING_PERIOD_PS
                if abs(path["period"] - period) > 0.01:
                    raise MissingValue(f"{sync} at the grade's {period:g} ps in {report}, which times it at "
                                       f"{path['period']:g} ps")
                first_cell, second_cell = path["first_cell"], path["second_cell"]
                constants = need(taus.get(first_cell), f"resolution constants of {first_cell} in {TAU}")
                if constants["input"] != pin:
                    raise MissingValue(f"constants of {first_cell} for input {pin}")
                available, clock_q, required, between, skew, library_clock_q = resolution_time(
                    path, period, first_cell, second_cell, constants["clock_q"])
                rate = data_rate if data_rate is not None else RELEASE_RATE
                rows.append({
                    "sync": sync, "clock": clock, "grade": grade, "first": first_cell, "second": second_cell,
                    "tau": constants["tau"], "window": constants["window"], "rate": data_rate, "path": path,
                    "period": period, "available": available, "clock_q": clock_q, "setup": required,
                    "library_clock_q": library_clock_q, "between": between, "skew": skew,
                    "log_mtbf": {scale: log_mtbf_seconds(available, constants["tau"] * scale, constants["window"],
                                                     1e12 / period, rate) for scale in (1.0,) + SENSITIVITY},
                })
    except MissingValue as missing:
        sys.exit(f"mtbf: cannot find {missing}")

    rows.sort(key=lambda row: [name for name, *_ in CROSSINGS].index(row["sync"]))
    print("Estimate only: SS 0.63 V 100 C, resolution constants from transistor-level simulation of the first stage.")
    sources = [f"{grade} {os.path.relpath(report, os.path.dirname(HERE))}" for grade, (_, report) in GRADES.items()]
    print("Resolution times from each grade's own layout: " + ", ".join(sources))
    print(f"Handshake data rate {HANDSHAKE_RATE / 1e6:.1f} M transitions/s; resets rated at {RELEASE_RATE:g} release/s.")
    print()
    header = (f"{'crossing':18} {'clock':8} {'first stage':24} {'second stage':25} {'tau ps':>7} {'T0 ps':>9} "
              f"{'grade':8} {'T ps':>6} {'tCQ':>6} {'path':>6} {'skew':>6} {'setup':>6} {'t_r ps':>7} "
              f"{'MTBF years':>11} {'tau-20%':>9} {'tau+20%':>9}")
    print(header)
    print("-" * len(header))
    for row in rows:
        logs = row["log_mtbf"]
        print(f"{row['sync']:18} {row['clock']:8} {row['first']:24} {row['second']:25} {row['tau']:7.2f} "
              f"{row['window']:9.3g} {row['grade']:8} {row['period']:6.0f} {row['clock_q']:6.1f} "
              f"{row['between']:6.1f} {row['skew']:6.1f} {row['setup']:6.1f} "
              f"{row['available']:7.1f} {years(logs[1.0]):>11} {years(logs[0.8]):>9} {years(logs[1.2]):>9}")
    print()
    print(f"Chip with {ENGINES_PER_CHIP} engines, MTBF of one crossing over all of them (years):")
    for row in rows:
        if row["sync"] == "u_request_sync":
            chip = {scale: log - math.log(ENGINES_PER_CHIP) for scale, log in row["log_mtbf"].items()}
            print(f"  {row['sync']:18} {row['grade']:8} {years(chip[1.0]):>9}   tau+20% {years(chip[1.2]):>9}")
    print()
    print("Clock to QN and setup (ps): Liberty at the layout's slews and loads / layout's timer:")
    for row in rows:
        path = row["path"]
        timer_clock_q = path["output"] - path["launch_clock"]
        print(f"  {row['sync']:18} {row['grade']:8} clock to QN {row['library_clock_q']:6.1f} / {timer_clock_q:6.1f}"
              f"   setup {row['setup']:5.1f} / {-path['library_setup']:5.1f}   slack {path['slack']:7.1f}")
    print()
    print("Per release of a reset, the chance of an unresolved first stage is exp(-t_r/tau) * T0 / T:")
    for row in rows:
        if row["rate"] is None:
            log_chance = -row["available"] / row["tau"] + math.log(row["window"] / row["period"])
            print(f"  {row['sync']:18} {row['grade']:8} {scientific(log_chance / math.log(10))}")


if __name__ == "__main__":
    main()
