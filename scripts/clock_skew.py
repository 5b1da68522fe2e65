#!/usr/bin/env python3

import argparse
import collections
import re

import measure_report

# targets of the specification, ps
PARTITION_SKEW = 80.0
ACROSS_SKEW = 100.0
RECEIVE_INSERTION = 350.0
BLOCK_INSERTION = 595.0
SHARED_CLOCKS = ("core_clk", "tx_clk")


def spread(values):
    return max(values) - min(values)


def members(partitions_of, partition):
    return {name for name, owner in partitions_of.items() if owner == partition}


def extremes(arrivals, partition, count=3):
    """The earliest and latest registers behind a skew that fails."""
    chosen = sorted((value, name) for name, value in arrivals.items()
                    if partition is None or (name.split("/")[0] if "/" in name else "rtmr_top") == partition
                    or partition.startswith("rtmr_") and "/" not in name)
    for label, group in (("earliest", chosen[:count]), ("latest", chosen[-count:])):
        for value, name in group:
            print("     %-8s %7.1f ps  %s" % (label, value, name))


def judge(report, verdict, scale, leave_out=None):
    lines = report["lines"]
    # the arrival at a pin is the midpoint of its early and late arrival, as the port budgets take it
    arrivals = collections.defaultdict(dict)
    partitions = collections.defaultdict(lambda: collections.defaultdict(list))
    late = collections.defaultdict(list)
    partitions_of = {}
    for where, words in lines["arrival"]:
        _, clock, partition, early, latest, pin = words
        early = measure_report.number(early, where)
        latest = measure_report.number(latest, where)
        middle = (early + latest) / 2
        instance = pin.rsplit("/", 1)[0]
        arrivals[clock][instance] = middle
        partitions_of[instance] = partition
        partitions[partition][clock].append(middle)
        late[clock].append(latest)
    if not arrivals:
        verdict.fail("%s has no register arrivals" % report["path"])
        return

    print("%s:" % report["name"])
    for partition in sorted(partitions):
        for clock in sorted(partitions[partition]):
            values = partitions[partition][clock]
            passed = spread(values) <= PARTITION_SKEW * scale
            verdict.check("skew %s in %s (%d registers)" % (clock, partition, len(values)),
                          "%.1f" % spread(values), PARTITION_SKEW * scale, passed)
            if not passed:
                extremes(arrivals[clock], partition)
                rest = [value for name, value in arrivals[clock].items() if name in members(partitions_of, partition)
                        and not (leave_out and re.search(leave_out, name))]
                if leave_out and rest:
                    print("     without %s: %.1f ps" % (leave_out, spread(rest)))

    # registers on both sides of the lane-to-top interfaces
    sides = collections.defaultdict(set)
    for _, words in lines["interface"]:
        sides[words[1]].add(words[3])
    if report["level"] == "flat":
        if not sides:
            verdict.fail("%s lists no interface registers" % report["path"])
        for clock in SHARED_CLOCKS:
            if clock not in arrivals:
                verdict.fail("%s has no arrivals of %s" % (report["name"], clock))
                continue
            union = []
            worst_lane = None
            for lane in sorted(sides):
                values = [arrivals[clock][name] for name in sides[lane] if name in arrivals[clock]]
                own = [v for name, v in ((n, arrivals[clock].get(n)) for n in sides[lane])
                       if v is not None and name.startswith(lane + "/")]
                if not values or not own or len(own) == len(values):
                    verdict.fail("%s %s: the interface of %s has no registers on one side" % (report["name"], clock, lane))
                    continue
                union.extend(values)
                if worst_lane is None or spread(values) > worst_lane[1]:
                    worst_lane = (lane, spread(values))
            if union:
                passed = spread(union) <= ACROSS_SKEW * scale
                verdict.check("skew %s across partitions (%d interface registers)" % (clock, len(union)),
                              "%.1f" % spread(union), ACROSS_SKEW * scale, passed)
                print("     worst single interface: %s, %.1f ps" % worst_lane)
                if not passed:
                    names = set().union(*sides.values())
                    extremes({name: value for name, value in arrivals[clock].items() if name in names}, None)
                    rest = [value for name, value in arrivals[clock].items() if name in names
                            and not (leave_out and re.search(leave_out, name))]
                    if leave_out and rest:
                        print("     without %s: %.1f ps" % (leave_out, spread(rest)))

    # insertion by clock and partition, the mean register arrival from the clock's source pin
    for clock in sorted(arrivals):
        for partition in sorted(partitions):
            values = partitions[partition].get(clock)
            if values:
                print("     insertion %-10s in %-9s %7.1f to %7.1f ps, mean %7.1f" %
                      (clock, partition, min(values), max(values), sum(values) / len(values)))

    # insertion: receive clocks from their lane pin, core and transmit clocks from the block pin
    pins = {}
    for where, words in lines["clock_pin"]:
        _, clock, partition, early, latest, _ = words
        pins[(clock, partition)] = (measure_report.number(early, where) + measure_report.number(latest, where)) / 2
    for clock in sorted(arrivals):
        if not arrivals[clock]:
            continue
        if re.match(r"rx_clk(_\d+)?$", clock):
            for partition in sorted(partitions):
                if clock not in partitions[partition]:
                    continue
                if (clock, partition) not in pins:
                    verdict.fail("%s: no arrival at the clock pin of %s for %s" % (report["name"], partition, clock))
                    continue
                value = max(partitions[partition][clock]) - pins[(clock, partition)]
                verdict.check("insertion %s from the pin of %s" % (clock, partition), "%.1f" % value,
                              RECEIVE_INSERTION * scale, value <= RECEIVE_INSERTION * scale)
        elif clock in SHARED_CLOCKS and report["level"] == "flat":
            value = max(arrivals[clock].values())
            verdict.check("insertion %s from the block pin (late %.1f)" % (clock, max(late[clock])), "%.1f" % value,
                          BLOCK_INSERTION * scale, value <= BLOCK_INSERTION * scale)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--scale", type=float, default=1.0, help="factor on every limit")
    parser.add_argument("--leave-out", help="pattern of registers whose absence a failing skew is also shown without")
    args = parser.parse_args()

    verdict = measure_report.Verdict()
    reports = measure_report.load(args.reports, verdict)
    for report in reports:
        judge(report, verdict, args.scale, args.leave_out)
    measure_report.print_run(reports)
    return verdict.finish("CLOCK SKEW")


if __name__ == "__main__":
    measure_report.run(main)
