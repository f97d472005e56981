"""Cases of the ECO layer check (checks/eco_layers.py): pairs of one-cell GDS files, each ECO file
changing the base on given layers only, and the verdict that the check must give on each pair.

Writes the GDS files into the output folder, runs the check on each pair, and fails when a verdict,
an exit code or the list of held layers that differ is not the one expected, or when the check can't run.
The layer numbers come from the kit's KLayout technology, by the names that the check itself reads.
"""

import argparse
import os
import subprocess
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
import eco_layers  # noqa: E402

CHECK = os.path.join(os.path.dirname(eco_layers.__file__), "eco_layers.py")
TOP = "asof_lane"

# Layers drawn in every file, by name, and one datatype that the technology leaves unnamed (M2's 16,
# where the flow writes pin shapes)
DRAWN = ["fin drawing", "M1 drawing", "M1 pin", "V1 drawing", "M2 drawing", ("M2", 16), "V2 drawing",
         "M3 drawing", "V3 drawing", "M4 drawing", "V4 drawing", "M5 drawing", "V5 drawing", "M6 drawing",
         "V6 drawing", "M7 drawing", "V7 drawing", "M8 drawing"]
ECO_MASKS = ["V1 drawing", "M2 drawing", ("M2", 16), "V2 drawing", "M3 drawing", "V3 drawing", "M4 drawing",
             "V4 drawing", "M5 drawing", "V5 drawing", "M6 drawing"]

# name: (layers moved in the ECO file, expected exit code, held layers named in the verdict)
CASES = {
    "same": ([], 0, []),
    "eco_masks": (ECO_MASKS, 0, []),
    "m1": (["M1 drawing"], 1, ["M1.drawing"]),
    "m1_pin": (["M1 pin"], 1, ["M1.pin"]),
    "v6": (["V6 drawing"], 1, ["V6.drawing"]),
    "m7": (["M7 drawing"], 1, ["M7.drawing"]),
    "m1_m7_with_masks": (ECO_MASKS + ["M1 drawing", "M7 drawing"], 1, ["M1.drawing", "M7.drawing"]),
    "fin": (["fin drawing"], 1, ["fin.drawing"]),
}


def layer_numbers(names):
    numbers = {}
    for key, name in names.items():
        numbers.setdefault(name, key)
    return numbers


def resolve(numbers, layer):
    if isinstance(layer, tuple):
        drawing = numbers[f"{layer[0]} drawing"]
        return (drawing[0], layer[1])
    if layer not in numbers:
        raise RuntimeError(f"the technology names no layer {layer}")
    return numbers[layer]


def write(path, numbers, moved):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)
    for row, layer in enumerate(DRAWN):
        gds = resolve(numbers, layer)
        index = layout.layer(gds[0], gds[1])
        x = 500 if layer in moved else 0
        top.shapes(index).insert(db.Box(x, row * 200, x + 1000, row * 200 + 100))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out", help="folder for the GDS files and reports")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--python", default=sys.executable)
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    names, _ = eco_layers.layer_names(options.tech)
    numbers = layer_numbers(names)
    base = os.path.join(options.out, "base.gds")
    write(base, numbers, [])
    failures = 0
    for case, (moved, expected_exit, expected_held) in CASES.items():
        eco = os.path.join(options.out, f"{case}.gds")
        report = os.path.join(options.out, f"{case}.txt")
        write(eco, numbers, moved)
        if os.path.exists(report):
            os.remove(report)
        run = subprocess.run([options.python, CHECK, base, eco, report, "--tech", options.tech],
                             capture_output=True, text=True)
        last = ""
        if os.path.isfile(report):
            with open(report) as lines:
                content = lines.read().splitlines()
            last = content[-1] if content else ""
        if expected_exit == 0:
            expected_line = "ECO layers: PASS"
        else:
            expected_line = f"ECO layers: FAIL, {len(expected_held)} held layers differ: {' '.join(expected_held)}"
        good = run.returncode == expected_exit and last == expected_line
        failures += 0 if good else 1
        print(f"{'PASS' if good else 'FAIL'} {case}: exit {run.returncode} (expected {expected_exit}), {last or 'no report'}")
        if not good:
            print(f"  expected: {expected_line}")
            print("  " + "\n  ".join((run.stdout + run.stderr).splitlines()[-10:]))
    print(f"ECO layer cases: {len(CASES) - failures} of {len(CASES)} as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
