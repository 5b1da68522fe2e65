import os
import sys

# fields of each line kind in the reports of measure_timing.tcl
FIELDS = {
    "measure": 6,
    "input": 6,
    "parasitics": 3,
    "slack": 7,
    "violation": 5,
    "check": 5,
    "exception": None,
    "arrival": 6,
    "clock_pin": 6,
    "interface": 4,
    "gray": 10,
    "end": 1,
}


class ReportError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ReportError("%s: '%s' is not a number" % (where, text))


def read(path):
    """Lines of one report by kind, after checking that the session ran to its end."""
    if not os.path.exists(path):
        raise ReportError("%s is missing" % path)
    lines = {kind: [] for kind in FIELDS}
    with open(path) as handle:
        for number_, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            where = "%s:%d" % (path, number_)
            if kind not in FIELDS:
                raise ReportError("%s: unknown line '%s'" % (where, line.strip()))
            if FIELDS[kind] is not None and len(words) != FIELDS[kind]:
                raise ReportError("%s: %d fields in a %s line, expected %d" % (where, len(words), kind, FIELDS[kind]))
            lines[kind].append((where, words))
    if len(lines["end"]) != 1:
        raise ReportError("%s has no end line, so its session did not finish" % path)
    if len(lines["measure"]) != 1:
        raise ReportError("%s has no measure line" % path)
    words = lines["measure"][0][1]
    report = {"path": path, "level": words[1], "mode": words[3], "corner": words[5], "lines": lines}
    report["name"] = "%s %s %s" % (report["level"], report["mode"], report["corner"])
    return report


def print_run(reports):
    """The files each report read, with their dates and hashes."""
    print("run:")
    for report in reports:
        print("  %s (%s)" % (report["path"], report["name"]))
        for _, words in report["lines"]["input"]:
            print("    %-13s %s  %s  sha256 %s" % (words[1], words[2], words[4], words[5][:16]))
        for _, words in report["lines"]["parasitics"]:
            print("    parasitics of %s %s" % (words[1], words[2]))


class Verdict:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def check(self, name, value, limit, passed, unit="ps"):
        self.checks += 1
        if not passed:
            self.failures += 1
        print("%-4s %-58s %10s %-3s limit %s" % ("PASS" if passed else "FAIL", name, value, unit, limit))

    def fail(self, message):
        self.failures += 1
        print("FAIL %s" % message)

    def finish(self, title):
        if self.checks == 0:
            self.fail("no figure was measured")
        print("%s %s: %d checks, %d failed" % (title, "PASS" if self.failures == 0 else "FAIL", self.checks, self.failures))
        return 1 if self.failures else 0


def load(paths, verdict):
    reports = []
    for path in paths:
        try:
            reports.append(read(path))
        except ReportError as error:
            verdict.fail(str(error))
    return reports


def run(main):
    try:
        sys.exit(main())
    except ReportError as error:
        print("FAIL %s" % error)
        sys.exit(1)
    except Exception as error:
        print("FAIL the script stopped: %s: %s" % (type(error).__name__, error))
        sys.exit(1)
