#!/usr/bin/env python3

import argparse
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP)")


def read_def(path):
    cells = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                name, master = statement[1], statement[2]
                place = ""
                for keyword in ("PLACED", "FIXED", "FIRM", "COVER"):
                    if keyword in statement:
                        index = statement.index(keyword)
                        place = " ".join(statement[index + 1:index + 6])
                cells[name] = (master, place)
            else:
                name = statement[1]
                pins = []
                index = 2
                while index < len(statement) and statement[index] == "(":
                    pins.append((statement[index + 1], statement[index + 2]))
                    index += 4
                starts = [position for position in range(index, len(statement) - 1)
                          if statement[position] == "+" and statement[position + 1] in ("ROUTED", "FIXED", "COVER")]
                wiring = " ".join(statement[starts[0]:]) if starts else ""
                nets[name] = (frozenset(pins), wiring)
            statement = []
    return cells, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen", help="DEF of the frozen layout")
    parser.add_argument("eco", help="DEF after the ECO")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    frozen_cells, frozen_nets = read_def(arguments.frozen)
    eco_cells, eco_nets = read_def(arguments.eco)
    frozen_cells = {name: value for name, value in frozen_cells.items() if not FILL.match(value[0])}
    eco_cells = {name: value for name, value in eco_cells.items() if not FILL.match(value[0])}
    if not frozen_cells or not eco_cells or not frozen_nets or not eco_nets:
        sys.exit("a DEF without components or nets")

    # fillers and their pins are left out of the pin sets, as the ECO lays fill anew
    def signal_pins(pins, cells):
        return frozenset(pin for pin in pins if pin[0] == "PIN" or pin[0] in cells)

    kept = frozen_cells.keys() & eco_cells.keys()
    resized = [name for name in kept if frozen_cells[name][0] != eco_cells[name][0]]
    moved = [name for name in kept if frozen_cells[name][1] != eco_cells[name][1]]
    common = frozen_nets.keys() & eco_nets.keys()
    pins_changed = [name for name in common
                    if signal_pins(frozen_nets[name][0], frozen_cells) != signal_pins(eco_nets[name][0], eco_cells)]
    pin_set = set(pins_changed)
    rewired = [name for name in common if name not in pin_set and frozen_nets[name][1] != eco_nets[name][1]]
    rows = [
        ("cells_added", len(eco_cells.keys() - frozen_cells.keys())),
        ("cells_removed", len(frozen_cells.keys() - eco_cells.keys())),
        ("cells_resized", len(resized)),
        ("cells_moved", len(moved)),
        ("nets_added", len(eco_nets.keys() - frozen_nets.keys())),
        ("nets_removed", len(frozen_nets.keys() - eco_nets.keys())),
        ("nets_pins_changed", len(pins_changed)),
        ("nets_neighbours_rewired", len(rewired)),
        ("nets_rerouted", len(eco_nets.keys() - frozen_nets.keys()) + len(pins_changed) + len(rewired)),
    ]
    with open(arguments.output, "w") as handle:
        handle.write(f"{'figure':<26} {'count':>8}\n")
        for name, count in rows:
            handle.write(f"{name:<26} {count:>8}\n")
        for name in sorted(moved)[:20]:
            handle.write(f"moved {name} {frozen_cells[name][1]} -> {eco_cells[name][1]}\n")
    print(open(arguments.output).read().rstrip())


if __name__ == "__main__":
    main()
