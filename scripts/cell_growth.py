#!/usr/bin/env python3

import argparse
import collections
import hashlib
import os
import re
import sys
import time

CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
SCAN_SWAP = re.compile(r"^DFFH")

# Added cells by the master first, then by the name the flow gives them. The order matters: a
# tie cell takes its load's name and a lockup latch is named after its chain.
CLASSES = [
    ("fill", "master", re.compile(r"^(FILLER|DECAP)")),
    ("taps and end caps", "master", re.compile(r"^TAPCELL")),
    ("port buffers", "name", re.compile(r"^((input|output)\d+|port_buffer_.*)$")),
    ("scan enable and chain", "name", re.compile(r"^(scan_enable_buffer|scan_out_buffer|scan_lockup)_\d+(_\d+)?$")),
    ("clock tree", "name", re.compile(r"^(clkbuf_\S+|(core|tx|rx|ring|scan)_clk\S*_trunk\d+_\d+|clock_pad\d*|sram_clock\d*)$")),
    ("hold buffers", "name", re.compile(r"^hold\d+$")),
    ("repeaters, slew and length", "name", re.compile(r"^(load_slew|max_length|max_cap|wire|split|fanout)\d+$")),
    ("setup repair, rebuffer", "name", re.compile(r"^rebuffer\d+$")),
    ("setup repair, restructure", "name", re.compile(r"^remap\d+$")),
    ("tie cells", "master", re.compile(r"^TIE(HI|LO)")),
]
ADDED = [name for name, _, _ in CLASSES if name != "fill"]


class Problem(Exception):
    pass


def describe(path):
    if not os.path.exists(path):
        raise Problem("%s is missing" % path)
    with open(path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    stamp = time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(os.path.getmtime(path)))
    return "%s  %s  sha256 %s" % (path, stamp, digest[:16])


def lef_areas(paths):
    areas = {}
    for path in paths:
        describe(path)
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    areas[name] = float(words[1]) * float(words[3])
    if not areas:
        raise Problem("no cell sizes in %s" % " ".join(paths))
    return areas


def netlist_cells(path, module):
    cells = {}
    inside = False
    found = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if re.match(r"^\s*module\s+%s\b" % re.escape(module), line):
                inside = found = True
                continue
            if inside and re.match(r"^\s*endmodule", line):
                inside = False
            if not inside or not re.match(r"^\s*\S+_ASAP7_75t_\w+\s", line):
                continue
            match = INSTANCE.match(line)
            if not match:
                raise Problem("%s:%d: unparsed cell line: %s" % (path, number, line.strip()))
            cells[match.group(2).lstrip("\\")] = match.group(1)
    if not found:
        raise Problem("%s holds no module %s" % (path, module))
    if not cells:
        raise Problem("%s: module %s has no standard cells" % (path, module))
    return cells


def def_cells(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Problem("%s has no COMPONENTS section" % path)
    cells = {}
    items = [item.split() for item in re.split(r";\s*\n", section.group(2))]
    for words in items:
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Problem("%s: unparsed component %s" % (path, " ".join(words)[:80]))
        cells[words[1].replace("\\", "")] = words[2]
    if len(cells) != int(section.group(1)):
        raise Problem("%s: read %d components of %s" % (path, len(cells), section.group(1)))
    return cells


OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}


def connections(path, module):
    """Pins of every instance of one module in a written netlist, and the module's ports."""
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"^\s*module\s+%s\b(.*?)^\s*endmodule" % re.escape(module), text, re.S | re.M)
    if not found:
        raise Problem("%s holds no module %s" % (path, module))
    body = found.group(1)
    ports = set()
    for kind, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[[^]]*\]\s*)?([^;]+);", body, re.M):
        ports.update(name.strip() for name in names.split(","))
    instances = {}
    for statement in body.split(";"):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", match.group(3)):
            nets = [net.strip() for net in nets.strip("{}").split(",")]
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    pins["%s[%d]" % (pin, index)] = net
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if not instances:
        raise Problem("%s: module %s has no cells" % (path, module))
    return ports, instances


def hold_chains(path, module):
    """Each chain of hold buffers by where it starts and the pins it ends at."""
    ports, instances = connections(path, module)
    drivers = {}
    loads = collections.defaultdict(list)
    blocks = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if not CELL.search(master):
                blocks[net].append(master)
                loads[net].append((name, pin))
            elif pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    hold = {name for name in instances if re.match(r"^hold\d+$", name)}
    chains = collections.Counter()
    buffers = collections.Counter()
    for name in sorted(hold):
        source = instances[name][1].get("A")
        if source is None:
            raise Problem("%s: %s has no input" % (path, name))
        if source in drivers and drivers[source][0] in hold:
            continue
        if source in drivers:
            start = "register" if drivers[source][1] in ("Q", "QN") else "logic"
        elif re.sub(r"\[\d+\]$", "", source) in ports:
            start = "port " + re.sub(r"\[\d+\]$", "", source)
        elif blocks.get(source):
            start = "macro " + blocks[source][0]
        else:
            raise Problem("%s: %s is fed by %s, which nothing drives" % (path, name, source))
        ends = set()
        count = 0
        frontier = [name]
        while frontier:
            current = frontier.pop()
            count += 1
            net = instances[current][1].get("Y")
            for load, pin in loads.get(net, []):
                master = instances[load][0]
                if load in hold:
                    frontier.append(load)
                elif not CELL.search(master):
                    ends.add(master)
                else:
                    ends.add(pin if pin in ("SI", "D") else "logic")
            if re.sub(r"\[\d+\]$", "", net or "") in ports:
                ends.add("port")
        if not ends:
            raise Problem("%s: the hold chain from %s ends nowhere" % (path, name))
        key = (start, "/".join(sorted(ends)))
        chains[key] += 1
        buffers[key] += count
    if sum(buffers.values()) != len(hold):
        raise Problem("%s: traced %d of %d hold buffers" % (path, sum(buffers.values()), len(hold)))
    return chains, buffers


def classify(name, master):
    for label, key, pattern in CLASSES:
        if pattern.match(master if key == "master" else name.split("/")[-1]):
            return label
    return None


def family(master):
    return re.sub(r"x[\w]+?_ASAP7_75t_\w+$", "", master)


def growth(synthesized, placed, areas, where):
    """Counts and areas by class of one layout against the synthesized netlist."""
    counts = collections.Counter()
    area = collections.Counter()
    added = collections.Counter()
    unknown = []
    for name, master in placed.items():
        if not CELL.search(master) and not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        if master not in areas:
            raise Problem("%s: no LEF size for %s (%s)" % (where, master, name))
        if name in synthesized:
            before = synthesized[name]
            if before == master:
                label = "synthesized, unchanged"
            elif SCAN_SWAP.match(before) and master.startswith("SDF"):
                label = "scan flops, swapped"
            else:
                label = "resized or Vt swapped"
        else:
            label = classify(name, master)
            if label is None:
                unknown.append("%s (%s)" % (name, master))
                continue
        counts[label] += 1
        area[label] += areas[master]
        added[label] += areas[master] - (areas[synthesized[name]] if name in synthesized else 0.0)
    if unknown:
        raise Problem("%s: %d added cells of no known class, first %s" % (where, len(unknown), ", ".join(unknown[:5])))
    removed = [name for name in synthesized if name not in placed]
    counts["removed by repair"] = -len(removed)
    area["removed by repair"] = -sum(areas[synthesized[name]] for name in removed)
    added["removed by repair"] = area["removed by repair"]
    return counts, area, added


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--module", required=True)
    parser.add_argument("--synthesized", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--routed-netlist", required=True)
    parser.add_argument("stages", nargs="+", help="NAME=DEF, in flow order, the routed layout last")
    args = parser.parse_args()

    files = [args.synthesized, args.routed_netlist] + args.lef
    stages = []
    for item in args.stages:
        if "=" not in item:
            raise Problem("stage %s is not NAME=DEF" % item)
        stages.append(item.split("=", 1))
        files.append(stages[-1][1])
    runs = [describe(path) for path in files]

    areas = lef_areas(args.lef)
    synthesized = netlist_cells(args.synthesized, args.module)
    for name, master in synthesized.items():
        if master not in areas:
            raise Problem("%s: no LEF size for %s (%s)" % (args.synthesized, master, name))
    synthesized_area = sum(areas[master] for master in synthesized.values())

    results = []
    for stage, path in stages:
        results.append(growth(synthesized, def_cells(path), areas, path))

    rows = ["synthesized, unchanged", "scan flops, swapped", "resized or Vt swapped"] + ADDED + ["removed by repair"]
    width = 28
    print("cell growth of %s from synthesis, cells (area added in um2)" % args.module)
    print("%-*s %16s" % (width, "class", "synthesis") + "".join(" %16s" % stage for stage, _ in stages))
    print("%-*s %16s" % (width, "synthesized cells", "%d (%.1f)" % (len(synthesized), synthesized_area)))
    for row in rows:
        if row == "fill":
            continue
        print("%-*s %16s" % (width, row, "") +
              "".join(" %16s" % ("%d (%+.1f)" % (counts[row], added[row])) for counts, _, added in results))

    # placed cells are every cell but fill, and the growth is theirs over the synthesized netlist
    placed_cells = []
    for counts, area, _ in results:
        kept = [k for k in counts if k not in ("fill", "removed by repair")]
        placed_cells.append((sum(counts[k] for k in kept), sum(area[k] for k in kept), counts["taps and end caps"]))
    print("%-*s %16s" % (width, "placed cells, taps aside", "") +
          "".join(" %16s" % ("%d" % (cells - taps)) for cells, _, taps in placed_cells))
    print("%-*s %16s" % (width, "placed cells, fill aside", "") +
          "".join(" %16s" % ("%d (%.1f)" % (cells, area)) for cells, area, _ in placed_cells))
    print("%-*s %16s" % (width, "growth in cells", "") +
          "".join(" %16s" % ("%+d (%+.1f%%)" % (cells - len(synthesized), 100.0 * (cells - len(synthesized)) / len(synthesized)))
                  for cells, _, _ in placed_cells))
    print("%-*s %16s" % (width, "growth in area", "") +
          "".join(" %16s" % ("%+.1f (%+.1f%%)" % (area - synthesized_area, 100.0 * (area - synthesized_area) / synthesized_area))
                  for _, area, _ in placed_cells))
    print("%-*s %16s" % (width, "fill and decap, excluded", "") +
          "".join(" %16s" % ("%d (%.1f)" % (counts["fill"], area["fill"])) for counts, area, _ in results))

    # the routed layout's added cells by master, for the recovery
    counts = results[-1][0]
    placed = def_cells(stages[-1][1])
    masters = collections.defaultdict(collections.Counter)
    for name, master in placed.items():
        if name not in synthesized and CELL.search(master):
            label = classify(name, master)
            if label not in ("fill", "taps and end caps"):
                masters[label][master.replace("_ASAP7_75t", "")] += 1
    print("added cells of %s by master:" % stages[-1][0])
    for label in ADDED:
        if masters[label]:
            print("  %-26s %s" % (label, ", ".join("%s %d" % item for item in masters[label].most_common())))

    # where the hold buffers of the routed netlist sit
    chains, buffers = hold_chains(args.routed_netlist, args.module)
    print("hold buffers of the routed netlist by chain start and end pin:")
    print("  %-30s %-16s %7s %8s" % ("start", "ends at", "chains", "buffers"))
    for key in sorted(buffers, key=lambda item: -buffers[item]):
        print("  %-30s %-16s %7d %8d" % (key[0], key[1], chains[key], buffers[key]))

    print("run:")
    for line in runs:
        print("  " + line)
    print("CELL GROWTH %s: %d synthesized, %d placed" % (args.module, len(synthesized),
          sum(v for k, v in counts.items() if k not in ("fill", "removed by repair"))))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("FAIL %s" % error)
        sys.exit(1)
