#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

REGISTER_CELLS = re.compile(r"^(SDFH|SDFL|DFFH|DFFL|DFFASR)\w*_ASAP7")
INSTANCE_RE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN_RE = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


class Signal:
    def __init__(self, width, lsb):
        self.width = width
        self.lsb = lsb
        self.value = ["x"] * width
        self.toggles = [0] * width
        self.high_time = [0.0] * width
        self.since = [0.0] * width


def read_vcd(path, scope, start, end):
    """Toggles and time high of every bit under scope, between start and end (fs)."""
    signals = {}
    codes = {}
    stack = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("$scope"):
                stack.append(line.split()[2])
            elif line.startswith("$upscope"):
                stack.pop()
            elif line.startswith("$var"):
                parts = line.split()
                width, code, name = int(parts[2]), parts[3], parts[4]
                lsb = 0
                if len(parts) > 6 and parts[5].startswith("["):
                    bounds = parts[5].strip("[]").split(":")
                    lsb = min(int(b) for b in bounds)
                path_name = ".".join(stack + [name])
                if path_name.startswith(scope + "."):
                    key = path_name[len(scope) + 1:]
                    signal = signals.setdefault(key, Signal(width, lsb))
                    codes.setdefault(code, []).append(signal)
            elif line.startswith("$enddefinitions"):
                break
        time = 0.0
        for line in handle:
            if not line or line[0] in "$\n":
                continue
            if line[0] == "#":
                time = float(line[1:])
                if time > end:
                    break
                continue
            if line[0] in "bB":
                value, code = line[1:].split()
            else:
                value, code = line[0], line[1:].strip()
            if code not in codes:
                continue
            for signal in codes[code]:
                bits = value.rjust(signal.width, "0" if value[0] in "01" else value[0])[-signal.width:]
                for index in range(signal.width):
                    new = bits[signal.width - 1 - index]
                    old = signal.value[index]
                    if new == old or new not in "01":
                        continue
                    if time > start and old in "01":
                        signal.toggles[index] += 1
                        if old == "1":
                            signal.high_time[index] += time - max(signal.since[index], start)
                    signal.value[index] = new
                    signal.since[index] = time
    for signal in signals.values():
        for index in range(signal.width):
            if signal.value[index] == "1":
                signal.high_time[index] += end - max(signal.since[index], start)
    return signals


def word_groups(signals):
    """Words of each unpacked dimension, by the name without its last index."""
    groups = {}
    for key, signal in signals.items():
        match = re.match(r"^(.*)\[(\d+)\]$", key)
        if match:
            groups.setdefault(match.group(1), {})[int(match.group(2))] = signal
    return groups


def register_bit(signals, groups, name):
    """The RTL bit that a netlist register name stands for."""
    name = name.lstrip("\\").split("$")[0]
    match = re.match(r"^(.*?)((?:\[\d+\])*)$", name)
    base, indices = match.group(1), [int(i) for i in re.findall(r"\[(\d+)\]", match.group(2))]
    for split in range(len(indices), -1, -1):
        key = base + "".join(f"[{i}]" for i in indices[:split])
        rest = indices[split:]
        signal = signals.get(key)
        if signal is None:
            continue
        if not rest:
            if signal.width == 1:
                return signal, 0
            continue
        if len(rest) == 1 and 0 <= rest[0] - signal.lsb < signal.width:
            return signal, rest[0] - signal.lsb
    return flattened_bit(groups, base, indices)


def flattened_bit(groups, base, indices):
    """A word of an unpacked array whose last dimension synthesis merged with the packed one.

    Such a flop is named with one index K over all the dimension's words, where the RTL keeps
    words [S] of W bits. The dimension is declared by size ([N], counting up from 0), and K
    counts its words from the last down, so K = (N - 1 - S) * W + bit.
    """
    if not indices:
        return None
    words = groups.get(base + "".join(f"[{i}]" for i in indices[:-1]))
    if not words or sorted(words) != list(range(len(words))):
        return None
    widths = {signal.width for signal in words.values()}
    if len(widths) != 1:
        return None
    width = widths.pop()
    flat = indices[-1]
    if width == 1 or flat >= len(words) * width:
        return None
    return words[len(words) - 1 - flat // width], flat % width


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--log", required=True, help="simulation log with the POWER WINDOW line")
    parser.add_argument("--scope", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tcl", required=True)
    arguments = parser.parse_args()

    window = re.search(r"POWER WINDOW (\w+) from ([\d.]+) ns for ([\d.]+) ns", Path(arguments.log).read_text())
    if not window:
        sys.exit(f"FAIL no power window in {arguments.log}")
    start = float(window.group(2)) * 1e6
    length = float(window.group(3)) * 1e6
    end = start + length
    signals = read_vcd(arguments.vcd, arguments.scope, start, end)
    if not signals:
        sys.exit(f"FAIL no signal under {arguments.scope} in {arguments.vcd}")

    text = Path(arguments.netlist).read_text()
    body = re.search(r"^\s*module\s+" + re.escape(arguments.top) + r"\b(.*?)^\s*endmodule", text, re.S | re.M).group(1)
    groups = word_groups(signals)
    lines = []
    matched = 0
    unmatched = []
    total_density = 0.0
    for cell, name, connections in INSTANCE_RE.findall(body):
        if not REGISTER_CELLS.match(cell):
            continue
        pins = dict(PIN_RE.findall(connections))
        output = "QN" if "QN" in pins else "Q"
        found = register_bit(signals, groups, name)
        if found is None:
            unmatched.append(name)
            continue
        signal, index = found
        density = signal.toggles[index] / length
        duty = signal.high_time[index] / length
        if output == "QN":
            duty = 1.0 - duty
        matched += 1
        total_density += density
        instance = name.lstrip("\\").replace("[", "\\[").replace("]", "\\]")
        lines.append(f"set_power_activity -pins [get_pins {{{instance}/{output}}}] -density {density * 1000.0:.6e} -duty {duty:.4f}")

    # ports of the level, as driven in the bench
    ports = re.findall(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M)
    for msb, lsb, port in ports:
        signal = signals.get(port)
        if signal is None or re.search(r"clk(_\d+)?$", port):
            continue
        for index in range(signal.width):
            bit = f"{port}[{index + signal.lsb}]" if msb else port
            density = signal.toggles[index] / length
            duty = signal.high_time[index] / length
            lines.append(f"set_power_activity -input_ports [get_ports {{{bit}}}] -density {density * 1000.0:.6e} -duty {duty:.4f}")

    # clocks: a stopped clock and a closed gate are constants, a running clock gets its mean period
    clock_lines = []
    for msb, lsb, port in ports:
        signal = signals.get(port)
        if not re.search(r"clk(_\d+)?$", port) or signal is None:
            continue
        if signal.toggles[0] == 0:
            clock_lines.append(f"set_case_analysis 0 [get_ports {port}]")
        else:
            period = 2.0 * length / signal.toggles[0] / 1000.0
            clock_lines.append(f"create_clock -name {port} -period {period:.1f} [get_ports {port}]")
    # The power engine propagates activity through the root muxes and gates as if they were data,
    # so every net of each tree gets the edges that the RTL clock of its root had in the window.
    instances = INSTANCE_RE.findall(body)
    loads = {}
    for cell, name, connections in instances:
        pins = dict(PIN_RE.findall(connections))
        if cell.startswith(("BUF", "INV", "CKINV", "HB")):
            loads.setdefault(pins.get("A", "").strip(), []).append((name, pins.get("Y", "").strip(), cell.startswith(("INV", "CKINV"))))
    roots = []
    for cell, name, connections in instances:
        pins = dict(PIN_RE.findall(connections))
        instance = name.lstrip("\\")
        scope = instance.rsplit(".", 1)[0]
        if cell.startswith("ICG"):
            roots.append((name, "GCLK", pins["GCLK"].strip(), signals.get(scope + ".gated_clk"), signals.get(scope + ".clk")))
        elif instance.endswith(".u_mux") and scope + ".clk_out" in signals:
            roots.append((name, "Y", pins["Y"].strip(), signals.get(scope + ".clk_out"), None))
    for name, pin, net, signal, source in roots:
        if signal is None:
            sys.exit(f"FAIL no RTL clock for {name}")
        density = signal.toggles[0] / length * 1000.0
        if source is not None:
            clock_lines.append(f"# gate {name.lstrip(chr(92))}: {signal.toggles[0]} of {source.toggles[0]} clock transitions pass")
        frontier = [(name, pin, net)]
        while frontier:
            instance, output, tree_net = frontier.pop()
            escaped = instance.lstrip("\\").replace("[", "\\[").replace("]", "\\]")
            clock_lines.append(f"set_power_activity -pins [get_pins {{{escaped}/{output}}}] -density {density:.6e} -duty 0.5")
            for load, load_net, _ in loads.get(tree_net, []):
                frontier.append((load, "Y", load_net))
    clock_lines += ["set_case_analysis 0 [get_ports scan_mode]", "set_case_analysis 0 [get_ports scan_en]"]

    mean = total_density / matched * 1e6 if matched else 0.0
    print(f"{arguments.scope}: {matched} registers annotated, {len(unmatched)} unmatched, "
          f"mean {mean:.4f} transitions per ns over {length / 1e6:.1f} ns")
    if unmatched:
        for name in unmatched[:10]:
            print(f"  unmatched {name}")
        sys.exit(f"FAIL {arguments.scope}: {len(unmatched)} registers match no RTL bit")
    Path(arguments.tcl).write_text("\n".join(clock_lines + lines) + "\n")


if __name__ == "__main__":
    main()
