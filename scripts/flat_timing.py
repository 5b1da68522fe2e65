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

        # failing endpoints by the partitions their worst path joins
        for delay, kind in (("max", "setup"), ("min", "hold")):
            joins = collections.Counter()
            for _, words in report["lines"]["violation"]:
                if words[1] == delay:
                    joins[(partition(words[3]), partition(words[4]))] += 1
            for (start, end), count in sorted(joins.items()):
                print("     %s misses from %s to %s: %d endpoints" % (kind, start, end, count))

        # the lane's own exceptions, placed under each instance
        exceptions = report["lines"]["exception"]
        applied = sum(1 for _, words in exceptions if words[1] == "applied")
        skipped = sorted({" ".join(words[3:]) for _, words in exceptions if words[1] == "skipped"})
        print("     lane exceptions applied under the instances: %d" % applied)
        for line in skipped:
            print("     lane exception left to the top's constraints: %s" % line)

    measure_report.print_run(reports)
    return verdict.finish("FLAT TIMING")


if __name__ == "__main__":
    measure_report.run(main)
