#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys

from eco_changes import FILL, read_def

HEADING = "    # frozen gates of the replaced cones, left without loads (written by scripts/eco_except.py)\n"
PER_LINE = 8


def register_patterns(text):
    """The glob patterns that stand in the except list ahead of the generated names."""
    start = text.index("except = [")
    end = text.index(HEADING, start)
    return re.findall(r'"([^"]+)"', text[start:end])


def matches(name, patterns):
    plain = name.replace("\\", "")
    return any(fnmatch.fnmatchcase(plain, pattern.replace("[*]", "[[]*[]]")) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen", help="DEF of the frozen layout")
    parser.add_argument("eco", help="DEF after the ECO")
    parser.add_argument("config", help="sign-off configuration whose except list is written")
    parser.add_argument("--check", action="store_true", help="fail if the list differs, and write nothing")
    arguments = parser.parse_args()

    frozen_cells, _ = read_def(arguments.frozen)
    eco_cells, _ = read_def(arguments.eco)
    if not frozen_cells or not eco_cells:
        sys.exit("FAIL a DEF without components")
    text = open(arguments.config).read()
    if HEADING not in text:
        sys.exit(f"FAIL {arguments.config} has no line '{HEADING.strip()}'")
    patterns = register_patterns(text)
    removed = sorted(name.replace("\\", "") for name, (master, _) in frozen_cells.items()
                     if name not in eco_cells and not FILL.match(master) and not matches(name, patterns))

    # the generated names run from the heading to the list's closing bracket
    start = text.index(HEADING) + len(HEADING)
    end = text.index("\n]", start)
    lines = []
    for first in range(0, len(removed), PER_LINE):
        lines.append("    " + " ".join(f'"{name}",' for name in removed[first:first + PER_LINE]))
    body = "\n".join(lines).rstrip(",")
    updated = text[:start] + body + text[end:]
    if arguments.check:
        if updated != text:
            sys.exit(f"FAIL the except list of {arguments.config} differs from the {len(removed)} removed gates")
        print(f"{arguments.config}: except list holds the {len(removed)} removed gates")
        return
    with open(arguments.config, "w") as handle:
        handle.write(updated)
    print(f"{arguments.config}: {len(removed)} removed gates written")


if __name__ == "__main__":
    main()
