#!/usr/bin/env python3
"""Resolution constant and window of the synchronizer flops by ngspice; writes runs/mtbf_tau.txt."""

import math
import os
import re
import subprocess
import sys
import tempfile

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT = os.path.join(PDK_ROOT, "asap7")
CELL_NETLIST = os.path.join(KIT, "netlist", "asap7sc7p5t_28_R.sp")
MODELS = os.path.join(KIT, "models", "ngspice", "7nm_SS.pm")
OSDI = os.path.join(KIT, "models", "osdi", "bsimcmg.osdi")
HERE = os.path.dirname(os.path.abspath(__file__))
RESULT = os.path.join(HERE, "mtbf_tau.txt")

# Slow corner of the Liberty views
SUPPLY = 0.63
TEMPERATURE = 100

# Clock and data ramps are 0 to 100 % in 25 ps (20 ps from 10 to 90 %). The
# synchronizers' clock pins see 27 to 35 ps in the final layout.
RAMP = 25e-12
CLOCK_EDGE = 450e-12
WINDOW = 400e-12
# Output load: an INVx1 gate, the scan input of the next flop in the chain and
# about 0.6 fF of wire, as on the first stages' outputs in the final layout
EXTRA_LOAD = 1.1e-15

CELLS = {
    "SDFHx1_ASAP7_75t_R": "data",
    "DFFASRHQNx1_ASAP7_75t_R": "reset",
}

# Offsets above the metastable point used for the fit, in seconds
FIT_OFFSETS = [10 ** -exponent for exponent in range(12, 16)]


def extract_cells(names, folder):
    # The simulator takes the kit's BSIM-CMG devices only under names that start
    # with N and without W, so the cells are rewritten into a scratch copy.
    with open(CELL_NETLIST) as handle:
        lines = handle.read().split("\n")
    wanted = []
    keep = False
    for line in lines:
        lower = line.lower()
        if lower.startswith(".subckt"):
            name = line.split()[1]
            keep = any(name == cell or name.startswith("PM_" + cell + "%") for cell in names)
        if keep:
            line = re.sub(r"^M", "NM", line)
            line = re.sub(r"\s+W=[0-9.eE+-]+", "", line)
            wanted.append(line)
        if keep and lower.startswith(".ends"):
            keep = False
    for cell in names:
        if not any(line.split()[:2] == [".subckt", cell] for line in wanted if line.startswith(".subckt")):
            sys.exit(f"mtbf_tau: cell {cell} not found in {CELL_NETLIST}")
    path = os.path.join(folder, "cells.sp")
    with open(path, "w") as handle:
        handle.write("\n".join(wanted) + "\n")
    with open(os.path.join(folder, ".spiceinit"), "w") as handle:
        handle.write(f"osdi {OSDI}\n")
    return path


def deck(cell, kind, separation):
    edge = CLOCK_EDGE
    half = RAMP / 2
    vdd = SUPPLY
    if kind == "data":
        # One clock edge with D low sets QN high, then D rises before the test edge
        clock = (f"pwl(0 0 {100e-12:.6e} 0 {100e-12 + RAMP:.6e} {vdd} {300e-12:.6e} {vdd} "
                 f"{300e-12 + RAMP:.6e} 0 {edge - half:.6e} 0 {edge + half:.6e} {vdd})")
        start = edge - separation - half
        data = f"pwl(0 0 {start:.15e} 0 {start + RAMP:.15e} {vdd})"
        flop = f"X1 vss vdd ck se d si qn {cell}\nVSE se 0 0\nVSI si 0 0\nVD d 0 {data}"
    else:
        # D and SETN high, RESETN released before the test edge
        clock = f"pwl(0 0 {edge - half:.6e} 0 {edge + half:.6e} {vdd})"
        start = edge - separation - half
        reset = f"pwl(0 0 {start:.15e} 0 {start + RAMP:.15e} {vdd})"
        flop = f"X1 vss vdd ck d rn sn qn {cell}\nVD d 0 {vdd}\nVSN sn 0 {vdd}\nVRN rn 0 {reset}"
    return f"""* {cell} at {separation:.6e} s before the clock
.include {MODELS}
.include cells.sp
.temp {TEMPERATURE}
.options rshunt=1e12 reltol=1e-4
VDD vdd 0 {vdd}
VSS vss 0 0
VCK ck 0 {clock}
{flop}
X2 vss vdd qn y INVx1_ASAP7_75t_R
CL qn 0 {EXTRA_LOAD}
.tran 1p {edge + WINDOW:.6e} uic
.control
run
meas tran tq when v(qn)={vdd / 2} fall=last
meas tran qend find v(qn) at={edge + WINDOW - 2e-12:.6e}
.endc
.end
"""


def simulate(folder, cell, kind, separation):
    path = os.path.join(folder, "run.sp")
    with open(path, "w") as handle:
        handle.write(deck(cell, kind, separation))
    result = subprocess.run(["ngspice", "-b", "run.sp"], cwd=folder, capture_output=True, text=True,
                            timeout=300)
    match = re.search(r"^tq\s*=\s*([-0-9.eE+]+)", result.stdout, re.M)
    final = re.search(r"^qend\s*=\s*([-0-9.eE+]+)", result.stdout, re.M)
    if result.returncode != 0 or not final:
        sys.exit(f"mtbf_tau: simulator failed for {cell} at {separation:.3e} s\n{result.stdout[-2000:]}"
                 f"\n{result.stderr[-2000:]}")
    # A miss can dip through half supply and return, so the end value decides
    if float(final.group(1)) > SUPPLY / 2:
        return None
    if not match:
        sys.exit(f"mtbf_tau: {cell} ends low at {separation:.3e} s without a fall")
    crossing = float(match.group(1))
    # The kit's flops start from an undecided state, so only a fall after the test edge counts
    if crossing < CLOCK_EDGE:
        return None
    return crossing - CLOCK_EDGE


def characterize(folder, cell, kind):
    reference = simulate(folder, cell, kind, 100e-12)
    if reference is None:
        sys.exit(f"mtbf_tau: {cell} does not capture at 100 ps before the clock")
    early, late = 100e-12, -60e-12
    if simulate(folder, cell, kind, late) is not None:
        sys.exit(f"mtbf_tau: {cell} still captures at 60 ps after the clock")

    # Bisection for the metastable point
    for _ in range(60):
        middle = (early + late) / 2
        if simulate(folder, cell, kind, middle) is None:
            late = middle
        else:
            early = middle
        if early - late < 1e-17:
            break
    point = (early + late) / 2

    samples = []
    for offset in FIT_OFFSETS:
        delay = simulate(folder, cell, kind, point + offset)
        if delay is None:
            sys.exit(f"mtbf_tau: {cell} lost the capture at {offset:.0e} s above the metastable point")
        samples.append((offset, delay))

    # Least squares of delay against -ln(offset)
    xs = [-math.log(offset) for offset, _ in samples]
    ys = [delay for _, delay in samples]
    mean_x = sum(xs) / len(xs)
    mean_y = sum(ys) / len(ys)
    slope = sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys)) / sum((x - mean_x) ** 2 for x in xs)
    intercept = mean_y - slope * mean_x
    worst = max(abs(y - (intercept + slope * x)) for x, y in zip(xs, ys))
    tau = slope
    if tau <= 0:
        sys.exit(f"mtbf_tau: {cell} gave no growth of the delay towards the metastable point")

    # The capture side is open for exp((intercept - reference) / tau) before the
    # output is later than reference; the miss side is taken to be as wide.
    window = 2 * math.exp((intercept - reference) / tau)
    return {
        "tau": tau, "window": window, "reference": reference, "point": point,
        "residual": worst, "samples": samples,
    }


def main():
    with tempfile.TemporaryDirectory(prefix="mtbf_tau_") as folder:
        extract_cells(list(CELLS) + ["INVx1_ASAP7_75t_R"], folder)
        lines = [
            "# generated by runs/mtbf_tau.py; do not edit",
            f"# kit cells {os.path.basename(CELL_NETLIST)}, models {os.path.basename(MODELS)}, "
            f"{SUPPLY} V, {TEMPERATURE} C, ramps {RAMP * 1e12:.0f} ps, extra load {EXTRA_LOAD * 1e15:.1f} fF",
        ]
        for cell, kind in CELLS.items():
            result = characterize(folder, cell, kind)
            lines.append(
                f"cell {cell} input {'D' if kind == 'data' else 'RESETN'} "
                f"tau_ps {result['tau'] * 1e12:.3f} window_ps {result['window'] * 1e12:.4g} "
                f"clock_to_output_ps {result['reference'] * 1e12:.2f} "
                f"metastable_point_ps {result['point'] * 1e12:.6f} fit_residual_ps {result['residual'] * 1e12:.2f}")
            for offset, delay in result["samples"]:
                lines.append(f"sample {cell} offset_s {offset:.0e} clock_to_output_ps {delay * 1e12:.2f}")
            print(lines[-len(result['samples']) - 1], flush=True)
    with open(RESULT, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {RESULT}")


if __name__ == "__main__":
    main()
