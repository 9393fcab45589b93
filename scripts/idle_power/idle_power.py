#!/usr/bin/env python3
# ----------------------------------------------------------------------
# idle_power.py
# Idle power ratio from the power reports
# ----------------------------------------------------------------------

import re
import sys
from pathlib import Path

CLOCK_MHZ = 1000.0 / 12.121
TARGET_MPIXELS = 3840 * 2160 * 30 / 1e6
IDLE_LIMIT = 0.15
ANNOTATION_FLOOR = 0.95
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
CORNERS = {"ss": "ss_100C_1v60", "tt": "tt_025C_1v80"}

work = Path(sys.argv[1])
problems = []


def fail(message):
    print(f"idle_power: {message}")
    problems.append(message)


# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

def read_report(corner, scenario):
    path = work / f"power_{corner}_{scenario}.log"
    if not path.is_file():
        fail(f"{path.name} is missing")
        return None
    text = path.read_text()
    groups = {}
    for name in GROUPS:
        match = re.search(rf"^{name}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not match:
            fail(f"{path.name}: no {name} row")
            return None
        groups[name] = [float(value) * 1e3 for value in match.groups()]
    annotated = re.search(r"^vcd\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not annotated or not unannotated:
        fail(f"{path.name}: no activity annotation counts")
        return None
    annotated = int(annotated.group(1))
    pins = annotated + int(unannotated.group(1))
    share = annotated / pins if pins else 0.0
    if share < ANNOTATION_FLOOR:
        fail(f"{path.name}: {annotated} of {pins} pins annotated from the VCD, "
             f"below {ANNOTATION_FLOOR:.0%}")
    return {"groups": groups, "annotated": annotated, "pins": pins}


def window_rate(scenario):
    path = work / f"{scenario}.log"
    text = path.read_text() if path.is_file() else ""
    cycles = re.search(r"window closes at .* (\d+) cycles", text)
    pairs = re.search(r"pairs in window\s+pix0 (\d+)\s+pix1 (\d+)", text)
    if not cycles or not pairs:
        fail(f"{path.name}: no window figures")
        return None, None
    cycles = int(cycles.group(1))
    pixels = 2 * (int(pairs.group(1)) + int(pairs.group(2)))
    return cycles, pixels / cycles * CLOCK_MHZ


reports = {(corner, scenario): read_report(corner, scenario)
           for corner in CORNERS for scenario in ("load", "idle")}
load_cycles, load_rate = window_rate("load")
idle_cycles, idle_rate = window_rate("idle")
if load_rate is not None and load_rate < TARGET_MPIXELS:
    fail(f"load window ran {load_rate:.1f} Mpixel/s, below the {TARGET_MPIXELS:.1f} Mpixel/s to scale to")
if idle_rate is not None and idle_rate > 0:
    fail(f"idle window took pixels ({idle_rate:.1f} Mpixel/s)")
if problems:
    sys.exit(1)

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

# Standard cells are every group but Macro, which holds the SRAMs, and
# Pad, which is empty. Full-load power is scaled down linearly with the
# pixel rate, which leaves out the clocks that keep running in blanking,
# so the idle ratio errs high.
scale = TARGET_MPIXELS / load_rate
print(f"idle_power: load window {load_cycles} cycles at {load_rate:.1f} Mpixel/s, "
      f"scaled by {scale:.4f} to {TARGET_MPIXELS:.1f} Mpixel/s; idle window {idle_cycles} cycles")
print()
print(f"{'corner':<14}{'scenario':<12}{'clock mW':>10}{'registers mW':>14}{'logic mW':>10}"
      f"{'leakage uW':>12}{'cells mW':>10}{'macros mW':>11}{'annotated pins':>17}")
ratios = {}
for corner, corner_name in CORNERS.items():
    cells = {}
    for scenario in ("load", "idle"):
        report = reports[(corner, scenario)]
        groups = report["groups"]
        total = groups["Total"][3] - groups["Macro"][3] - groups["Pad"][3]
        leakage = sum(groups[name][2] for name in ("Sequential", "Combinational", "Clock"))
        cells[scenario] = total
        print(f"{corner_name:<14}{scenario:<12}{groups['Clock'][3]:>10.3f}{groups['Sequential'][3]:>14.3f}"
              f"{groups['Combinational'][3]:>10.3f}{leakage * 1e3:>12.1f}{total:>10.3f}{groups['Macro'][3]:>11.3f}"
              f"{report['annotated']:>10}/{report['pins']:<6}")
    target = cells["load"] * scale
    ratios[corner_name] = (cells["idle"], target, cells["idle"] / target)
    print(f"{corner_name:<14}{'load scaled':<12}{'':>46}{target:>10.3f}")
print("Clock, registers and logic each include their own leakage. Cells is their sum.")
print()

verdict = 0
for corner_name, (idle, target, ratio) in ratios.items():
    ok = ratio <= IDLE_LIMIT
    verdict |= not ok
    print(f"{'PASS' if ok else 'FAIL'} idle power {corner_name}: {idle:.3f} mW is {ratio:.1%} "
          f"of {target:.3f} mW at {TARGET_MPIXELS:.1f} Mpixel/s, limit {IDLE_LIMIT:.0%}")
sys.exit(verdict)
