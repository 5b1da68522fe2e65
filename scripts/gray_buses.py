#!/usr/bin/env python3

import argparse
import collections

import measure_report

# targets of the specification, ps
SPREAD = 120.0
DELAY = 700.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--spread", type=float, default=SPREAD)
    parser.add_argument("--delay", type=float, default=DELAY)
    args = parser.parse_args()

    verdict = measure_report.Verdict()
    reports = measure_report.load(args.reports, verdict)
    for report in reports:
        buses = collections.defaultdict(list)
        for where, words in report["lines"]["gray"]:
            _, bus, bit, source, clock, delay, early, late, clock_early, clock_late = words
            if delay == "unconstrained":
                verdict.fail("%s: %s bit %s has no timed path" % (report["name"], bus, bit))
                continue
            values = [measure_report.number(text, where) for text in (delay, early, late, clock_early, clock_late)]
            delay, early, late, clock_early, clock_late = values
            # The launch clock counts at the midpoint of its early and late arrival, because the bits
            # share most of their tree, and the data paths keep their own early and late delays.
            clock_middle = (clock_early + clock_late) / 2
            buses[bus].append((int(bit), source, clock, delay, clock_middle + early - clock_early,
                               clock_middle + late - clock_late, early, late))
        print("%s:" % report["name"])
        if not any("gray[" in bit[1] for bits in buses.values() for bit in bits):
            verdict.fail("%s: no Gray pointer bus found" % report["path"])

        for bus in sorted(buses):
            bits = sorted(buses[bus])
            if [bit[0] for bit in bits] != list(range(len(bits))):
                verdict.fail("%s: %s has bits %s" % (report["name"], bus, [bit[0] for bit in bits]))
            clocks = sorted({bit[2] for bit in bits})
            # the latest late arrival against the earliest early one
            spread = max(bit[5] for bit in bits) - min(bit[4] for bit in bits)
            derated = max(bit[7] for bit in bits) - min(bit[6] for bit in bits)
            delay = max(bit[3] for bit in bits)
            label = "%s [%d bits, %s]" % (bus, len(bits), "/".join(clocks))
            if all("gray[" in bit[1] for bit in bits):
                verdict.check("spread %s" % label, "%.1f" % spread, args.spread, spread <= args.spread)
                print("     %-58s %10.1f ps with the launch tree derated too" % ("", derated))
            else:
                # independent flags or quasi-static words, where only the crossing bound applies
                print("     %-58s %10.1f ps not a Gray pointer, spread not judged" % ("spread %s" % label, spread))
            verdict.check("delay %s" % label, "%.1f" % delay, args.delay, delay <= args.delay)

    measure_report.print_run(reports)
    return verdict.finish("GRAY BUSES")


if __name__ == "__main__":
    measure_report.run(main)
