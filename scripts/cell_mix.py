#!/usr/bin/env python3

import argparse
import collections
import glob
import hashlib
import os
import re
import sys
import time

# targets of the specification
SLVT_SHARE = 25.0
UTILIZATION = 58.0
CHANNEL = 10.0

LANES = 8
ROW_HEIGHT = 0.27
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")


class Problem(Exception):
    pass


def describe(path):
    if not os.path.exists(path):
        raise Problem("%s is missing" % path)
    with open(path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    stamp = time.strftime("%Y-%m-%dT%H:%M:%S", time.gmtime(os.path.getmtime(path)))
    return "%s  %s  sha256 %s" % (path, stamp, digest[:16])


def netlist_cells(path, module):
    """Masters of the standard cells in one module, physical-only cells aside."""
    masters = collections.Counter()
    inside = False
    found = False
    with open(path) as handle:
        for line in handle:
            if re.match(r"^\s*module\s+%s\b" % re.escape(module), line):
                inside = True
                found = True
                continue
            if inside and re.match(r"^\s*endmodule", line):
                inside = False
                continue
            if not inside:
                continue
            match = INSTANCE.match(line)
            if match and match.group(1).endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")):
                if not PHYSICAL.match(match.group(1)):
                    masters[match.group(1)] += 1
    if not found:
        raise Problem("%s holds no module %s" % (path, module))
    if not masters:
        raise Problem("%s: module %s has no standard cells" % (path, module))
    return masters


def slvt(masters):
    total = sum(masters.values())
    share = sum(count for master, count in masters.items() if master.endswith("_SL"))
    return share, total


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def def_layout(path):
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not found:
        raise Problem("%s has no UNITS line" % path)
    units = float(found.group(1))
    rows = [(float(x) / units, float(y) / units, int(count) * float(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY \d+ STEP (\S+) \S+", text, re.M)]
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Problem("%s has no COMPONENTS section" % path)
    components = []
    for item in re.split(r";\s*\n", section.group(2)):
        words = item.split()
        if not words or words[0] != "-":
            continue
        placed = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                placed = (float(words[index + 2]) / units, float(words[index + 3]) / units, words[index + 5])
        components.append((words[1], words[2], placed))
    if len(components) != int(section.group(1)):
        raise Problem("%s: read %d components of %s" % (path, len(components), section.group(1)))
    return rows, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slvt-share", type=float, default=SLVT_SHARE)
    parser.add_argument("--utilization", type=float, default=UTILIZATION)
    parser.add_argument("--utilization-tolerance", type=float, default=2.0)
    parser.add_argument("--channel", type=float, default=CHANNEL)
    args = parser.parse_args()

    failures = 0
    checks = 0

    def check(name, value, limit, passed, unit):
        nonlocal failures, checks
        checks += 1
        failures += 0 if passed else 1
        print("%-4s %-50s %9s %-3s limit %s" % ("PASS" if passed else "FAIL", name, value, unit, limit))

    files = [args.lane_netlist, args.top_netlist, args.lane_def, args.lane_lef, args.top_def]
    runs = [describe(path) for path in files]

    # SLVT share by level and over all levels, the lane counted once for each instance
    lane = slvt(netlist_cells(args.lane_netlist, "rtmr_lane"))
    top = slvt(netlist_cells(args.top_netlist, "rtmr_top"))
    levels = (("rtmr_lane", lane), ("rtmr_top, own cells", top),
              ("all levels, %d lanes" % LANES, (top[0] + LANES * lane[0], top[1] + LANES * lane[1])))
    for name, (share, total) in levels:
        percent = 100.0 * share / total
        check("SLVT share %s (%d of %d cells)" % (name, share, total), "%.1f" % percent,
              "%.1f" % args.slvt_share, percent <= args.slvt_share, "%")

    # routed lane utilization: cells and taps over the rows, fill aside
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    cell_lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
    if not cell_lefs:
        raise Problem("no cell LEF under %s" % platform)
    sizes = lef_sizes(cell_lefs)
    rows, components = def_layout(args.lane_def)
    core = sum(width * ROW_HEIGHT for _, _, width in rows)
    area = 0.0
    counted = 0
    for name, master, placed in components:
        if FILL.match(master):
            continue
        if master not in sizes:
            raise Problem("%s: no LEF size for %s (%s)" % (args.lane_def, master, name))
        if placed is None:
            raise Problem("%s: %s is not placed" % (args.lane_def, name))
        area += sizes[master][0] * sizes[master][1]
        counted += 1
    if core <= 0:
        raise Problem("%s has no rows" % args.lane_def)
    utilization = 100.0 * area / core
    low = args.utilization - args.utilization_tolerance
    high = args.utilization + args.utilization_tolerance
    check("routed lane utilization (%d cells, %.1f of %.1f um2)" % (counted, area, core), "%.1f" % utilization,
          "%.0f to %.0f" % (low, high), low <= utilization <= high, "%")

    # channels between the lanes, from their places in the top and their outline
    lane_size = lef_sizes([args.lane_lef]).get("rtmr_lane")
    if lane_size is None:
        raise Problem("%s has no rtmr_lane" % args.lane_lef)
    _, top_components = def_layout(args.top_def)
    lanes = sorted((placed, name) for name, master, placed in top_components if master == "rtmr_lane")
    if len(lanes) != LANES or any(placed is None for placed, _ in lanes):
        raise Problem("%s places %d lanes" % (args.top_def, len([1 for placed, _ in lanes if placed])))
    rows_y = {round(placed[1], 3) for placed, _ in lanes}
    if len(rows_y) != 1:
        raise Problem("%s: the lanes stand at several heights %s" % (args.top_def, sorted(rows_y)))
    for (left, left_name), (right, right_name) in zip(lanes, lanes[1:]):
        gap = right[0] - (left[0] + lane_size[0])
        check("channel %s to %s" % (left_name.replace("\\", ""), right_name.replace("\\", "")), "%.2f" % gap,
              "0 to %.1f" % args.channel, 0.0 <= gap <= args.channel, "um")

    print("run:")
    for line in runs:
        print("  " + line)
    if checks == 0:
        failures += 1
    print("CELL MIX %s: %d checks, %d failed" % ("PASS" if failures == 0 else "FAIL", checks, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("FAIL %s" % error)
        sys.exit(1)
