#!/usr/bin/env python3

import argparse
import collections
import re

import measure_report


def partition(pin):
    found = re.match(r"(u_lane\d+)/", pin)
    return "the lanes" if found else "the top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--min-slack", type=float, default=0.0)
    args = parser.parse_args()

    verdict = measure_report.Verdict()
    reports = measure_report.load(args.reports, verdict)
    for report in reports:
        if report["level"] != "flat":
            verdict.fail("%s is a %s run, not a flat one" % (report["path"], report["level"]))
            continue
        print("%s:" % report["name"])
        if not report["lines"]["slack"]:
            verdict.fail("%s has no slack lines" % report["path"])
        for where, words in report["lines"]["slack"]:
            _, _, clock, setup_wns, setup_tns, hold_wns, hold_tns = words
            for kind, worst, total in (("setup", setup_wns, setup_tns), ("hold", hold_wns, hold_tns)):
                if worst == "-":
                    print("     %-58s %10s" % ("%s %s" % (clock, kind), "no path"))
                    continue
                value = measure_report.number(worst, where)
                total = measure_report.number(total, where)
                verdict.check("%s %s WNS (TNS %.1f)" % (clock, kind, total), "%.1f" % value,
                              "%.1f" % args.min_slack, value >= args.min_slack)

        # worst of each kind of check, recovery and removal apart from setup and hold
        checks = {words[1]: (where, words) for where, words in report["lines"]["check"]}
        for kind in ("setup", "hold", "recovery", "removal"):
            if kind not in checks:
                verdict.fail("%s has no %s check line" % (report["path"], kind))
                continue
            where, words = checks[kind]
            if words[2] == "-":
                print("     %-58s %10s" % ("worst %s" % kind, "no path"))
                continue
            value = measure_report.number(words[2], where)
            verdict.check("worst %s, %s to %s" % (kind, words[3], words[4]), "%.1f" % value,
                          "%.1f" % args.min_slack, value >= args.min_slack)

        # failing endpoints by the partitions their worst path joins
        for delay, kind in (("max", "setup"), ("min", "hold")):
            joins = collections.Counter()
            for _, words in report["lines"]["violation"]:
                if words[1] == delay:
                    joins[(partition(words[3]), partition(words[4]))] += 1
            for (start, end), count in sorted(joins.items()):
                print("     %s misses from %s to %s: %d endpoints" % (kind, start, end, count))

        # The lane's own exceptions, placed under each instance. Those on the lane's ports are left
        # to the top's constraints; every other one must be placed under every instance.
        applied = collections.Counter()
        boundary = set()
        for where, words in report["lines"]["exception"]:
            state, instance, line = words[1], words[2], " ".join(words[3:])
            if state == "applied":
                applied[instance] += 1
            elif state == "boundary":
                boundary.add(line.replace(instance + "/", ""))
            elif state == "unplaced":
                verdict.fail("lane exception not placed under %s: %s" % (instance, line))
            else:
                verdict.fail("%s: unknown exception state '%s'" % (where, state))
        counts = sorted(set(applied.values()))
        if not applied:
            verdict.fail("%s applies no lane exception" % report["path"])
        elif len(counts) > 1:
            verdict.fail("the lane instances take different numbers of exceptions: %s"
                         % ", ".join("%s %d" % item for item in sorted(applied.items())))
        else:
            print("     lane exceptions applied under each of %d instances: %d" % (len(applied), counts[0]))
        for line in sorted(boundary):
            print("     lane port exception left to the top's constraints: %s" % line)

    measure_report.print_run(reports)
    return verdict.finish("FLAT TIMING")


if __name__ == "__main__":
    measure_report.run(main)
