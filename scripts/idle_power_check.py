#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

GROUPS = ("Sequential", "Combinational", "Clock")
LIMIT = 0.15


def standard_cell_power(path):
    """Sum of the sequential, combinational and clock groups of a power report, in W."""
    text = Path(path).read_text()
    power = {}
    for group in GROUPS + ("Macro", "Total"):
        match = re.search(r"^" + group + r"\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not match:
            raise ValueError(f"{path}: no {group} line")
        power[group] = [float(value) for value in match.groups()]
    cells = sum(power[group][3] for group in GROUPS)
    total = power["Total"][3]
    if abs(total - power["Macro"][3] - cells) > 1e-3 * max(total, 1e-12):
        raise ValueError(f"{path}: the groups do not add up to the total {total:.6e}")
    if cells <= 0.0:
        raise ValueError(f"{path}: no standard-cell power")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-full", required=True)
    parser.add_argument("--top-idle", required=True)
    parser.add_argument("--lane-full", nargs=8, required=True)
    parser.add_argument("--lane-idle", nargs=8, required=True)
    arguments = parser.parse_args()

    try:
        top = [standard_cell_power(arguments.top_full), standard_cell_power(arguments.top_idle)]
        lanes = [[standard_cell_power(full), standard_cell_power(idle)]
                 for full, idle in zip(arguments.lane_full, arguments.lane_idle)]
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)

    rows = [(f"u_lane{n}", full, idle) for n, (full, idle) in enumerate(lanes)]
    rows.append(("top logic", top[0], top[1]))
    rows.append(("rtmr_top", sum(r[1] for r in rows), sum(r[2] for r in rows)))
    print(f"{'level':<10}  {'full load mW':>12}  {'idle mW':>8}  {'idle share':>10}")
    failed = False
    for name, full, idle in rows:
        share = idle / full
        print(f"{name:<10}  {full * 1e3:>12.3f}  {idle * 1e3:>8.3f}  {share * 100:>9.1f}%")
    for name, full, idle in (rows[0], rows[-1]):
        if idle > LIMIT * full:
            print(f"FAIL {name}: idle standard-cell power {idle / full * 100:.1f}% of full load, limit {LIMIT * 100:.0f}%")
            failed = True
    if failed:
        sys.exit(1)
    print(f"IDLE POWER PASS {rows[-1][2] / rows[-1][1] * 100:.1f}% at the top, {rows[0][2] / rows[0][1] * 100:.1f}% in u_lane0")


if __name__ == "__main__":
    main()
