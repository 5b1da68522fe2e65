#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys
import tomllib

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# targets of the plan
PLACED_UTILIZATION = (48.0, 56.0)
# the lane's margin, the eight-row strip of port registers and one row
PORT_REGISTER_DEPTH = 3.6
M8_PITCH = 25.0
CHANNEL_MAX = 10.0
TOP_ASPECT_TOLERANCE = 0.02
LANE_PIN_SIDES = [
    ("rx_*", "south", "west"),
    ("tx_data*", "south", "east"),
    ("tx_idle", "south", "east"),
    ("core_rx_*", "north", "west"),
    ("core_wake", "north", "west"),
    ("core_tx_*", "north", "east"),
    ("skp_*", "north", "east"),
    ("core_*", "north", None),
    ("tx_clk", "north", None),
    ("tx_rst_n", "north", None),
    ("ring_in_*", "west", None),
    ("ring_out_*", "east", None),
    ("ring_*", "north", None),
    ("scan_*", "north", None),
]
TOP_PIN_SIDES = [
    ("rx_*", "south", None),
    ("tx_data_*", "south", None),
    ("tx_idle_*", "south", None),
    ("core_clk", "north", "centre"),
    ("tx_clk", "north", "centre"),
    ("*_rst_n", "west", None),
    ("ring_*", "west", None),
    ("mgmt_*", "west", None),
    ("scan_*", "west", None),
]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def plain(name):
    return name.replace("\\", "")


def match(name, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^set (\w+) (.+)$", line.rstrip())
            if found:
                settings[found.group(1)] = found.group(2).strip("{}")
    return settings


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "CLASS" and not macros[name]["class"]:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = "INPUT"
                elif name and pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def def_statements(text, section):
    found = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not found:
        return []
    return [item.split() for item in re.split(r";\s*\n", found.group(1)) if item.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    layout = {"die": die, "rows": [], "components": {}, "pins": {}, "nets": {}, "blockages": []}

    for found in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count, _, step, _ = found.groups()
        layout["rows"].append((float(x) / units, float(y) / units, int(count) * float(step) / units))

    for words in def_statements(text, "COMPONENTS"):
        component = {"master": words[2], "status": None, "x": 0.0, "y": 0.0, "orient": "N"}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component["status"] = word
                component["x"] = float(words[index + 2]) / units
                component["y"] = float(words[index + 3]) / units
                component["orient"] = words[index + 5]
        layout["components"][plain(words[1])] = component

    for words in def_statements(text, "PINS"):
        pin = {"net": None, "layers": set(), "x": None, "y": None, "use": "SIGNAL", "direction": "INPUT"}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = plain(words[index + 1])
            elif word == "LAYER":
                pin["layers"].add(words[index + 1])
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word in ("PLACED", "FIXED"):
                pin["x"] = float(words[index + 2]) / units
                pin["y"] = float(words[index + 3]) / units
        layout["pins"][plain(words[1])] = pin

    for words in def_statements(text, "NETS"):
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((plain(words[index + 1]), words[index + 2]))
            index += 4
        layout["nets"][plain(words[1])] = connections

    layout["stripes"] = []
    found = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if found:
        for block in re.split(r"\n\s*- ", found.group(1)):
            net = block.split()[0] if block.split() else ""
            for item in re.finditer(r"(M\d) (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", block):
                layer, width, x0, y0, x1, y1 = item.groups()
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                layout["stripes"].append((net.lstrip("- "), layer, float(x0) / units, float(y0) / units,
                                          float(x1) / units, float(y1) / units))

    found = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if found:
        for item in re.finditer(r"- PLACEMENT[^;]*?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", found.group(1)):
            layout["blockages"].append([float(v) / units for v in item.groups()])
    return layout


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failures += 1

    def figure(self, name, value):
        print("FIGURE %s %s" % (name, value))


def layer_rank(layer):
    return LAYERS.index(layer) if layer in LAYERS else len(LAYERS)


def pin_side(pin, die):
    x0, y0, x1, y1 = die
    if pin["x"] is None:
        return "unplaced"
    sides = {"west": abs(pin["x"] - x0), "east": abs(pin["x"] - x1),
             "south": abs(pin["y"] - y0), "north": abs(pin["y"] - y1)}
    return min(sides, key=sides.get)


def check_pins(report, layout, rules, max_layer, half_of):
    die = layout["die"]
    width = die[2] - die[0]
    wrong = []
    checked = 0
    for name, pin in sorted(layout["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for pattern, side, part in rules:
            if not match(name, pattern):
                continue
            checked += 1
            actual = pin_side(pin, die)
            where = half_of(name, pin, part, width)
            if actual != side or not where:
                wrong.append("%s on %s" % (name, actual))
            break
        else:
            wrong.append("%s has no rule" % name)
    report.check("pin sides", not wrong, "%d pins placed by rule" % checked if not wrong else ", ".join(wrong[:8]))

    too_high = [name for name, pin in layout["pins"].items()
                if pin["use"] not in ("POWER", "GROUND") and any(layer_rank(l) > layer_rank(max_layer) for l in pin["layers"])]
    report.check("pin layers", not too_high, "all signal pins at or below %s" % max_layer if not too_high else ", ".join(too_high[:8]))


def std_cell_area(layout, macros):
    area = 0.0
    for component in layout["components"].values():
        macro = macros.get(component["master"])
        if macro is None or not macro["class"].startswith("CORE") or macro["class"] == "CORE SPACER":
            continue
        area += macro["size"][0] * macro["size"][1]
    return area


def check_utilization(report, layout, macros):
    row_height = 0.27
    core = sum(width * row_height for _, _, width in layout["rows"])
    cells = std_cell_area(layout, macros)
    utilization = 100.0 * cells / core if core else 0.0
    report.figure("core_area_um2", "%.1f" % core)
    report.figure("cell_area_um2", "%.1f" % cells)
    low, high = PLACED_UTILIZATION
    report.check("utilization", low <= utilization <= high,
                 "%.1f%% of the rows (placed, %.0f to %.0f%%; the routed target is 58%%)" % (utilization, low, high))


def check_placed(report, layout, macros):
    unplaced = [name for name, component in layout["components"].items() if component["status"] is None]
    report.check("placed", not unplaced, "%d instances placed" % len(layout["components"]) if not unplaced
                 else "%d unplaced, such as %s" % (len(unplaced), unplaced[0]))
    unknown = sorted({c["master"] for c in layout["components"].values() if c["master"] not in macros})
    report.check("masters", not unknown, "every master has a LEF view" if not unknown else ", ".join(unknown[:5]))


def check_routing_settings(report, settings, level, limits_file):
    with open(limits_file, "rb") as handle:
        limits = tomllib.load(handle)
    locked = limits.get("routing", {}).get("top_layer")
    flow = settings["lane_max_layer" if level == "lane" else "top_max_layer"]
    report.check("routing layers", flow == locked, "flow routes up to %s, the locked limit is %s" % (flow, locked))


def driver_of(layout, macros, net):
    for instance, pin in layout["nets"].get(net, []):
        if instance == "PIN":
            if layout["pins"].get(pin, {}).get("net") == net:
                return ("PIN", pin)
            continue
        master = layout["components"][instance]["master"]
        if macros.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
            return (instance, pin)
    return None


def clock_root(layout, macros, instance):
    net = net_of(layout, instance, "CLK")
    while net is not None:
        driver = driver_of(layout, macros, net)
        if driver is None or driver[0] == "PIN":
            return net
        master = layout["components"][driver[0]]["master"]
        if master.startswith("ICG"):
            net = net_of(layout, driver[0], "CLK")
        elif re.match(r"^(BUF|INV|HB)", master):
            net = net_of(layout, driver[0], "A")
        else:
            return driver[0]
    return None


def build_pin_index(layout):
    index = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            index[(instance, pin)] = net
    layout["pin_index"] = index


def net_of(layout, instance, pin):
    return layout["pin_index"].get((instance, pin))


def loads(layout, macros, net):
    found = []
    for instance, pin in layout["nets"].get(net, []):
        if instance == "PIN":
            continue
        master = layout["components"][instance]["master"]
        if macros.get(master, {}).get("pins", {}).get(pin) == "INPUT":
            found.append((instance, pin))
    return found


def drives_port(layout, instance, port):
    return ("PIN", port) in layout["nets"].get(net_of(layout, instance, "Y"), [])


def chain_steps(layout, macros, net, end_port, depth=8):
    """Chain elements behind a net, across the buffers and inverters that hold repair puts in the chain."""
    found = []
    frontier = [(net, 0)]
    visited = set()
    while frontier:
        current, level = frontier.pop()
        if current in visited:
            continue
        visited.add(current)
        if any(instance == "PIN" and pin == end_port for instance, pin in layout["nets"].get(current, [])):
            found.append(("PIN", end_port))
            continue
        for instance, pin in loads(layout, macros, current):
            master = layout["components"][instance]["master"]
            if pin == "SI" or (master.startswith("DLL") and pin == "D"):
                found.append((instance, pin))
            elif re.match(r"^(BUF|INV|HB)", master) and level < depth:
                output = net_of(layout, instance, "Y")
                if output:
                    frontier.append((output, level + 1))
    return found


def trace_chain(layout, macros, start_port, end_port):
    """Walk from a scan input port to its scan output port over SI pins, lockup latches and buffers."""
    net = layout["pins"][start_port]["net"]
    flops = []
    latches = []
    seen = set()
    while True:
        steps = chain_steps(layout, macros, net, end_port)
        if steps == [("PIN", end_port)]:
            return flops, latches, None
        if len(steps) != 1:
            return flops, latches, "net %s leads to %d chain elements" % (net, len(steps))
        instance, pin = steps[0]
        if instance in seen:
            return flops, latches, "loop at %s" % instance
        seen.add(instance)
        if pin == "SI":
            flops.append(instance)
            net = net_of(layout, instance, "QN")
        else:
            latches.append((instance, len(flops)))
            net = net_of(layout, instance, "Q")
        if net is None:
            return flops, latches, "chain ends at %s" % instance


def check_chains(report, layout, macros, settings, first_chain, sync_pattern):
    count = int(settings["scan_chains"])
    limit = int(settings["scan_chain_limit"])
    scan_flops = {name for name, c in layout["components"].items() if c["master"].startswith("SDF")}
    chained = set()
    problems = []
    lengths = []
    latch_total = 0
    for chain in range(first_chain, first_chain + count):
        start, end = "scan_in[%d]" % chain, "scan_out[%d]" % chain
        if start not in layout["pins"] or end not in layout["pins"]:
            problems.append("no ports for chain %d" % chain)
            continue
        flops, latches, error = trace_chain(layout, macros, start, end)
        if error:
            problems.append("chain %d: %s" % (chain, error))
        lengths.append(len(flops))
        latch_total += len(latches)
        if len(flops) > limit:
            problems.append("chain %d holds %d flops" % (chain, len(flops)))
        latch_places = {position for _, position in latches}
        for position in range(1, len(flops)):
            before = clock_root(layout, macros, flops[position - 1])
            after = clock_root(layout, macros, flops[position])
            if before != after and position not in latch_places:
                problems.append("chain %d passes from %s to %s without a lockup latch" % (chain, before, after))
        chained.update(flops)
    missing = scan_flops - chained
    if missing:
        problems.append("%d scan flops on no chain, such as %s" % (len(missing), sorted(missing)[0]))
    syncs = [name for name in chained if match(name, sync_pattern)]
    if syncs:
        problems.append("synchronizer first stages on a chain: %s" % ", ".join(syncs[:4]))
    report.figure("scan_flops", len(scan_flops))
    report.figure("chain_lengths", " ".join(str(n) for n in lengths))
    report.check("scan chains", not problems,
                 "%d chains of %s flops, %d lockup latches" % (len(lengths), "/".join(str(n) for n in lengths), latch_total)
                 if not problems else "; ".join(problems[:6]))

    # shift enable reaches every scan flop through buffers, or inverters in pairs, only
    reached = set()
    frontier = [(layout["pins"]["scan_en"]["net"], False)] if "scan_en" in layout["pins"] else []
    while frontier:
        net, inverted = frontier.pop()
        for instance, pin in loads(layout, macros, net):
            master = layout["components"][instance]["master"]
            if pin == "SE":
                if not inverted:
                    reached.add(instance)
            elif re.match(r"^(BUF|INV|HB)", master):
                output = net_of(layout, instance, "Y")
                if output:
                    frontier.append((output, inverted ^ master.startswith("INV")))
    report.check("scan enable", reached == scan_flops, "reaches %d of %d scan flops through a buffer tree"
                 % (len(reached & scan_flops), len(scan_flops)))


def is_flop(layout, instance):
    return re.match(r"^(DFF|SDF)", layout["components"][instance]["master"]) is not None


def port_registers(layout, macros, net, direction, depth=0):
    """Flops on a port's net, or behind one gate on it, the way the floorplan finds them."""
    found = []
    for instance, pin in layout["nets"].get(net, []):
        if instance == "PIN":
            continue
        pins = macros[layout["components"][instance]["master"]]["pins"]
        wanted = "INPUT" if direction == "INPUT" else "OUTPUT"
        if pins.get(pin) != wanted:
            continue
        if is_flop(layout, instance):
            if pin != "CLK":
                found.append(instance)
        elif depth == 0:
            for other, kind in pins.items():
                if kind == ("OUTPUT" if direction == "INPUT" else "INPUT"):
                    other_net = net_of(layout, instance, other)
                    if other_net:
                        found += port_registers(layout, macros, other_net, direction, 1)
    return found


def check_port_registers(report, layout, macros, limit):
    """Each port register within a short distance of the die edge that holds its pin."""
    die = layout["die"]
    far = []
    worst = 0.0
    farthest = 0.0
    count = 0
    for name, pin in layout["pins"].items():
        if pin["use"] != "SIGNAL" or pin["net"] is None or pin["x"] is None or name.startswith("scan_"):
            continue
        side = pin_side(pin, die)
        for register in set(port_registers(layout, macros, pin["net"], pin["direction"])):
            component = layout["components"][register]
            width, height = macros[component["master"]]["size"]
            depth = {"south": component["y"] + height - die[1], "north": die[3] - component["y"],
                     "west": component["x"] + width - die[0], "east": die[2] - component["x"]}[side]
            worst = max(worst, depth)
            farthest = max(farthest, abs(component["x"] - pin["x"]) + abs(component["y"] - pin["y"]))
            count += 1
            if depth > limit:
                far.append("%s %.1f um from the %s edge" % (register, depth, side))
    report.figure("port_register_depth_um", "%.1f" % worst)
    report.figure("port_register_distance_um", "%.1f" % farthest)
    report.check("port registers", not far, "%d port registers, all within %.1f um of their pin's edge (limit %.1f)" % (count, worst, limit)
                 if not far else "%d deeper than %.1f um: %s" % (len(far), limit, "; ".join(far[:4])))


def lane_halves(name, pin, part, width):
    if part is None:
        return True
    if part == "west":
        return pin["x"] <= width / 2
    return pin["x"] >= width / 2


def check_lane(report, layout, macros, settings):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    report.figure("die_um", "%.3f x %.3f" % (width, height))
    report.check("outline", height > 2 * width, "%.1f by %.1f um, %.2f times as tall as wide (a tall lane: over 2)"
                 % (width, height, height / width))
    check_placed(report, layout, macros)
    check_utilization(report, layout, macros)

    margin = float(settings["lane_margin"])
    outside = [name for name, c in layout["components"].items()
               if macros.get(c["master"], {}).get("class", "").startswith("CORE")
               and not (die[0] + margin - 1e-6 <= c["x"] <= die[2] - margin
                        and die[1] + margin - 1e-6 <= c["y"] <= die[3] - margin)]
    report.check("keep-out", not outside, "no cell in the %.2f um margin" % margin if not outside
                 else "%d cells in the margin, such as %s" % (len(outside), outside[0]))

    check_pins(report, layout, LANE_PIN_SIDES, settings["lane_max_layer"], lane_halves)
    check_port_registers(report, layout, macros, PORT_REGISTER_DEPTH)
    supplies = [name for name, pin in layout["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    bad_supply = [name for name in supplies if layout["pins"][name]["layers"] != {"M5"}]
    report.check("supply pins", supplies and not bad_supply, "%s on M5" % " ".join(sorted(supplies))
                 if supplies and not bad_supply else "supply pins %s" % (bad_supply or "missing"))
    check_routing_settings(report, settings, "lane", os.path.join(REPO, "signoff", "rtmr_lane.limits.toml"))
    check_chains(report, layout, macros, settings, 0, settings["sync_first_stage"].replace("\\", ""))


def lane_index(name):
    found = re.search(r"(\d+)$", name)
    return int(found.group(1)) if found else None


def sram_index(name):
    found = re.search(r"\[(\d+)\]", name)
    return int(found.group(1)) if found else None


def check_top(report, layout, macros, settings):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = float(settings["top_aspect"])
    report.figure("die_um", "%.3f x %.3f" % (width, height))
    report.check("outline", abs(width / height - aspect) <= TOP_ASPECT_TOLERANCE * aspect,
                 "%.1f by %.1f um, %.3f to 1" % (width, height, width / height))
    check_placed(report, layout, macros)

    lanes = sorted(((lane_index(name), name, c) for name, c in layout["components"].items() if c["master"] == "rtmr_lane"),
                   key=lambda item: item[0])
    count = int(settings["lane_count"])
    problems = []
    if [index for index, _, _ in lanes] != list(range(count)):
        problems.append("lanes found: %s" % [name for _, name, _ in lanes])
    lane_width, lane_height = macros["rtmr_lane"]["size"] if "rtmr_lane" in macros else (0, 0)
    for index, name, component in lanes:
        if component["orient"] != "N" or component["status"] != "FIXED":
            problems.append("%s is %s %s" % (name, component["status"], component["orient"]))
        if abs(component["y"] - lanes[0][2]["y"]) > 1e-6:
            problems.append("%s is out of the row" % name)
    channels = []
    for (_, west, left), (_, east, right) in zip(lanes, lanes[1:]):
        channel = right["x"] - (left["x"] + lane_width)
        channels.append(channel)
        if not 0 < channel <= CHANNEL_MAX:
            problems.append("channel %.2f um between %s and %s" % (channel, west, east))
    if lanes and lanes[0][2]["y"] - die[1] > float(settings["top_south_margin"]) + 1e-6:
        problems.append("the lanes stand %.2f um off the south edge" % (lanes[0][2]["y"] - die[1]))
    report.check("lanes", not problems, "%d lanes in order along the south edge, R0, channels %s um"
                 % (len(lanes), "/".join(sorted({"%.2f" % c for c in channels}))) if not problems else "; ".join(problems[:6]))

    # channels: a placement blockage over each, no rows and no cells in them
    problems = []
    band_bottom = lanes[0][2]["y"] + lane_height if lanes else die[1]
    for (_, _, left), (_, _, right) in zip(lanes, lanes[1:]):
        x0, x1 = left["x"] + lane_width, right["x"]
        covered = any(b[0] <= x0 + 1e-6 and b[2] >= x1 - 1e-6 and b[1] <= left["y"] + 1e-6 and b[3] >= band_bottom - 1e-6
                      for b in layout["blockages"])
        if not covered:
            problems.append("no blockage over %.2f to %.2f um" % (x0, x1))
        for row_x, row_y, row_width in layout["rows"]:
            if row_y < band_bottom and row_x < x1 and row_x + row_width > x0:
                problems.append("a row at y %.2f crosses the channel at %.2f" % (row_y, x0))
                break
        for name, c in layout["components"].items():
            if macros.get(c["master"], {}).get("class", "").startswith("CORE") and x0 <= c["x"] < x1 and c["y"] < band_bottom:
                problems.append("%s stands in the channel at %.2f" % (name, x0))
                break
    report.check("keep-out", not problems, "channels blocked, without rows or cells" if not problems else "; ".join(problems[:6]))

    # each lane's SRAM in the band above that lane
    problems = []
    srams = [(name, c) for name, c in layout["components"].items() if c["master"] == "fakeregfile_32x46"]
    lane_x = {index: component["x"] for index, _, component in lanes}
    sram_width = macros["fakeregfile_32x46"]["size"][0]
    seen = set()
    for name, component in srams:
        index = sram_index(name)
        seen.add(index)
        if index not in lane_x:
            problems.append("%s belongs to no lane" % name)
            continue
        if component["orient"] != "N" or component["status"] != "FIXED":
            problems.append("%s is %s %s" % (name, component["status"], component["orient"]))
        if not (lane_x[index] <= component["x"] and component["x"] + sram_width <= lane_x[index] + lane_width):
            problems.append("%s is not above lane %d" % (name, index))
        if component["y"] < band_bottom:
            problems.append("%s is below the band" % name)
    if seen != set(range(count)):
        problems.append("SRAMs for lanes %s" % sorted(i for i in seen if i is not None))
    report.check("macros", not problems, "%d SRAMs, R0, each in the band above its lane" % len(srams)
                 if not problems else "; ".join(problems[:6]))

    # the M8 mesh over each lane, whose stripes drop onto the lane's M5 supply pins; a stripe
    # ends at its last via, so it counts where it crosses most of the lane
    problems = []
    worst = 0.0
    for index, name, component in lanes:
        x0, x1 = component["x"], component["x"] + lane_width
        y0, y1 = component["y"], component["y"] + lane_height
        for net in ("VDD", "VSS"):
            ys = sorted(sy for n, layer, sx0, sy, sx1, _ in layout["stripes"]
                        if n == net and layer == "M8" and y0 <= sy <= y1
                        and min(max(sx0, sx1), x1) - max(min(sx0, sx1), x0) >= 0.8 * lane_width)
            gaps = [b - a for a, b in zip([y0] + ys, ys + [y1])]
            worst = max([worst] + gaps)
            if not ys or max(gaps) > M8_PITCH:
                problems.append("%s %s: M8 gaps up to %.1f um" % (name, net, max(gaps)))
    report.check("power mesh", not problems, "M8 over every lane at most %.1f um apart (limit %.0f)" % (worst, M8_PITCH)
                 if not problems else "; ".join(problems[:4]))

    band_core = sum(w * 0.27 for x, y, w in layout["rows"] if y >= band_bottom)
    band_cells = std_cell_area(layout, macros)
    report.figure("band_rows_area_um2", "%.1f" % band_core)
    report.figure("band_cell_area_um2", "%.1f" % band_cells)
    report.figure("band_utilization_pct", "%.1f" % (100.0 * band_cells / band_core if band_core else 0.0))

    def top_part(name, pin, part, width_):
        if part == "centre":
            return abs(pin["x"] - (die[0] + die[2]) / 2) <= 0.1 * width_
        index = re.search(r"_(\d+)(\[|$)", name)
        if pin_side(pin, die) == "south" and index:
            x = lane_x.get(int(index.group(1)))
            return x is not None and x <= pin["x"] <= x + lane_width
        return True

    check_pins(report, layout, TOP_PIN_SIDES, settings["top_max_layer"], top_part)
    check_routing_settings(report, settings, "top", os.path.join(REPO, "signoff", "rtmr_top.limits.toml"))
    check_chains(report, layout, macros, settings, 32, settings["sync_first_stage"].replace("\\", ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["lane", "top"])
    parser.add_argument("def_file")
    parser.add_argument("--lane-lef", default=None)
    parser.add_argument("--settings", default=os.path.join(REPO, "flow", "common.tcl"))
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
    lefs.append(os.path.join(platform, "fakeregfile_32x46.lef"))
    if args.lane_lef:
        lefs.append(args.lane_lef)
    macros = read_lef(lefs)
    settings = read_settings(args.settings)
    layout = read_def(args.def_file)
    build_pin_index(layout)

    report = Report()
    if args.level == "lane":
        check_lane(report, layout, macros, settings)
    else:
        check_top(report, layout, macros, settings)
    print("%s: %d findings" % ("FLOORPLAN PASS" if report.failures == 0 else "FLOORPLAN FAIL", report.failures))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
