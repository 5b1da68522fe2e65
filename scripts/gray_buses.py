#!/usr/bin/env python3

import argparse
import collections
import os

import measure_report

# targets of the specification, ps
SPREAD = 120.0
DELAY = 700.0


def clock_paths(path):
    """Launch clock branches and the shared clock point of each bus, from gray_clock_paths.tcl."""
    if not os.path.exists(path):
        raise measure_report.ReportError("%s is missing" % path)
    name = None
    branches = collections.defaultdict(dict)
    common = {}
    inputs = []
    finished = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            where = "%s:%d" % (path, number)
            if not words:
                continue
            if words[0] == "measure" and len(words) == 6:
                name = "%s %s %s" % (words[1], words[3], words[5])
            elif words[0] == "input" and len(words) == 6:
                inputs.append(words)
            elif words[0] == "branch" and len(words) == 7:
                branches[words[1]][int(words[2])] = (words[3], int(words[4]),
                                                     measure_report.number(words[5], where),
                                                     measure_report.number(words[6], where))
            elif words[0] == "common" and len(words) == 5:
                common[words[1]] = (words[2], measure_report.number(words[3], where),
                                    measure_report.number(words[4], where))
            elif words[0] == "end" and len(words) == 1:
                finished = True
            else:
                raise measure_report.ReportError("%s: unknown line '%s'" % (where, line.strip()))
    if not finished or name is None:
        raise measure_report.ReportError("%s has no measure or end line, so its session did not finish" % path)
    return name, {"path": path, "branches": branches, "common": common, "inputs": inputs}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--clock-paths", nargs="+", required=True)
    parser.add_argument("--spread", type=float, default=SPREAD)
    parser.add_argument("--delay", type=float, default=DELAY)
    args = parser.parse_args()

    verdict = measure_report.Verdict()
    reports = measure_report.load(args.reports, verdict)
    trees = dict(clock_paths(path) for path in args.clock_paths)
    for report in reports:
        tree = trees.get(report["name"])
        if tree is None:
            verdict.fail("%s: no clock paths of %s" % (report["path"], report["name"]))
            continue
        buses = collections.defaultdict(list)
        for where, words in report["lines"]["gray"]:
            _, bus, bit, source, clock, delay, early, late, clock_early, clock_late = words
            if delay == "unconstrained":
                verdict.fail("%s: %s bit %s has no timed path" % (report["name"], bus, bit))
                continue
            values = [measure_report.number(text, where) for text in (delay, early, late, clock_early, clock_late)]
            buses[bus].append((int(bit), source, clock) + tuple(values))
        print("%s:" % report["name"])
        if not any("gray[" in bit[1] for bits in buses.values() for bit in bits):
            verdict.fail("%s: no Gray pointer bus found" % report["path"])

        for bus in sorted(buses):
            bits = sorted(buses[bus])
            if [bit[0] for bit in bits] != list(range(len(bits))):
                verdict.fail("%s: %s has bits %s" % (report["name"], bus, [bit[0] for bit in bits]))
            clocks = sorted({bit[2] for bit in bits})
            delay = max(bit[3] for bit in bits)
            label = "%s [%d bits, %s]" % (bus, len(bits), "/".join(clocks))
            # Every arrival keeps its 5% derate, early for the earliest bit and late for the latest,
            # and only the clock path that all bits share is credited, once.
            derated = max(bit[5] for bit in bits) - min(bit[4] for bit in bits)
            common = tree["common"].get(bus)
            if common is None or common[0] == "none":
                verdict.fail("%s: %s has no shared launch clock path" % (report["name"], bus))
                continue
            credit = common[2] - common[1]
            spread = derated - credit
            # how much of the spread is clock: latest late launch against earliest early launch
            clock_part = max(bit[7] for bit in bits) - min(bit[6] for bit in bits) - credit
            if all("gray[" in bit[1] for bit in bits):
                verdict.check("spread %s" % label, "%.1f" % spread, args.spread, spread <= args.spread)
            else:
                # independent flags or quasi-static words, where only the crossing bound applies
                print("     %-58s %10.1f ps not a Gray pointer, spread not judged" % ("spread %s" % label, spread))
            print("     %-58s %10s    derated %.1f, common credit %.1f at %s, of which launch clock %.1f"
                  % ("", "", derated, credit, common[0], clock_part))
            verdict.check("delay %s" % label, "%.1f" % delay, args.delay, delay <= args.delay)

    measure_report.print_run(reports)
    for name in sorted(trees):
        print("  %s (%s)" % (trees[name]["path"], name))
        for words in trees[name]["inputs"]:
            print("    %-13s %s  %s  sha256 %s" % (words[1], words[2], words[4], words[5][:16]))
    return verdict.finish("GRAY BUSES")


if __name__ == "__main__":
    measure_report.run(main)
