#!/usr/bin/env python3

import argparse
import hashlib
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

ANCHOR = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)")
BUFFER = re.compile(r"^(BUF|HB\d)")
DRIVE = re.compile(r"^(.*?)(x[0-9p]+f?)?_ASAP7_75t_(L|R|SL)$")


def read_directions(lefs):
    directions = {}
    for lef in lefs:
        macro = pin = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    # bus bits are named in the LEF as pin[i]
    return directions


def read_functions(liberties):
    import gzip
    functions = {}
    for liberty in liberties:
        opener = gzip.open if liberty.endswith(".gz") else open
        cell = pin = None
        with opener(liberty, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = function(match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {}).setdefault(pin, parse_expression(match.group(1)))
    return functions


def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        node = exclusive()
        while peek() == "+":
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def both():
        node = unary()
        while peek() == "*" or (peek() not in (None, "+", "^", ")")):
            if peek() == "*":
                take()
            node = ("and", node, unary())
        return node

    def unary():
        token = take()
        if token == "!":
            return ("not", unary())
        if token == "(":
            node = either()
            if take() != ")":
                raise SystemExit(f"cannot read the function '{text}'")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    node = either()
    if position != len(tokens):
        raise SystemExit(f"cannot read the function '{text}'")
    return node


def evaluate(node, values, mask):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return mask if node[1] else 0
    if kind == "not":
        return ~evaluate(node[1], values, mask) & mask
    left, right = evaluate(node[1], values, mask), evaluate(node[2], values, mask)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def smt(node, names):
    kind = node[0]
    if kind == "pin":
        return names[node[1]]
    if kind == "const":
        return "true" if node[1] else "false"
    if kind == "not":
        return f"(not {smt(node[1], names)})"
    return f"({kind} {smt(node[1], names)} {smt(node[2], names)})"


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.ports = {}
        self.insts = {}
        self.widths = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            self.read_statement(statement)
        for name, (master, pins) in self.insts.items():
            pin_directions = directions.get(master)
            if pin_directions is None:
                raise SystemExit(f"{path}: no LEF for {master} ({name})")
            for pin, net in pins.items():
                base = pin.split("[")[0]
                direction = pin_directions.get(pin, pin_directions.get(base))
                if direction is None:
                    raise SystemExit(f"{path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.drivers:
                        raise SystemExit(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("", port)
            else:
                self.loads[port].append(("", port))

    @staticmethod
    def statements(body):
        # split on semicolons outside escaped names
        current = []
        index = 0
        while index < len(body):
            char = body[index]
            if char == "\\":
                end = index
                while end < len(body) and not body[end].isspace():
                    end += 1
                current.append(body[index:end])
                index = end
                continue
            if char == ";":
                yield "".join(current).strip()
                current = []
            else:
                current.append(char)
            index += 1

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            items = self.split_concat(expression[1:-1])
            result = []
            for item in items:
                result.extend(self.bits(item))
            return result
        if re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", expression):
            raise SystemExit(f"{self.path}: a constant ({expression}) drives a pin; tie cells are expected")
        name = plain(expression)
        match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
        if match and not expression.startswith("\\"):
            base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return [f"{base}[{i}]" for i in range(high, low + step, step)]
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    @staticmethod
    def split_concat(text):
        items, current, index = [], [], 0
        while index < len(text):
            char = text[index]
            if char == "\\":
                end = index
                while end < len(text) and not text[end].isspace():
                    end += 1
                current.append(text[index:end])
                index = end
                continue
            if char == ",":
                items.append("".join(current))
                current = []
            else:
                current.append(char)
            index += 1
        items.append("".join(current))
        return items

    def read_statement(self, statement):
        words = statement.split(None, 1)
        if not words:
            return
        keyword = words[0]
        if keyword in ("input", "output", "inout", "wire"):
            rest = words[1]
            width = None
            match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
            if match:
                width = (int(match.group(1)), int(match.group(2)))
                rest = match.group(3)
            for name in self.split_concat(rest):
                name = plain(name)
                if not name:
                    continue
                if width:
                    self.widths[name] = width
                if keyword in ("input", "output"):
                    for bit in self.bits(name):
                        self.ports[bit] = keyword
            return
        if keyword == "assign":
            raise SystemExit(f"{self.path}: assign statements are not expected")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"{self.path}: cannot read '{statement[:80]}'")
        master, name, connections = match.group(1), plain(match.group(2)), match.group(3)
        pins = {}
        for pin, expression in self.connections(connections):
            nets = self.bits(expression)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for position, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - position}]"] = net
        self.insts[name] = (master, pins)

    @staticmethod
    def connections(text):
        index = 0
        while True:
            start = text.find(".", index)
            if start < 0:
                return
            open_at = text.index("(", start)
            pin = text[start + 1:open_at].strip()
            depth, end = 0, open_at
            while True:
                char = text[end]
                if char == "\\":
                    while not text[end].isspace():
                        end += 1
                    continue
                if char == "(":
                    depth += 1
                elif char == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            yield pin, text[open_at + 1:end]
            index = end + 1


def function(master):
    match = DRIVE.match(master)
    return match.group(1) if match else master


def is_anchor(netlist, inst):
    master = netlist.insts[inst][0]
    return not DRIVE.match(master) or bool(ANCHOR.match(function(master)))


class Cones:
    """Structural digest of the cone behind each net, buffers looked through."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def source(self, net):
        # the net behind any buffers
        seen = 0
        while True:
            driver = self.netlist.drivers.get(net)
            if driver is None or driver[0] == "":
                return net
            inst, pin = driver
            master = self.netlist.insts[inst][0]
            if is_anchor(self.netlist, inst) or not BUFFER.match(function(master)):
                return net
            net = self.netlist.insts[inst][1]["A"]
            seen += 1
            if seen > 1000:
                raise SystemExit(f"buffer loop at {net}")

    def digest(self, net):
        net = self.source(net)
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = None
        driver = self.netlist.drivers.get(net)
        if driver is None:
            text = "open"
        elif driver[0] == "":
            text = f"port {driver[1]}"
        else:
            inst, pin = driver
            master, pins = self.netlist.insts[inst]
            if is_anchor(self.netlist, inst):
                text = f"anchor {inst} {pin}"
            else:
                inputs = []
                for input_pin in sorted(pins):
                    if input_pin == pin or self.netlist.drivers.get(pins[input_pin]) == (inst, input_pin):
                        continue
                    value = self.digest(pins[input_pin])
                    if value is None:
                        raise SystemExit(f"combinational loop through {inst}")
                    inputs.append(f"{input_pin}={value}")
                text = f"gate {function(master)} {pin} " + " ".join(inputs)
        value = hashlib.sha1(text.encode()).hexdigest()[:20]
        self.memo[net] = value
        return value


class Values:
    """Bit-parallel simulation of the cones from random leaf values named by the leaves."""

    def __init__(self, netlist, cones, functions, width):
        self.netlist = netlist
        self.cones = cones
        self.functions = functions
        self.mask = (1 << width) - 1
        self.width = width
        self.memo = {}

    def leaf(self, text):
        seed = hashlib.sha256(text.encode()).digest()
        value = int.from_bytes(seed, "little")
        while value.bit_length() < self.width:
            seed = hashlib.sha256(seed).digest()
            value = (value << 256) | int.from_bytes(seed, "little")
        return value & self.mask

    def value(self, net):
        net = self.cones.source(net)
        if net in self.memo:
            return self.memo[net]
        driver = self.netlist.drivers.get(net)
        if driver is None:
            result = self.leaf("open")
        elif driver[0] == "":
            result = self.leaf(f"port {driver[1]}")
        elif is_anchor(self.netlist, driver[0]):
            result = self.leaf(f"anchor {driver[0]} {driver[1]}")
        else:
            inst, pin = driver
            master, pins = self.netlist.insts[inst]
            node = self.functions.get(function(master), {}).get(pin)
            if node is None:
                raise SystemExit(f"no function for {master} pin {pin}")
            values = {input_pin: self.value(net) for input_pin, net in pins.items()
                      if self.netlist.drivers.get(net) != (inst, input_pin)}
            result = evaluate(node, values, self.mask)
        self.memo[net] = result
        return result


class Proof:
    """Miters of cone pairs for the SMT solver, one query each, on shared leaves."""

    def __init__(self, functions):
        self.functions = functions
        self.lines = ["(set-option :timeout 20000)"]
        self.leaves = {}
        self.defined = {}
        self.queries = []

    def term(self, tag, netlist, cones, net):
        net = cones.source(net)
        key = (tag, net)
        if key in self.defined:
            return self.defined[key]
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "" or is_anchor(netlist, driver[0]):
            leaf = "open" if driver is None else f"{driver[0]} {driver[1]}"
            if leaf not in self.leaves:
                self.leaves[leaf] = f"l{len(self.leaves)}"
                self.lines.append(f"(declare-const {self.leaves[leaf]} Bool)")
            self.defined[key] = self.leaves[leaf]
            return self.defined[key]
        inst, pin = driver
        master, pins = netlist.insts[inst]
        names = {input_pin: self.term(tag, netlist, cones, input_net)
                 for input_pin, input_net in pins.items() if netlist.drivers.get(input_net) != (inst, input_pin)}
        name = f"{tag}{len(self.defined)}"
        self.lines.append(f"(define-fun {name} () Bool {smt(self.functions[function(master)][pin], names)})")
        self.defined[key] = name
        return name

    def ask(self, left, right):
        self.queries.append((left, right))

    def run(self, folder, name="eco_cones"):
        import subprocess
        path = f"{folder}/{name}.smt2"
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")
            for left, right in self.queries:
                handle.write(f"(push)\n(assert (not (= {left} {right})))\n(check-sat)\n(pop)\n")
        if not self.queries:
            return []
        result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True)
        answers = result.stdout.split()
        if len(answers) != len(self.queries):
            raise SystemExit(f"the solver gave {len(answers)} answers to {len(self.queries)} queries: {result.stderr[:200]}")
        return answers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="frozen synthesized netlist")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the frozen layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--folder", required=True, help="folder for the solver's queries")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--edits", required=True, help="edit list for the layout stage")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    frozen = Netlist(arguments.frozen, directions)
    new = Netlist(arguments.new, directions)
    layout = Netlist(arguments.layout, directions)
    frozen_cones = Cones(frozen)
    new_cones = Cones(new)
    functions = read_functions(arguments.liberty)
    frozen_values = Values(frozen, frozen_cones, functions, 4096)
    layout_cones = Cones(layout)
    layout_values = Values(layout, layout_cones, functions, 4096)
    new_values = Values(new, new_cones, functions, 4096)
    proof = Proof(functions)

    def anchors(netlist):
        return {name for name in netlist.insts if is_anchor(netlist, name)}

    frozen_anchors = anchors(frozen)
    new_anchors = anchors(new)
    added_anchors = sorted(new_anchors - frozen_anchors)
    removed_anchors = sorted(frozen_anchors - new_anchors)
    for name in sorted(new_anchors & frozen_anchors):
        if function(new.insts[name][0]) != function(frozen.insts[name][0]):
            raise SystemExit(f"{name} changes from {frozen.insts[name][0]} to {new.insts[name][0]}")
    for name in added_anchors:
        if not ANCHOR.match(function(new.insts[name][0])) or not function(new.insts[name][0]).startswith("DFF"):
            raise SystemExit(f"only new registers can be added, not {new.insts[name][0]} {name}")
    for name in removed_anchors:
        if not function(frozen.insts[name][0]).startswith("DFF"):
            raise SystemExit(f"only registers can be removed, not {frozen.insts[name][0]} {name}")

    # The layout's nets by the cone they carry in the layout itself: its repair may have rebuilt
    # logic under the frozen gates' names, so the frozen netlist does not tell what they carry.
    reusable = {}
    for inst, (master, pins) in layout.insts.items():
        if is_anchor(layout, inst):
            continue
        for pin, net in pins.items():
            if layout.drivers.get(net) == (inst, pin):
                reusable.setdefault(layout_cones.digest(net), (inst, pin))

    # roots: every input pin of a kept or new cell, and every output port
    changed = []
    clock_pins = []
    candidates = []
    kept_roots = []
    unchanged = 0
    for name in sorted(new_anchors):
        master, pins = new.insts[name]
        for pin in sorted(pins):
            net = pins[pin]
            if new.drivers.get(net) == (name, pin):
                continue
            new_digest = new_cones.digest(net)
            is_clock = function(master).startswith("DFF") and pin == "CLK"
            if name in frozen.insts and pin in frozen.insts[name][1]:
                frozen_net = frozen.insts[name][1][pin]
                if frozen_cones.digest(frozen_net) == new_digest:
                    unchanged += 1
                    kept_roots.append((name, pin, net))
                    continue
                if is_clock:
                    raise SystemExit(f"the clock of {name} changes; the stage keeps every clock tree")
                if frozen_values.value(frozen_net) == new_values.value(net):
                    candidates.append((name, pin, net, frozen_net))
                    continue
            if is_clock:
                clock_pins.append((name, pin, net))
            else:
                changed.append((name, pin, net))
        if name in frozen.insts:
            for pin in frozen.insts[name][1]:
                if pin not in pins and frozen.drivers.get(frozen.insts[name][1][pin]) != (name, pin):
                    changed.append((name, pin, None))
    for port, direction in sorted(new.ports.items()):
        if direction != "output":
            continue
        if port not in frozen.ports:
            raise SystemExit(f"new port {port}; the stage keeps the ports")
        if frozen_cones.digest(port) == new_cones.digest(port):
            unchanged += 1
            kept_roots.append(("", port, port))
        elif frozen_values.value(port) == new_values.value(port):
            candidates.append(("", port, port, port))
        else:
            changed.append(("", port, port))
    for port in frozen.ports:
        if port not in new.ports:
            raise SystemExit(f"port {port} is gone; the stage keeps the ports")

    # A frozen cone that still reads a removed register is copied even where it is proved
    # equal, since the register goes.
    removed_set = set(removed_anchors)

    def removed_reader(netlist, cones):
        memo = {}

        def reads(net):
            net = cones.source(net)
            if net in memo:
                return memo[net]
            memo[net] = False
            driver = netlist.drivers.get(net)
            result = False
            if driver is not None and driver[0] != "":
                inst, pin = driver
                if is_anchor(netlist, inst):
                    result = inst in removed_set
                else:
                    result = any(reads(input_net) for input_pin, input_net in netlist.insts[inst][1].items()
                                 if netlist.drivers.get(input_net) != (inst, input_pin))
            memo[net] = result
            return result
        return reads

    reads_removed = removed_reader(frozen, frozen_cones)
    layout_reads_removed = removed_reader(layout, layout_cones)

    def layout_root_net(name, pin):
        if name == "":
            return pin
        return layout.insts[name][1].get(pin) if name in layout.insts else None

    kept = []
    for name, pin, net, frozen_net in candidates:
        root = layout_root_net(name, pin)
        if reads_removed(frozen_net) or (root is not None and layout_reads_removed(root)):
            changed.append((name, pin, net))
        else:
            kept.append((name, pin, net, frozen_net))
    reading_removed = len(candidates) - len(kept)
    candidates = kept
    for name, pin, net in kept_roots:
        root = layout_root_net(name, pin)
        if root is not None and layout_reads_removed(root):
            changed.append((name, pin, net))
            reading_removed += 1

    # cones that differ in structure but agree on every simulated value are proved equal, or copied
    for name, pin, net, frozen_net in candidates:
        proof.ask(proof.term("o", frozen, frozen_cones, frozen_net), proof.term("n", new, new_cones, net))
    answers = proof.run(arguments.folder)
    proved = 0
    for (name, pin, net, frozen_net), answer in zip(candidates, answers):
        if answer == "unsat":
            proved += 1
        else:
            changed.append((name, pin, net))

    # Nets of the changed cones that carry the function of a net of the layout are taken from
    # it: equal simulated values pick a frozen net, and the solver proves the pair equal.
    signatures = {}
    for digest, (inst, pin) in reusable.items():
        net = layout.insts[inst][1][pin]
        if not layout_reads_removed(net):
            signatures.setdefault(layout_values.value(net), []).append((inst, pin, net))
    cone_nets = []
    visited = set()
    stack = [net for inst, pin, net in changed if net is not None]
    while stack:
        net = new_cones.source(stack.pop())
        if net in visited:
            continue
        visited.add(net)
        driver = new.drivers.get(net)
        if driver is None or driver[0] == "" or is_anchor(new, driver[0]):
            continue
        cone_nets.append(net)
        inst, pin = driver
        for input_pin, input_net in new.insts[inst][1].items():
            if new.drivers.get(input_net) != (inst, input_pin):
                stack.append(input_net)
    reuse_proof = Proof(functions)
    reuse_candidates = []
    for net in cone_nets:
        if new_cones.digest(net) in reusable:
            continue
        # a value that few patterns set is shared by many nets, so a few of them are tried
        for match in signatures.get(new_values.value(net), [])[:4]:
            reuse_candidates.append((net, match))
            reuse_proof.ask(reuse_proof.term("o", layout, layout_cones, match[2]), reuse_proof.term("n", new, new_cones, net))
    proven_reuse = {}
    for (net, match), answer in zip(reuse_candidates, reuse_proof.run(arguments.folder, "eco_reuse")):
        if answer == "unsat" and net not in proven_reuse:
            proven_reuse[net] = match[:2]

    # the new cones, as cells to add or nets of the layout to reuse
    sources = {}
    cells = []
    reused = set()

    def layout_source(net):
        net = new_cones.source(net)
        if net in sources:
            return sources[net]
        driver = new.drivers.get(net)
        if driver is None:
            raise SystemExit(f"net {net} of the new netlist has no driver")
        inst, pin = driver
        if inst == "":
            sources[net] = f"port {{{pin}}}"
            return sources[net]
        if is_anchor(new, inst):
            sources[net] = f"pin {{{inst}}} {pin}"
            return sources[net]
        digest = new_cones.digest(net)
        if digest in reusable or net in proven_reuse:
            frozen_inst, frozen_pin = reusable[digest] if digest in reusable else proven_reuse[net]
            reused.add(frozen_inst)
            sources[net] = f"pin {{{frozen_inst}}} {frozen_pin}"
            return sources[net]
        master, pins = new.insts[inst]
        name = arguments.prefix + inst.strip("_")
        sources[net] = f"pin {{{name}}} {pin}"
        connections = []
        for input_pin in sorted(pins):
            if new.drivers.get(pins[input_pin]) == (inst, input_pin):
                continue
            connections.append((input_pin, layout_source(pins[input_pin])))
        cells.append((name, master, pin, connections))
        return sources[net]

    root_sources = []
    for inst, pin, net in changed:
        root_sources.append((inst, pin, None if net is None else layout_source(net)))
    # A new register's clock comes from the cell that drives it in the new netlist, which the
    # layout holds under the same name at the root of its tree (a gate, a mux or a port).
    def clock_source(net):
        net = new_cones.source(net)
        driver = new.drivers.get(net)
        if driver is None:
            raise SystemExit(f"clock net {net} has no driver")
        inst, pin = driver
        if inst == "":
            return f"port {{{pin}}}"
        if inst in layout.insts and function(layout.insts[inst][0]) == function(new.insts[inst][0]):
            return f"pin {{{inst}}} {pin}"
        raise SystemExit(f"the clock cell {inst} of the new netlist is not in the layout; the stage keeps every clock tree")

    clock_sources = [(inst, pin, clock_source(net)) for inst, pin, net in clock_pins]

    # Frozen gates that the edits leave without loads, counted on the layout's netlist as the
    # stage sweeps them: new loads on reused nets first, then the old roots and removed registers.
    loads = defaultdict(int)
    for inst, (master, pins) in layout.insts.items():
        for pin, net in pins.items():
            if layout.drivers.get(net) != (inst, pin):
                loads[net] += 1
    for port in layout.ports:
        loads[port] += 1

    def reused_net(source):
        match = re.fullmatch(r"pin \{(.*)\} (\S+)", source)
        if match and match.group(1) in layout.insts:
            return layout.insts[match.group(1)][1].get(match.group(2))
        return None

    touched = set()
    for name, master, output, connections in cells:
        for pin, source in connections:
            net = reused_net(source)
            if net is not None:
                loads[net] += 1
                touched.add(net)
    released = []
    for inst, pin, source in root_sources:
        net = reused_net(source) if source else None
        if net is not None:
            loads[net] += 1
            touched.add(net)
        if inst == "":
            net = pin
            while layout.drivers.get(net, ("", ""))[0] and BUFFER.match(function(layout.insts[layout.drivers[net][0]][0])):
                net = layout.insts[layout.drivers[net][0]][1]["A"]
            released.append(net)
        elif inst in layout.insts:
            released.append(layout.insts[inst][1].get(pin))
    for name in removed_anchors:
        pins = layout.insts[name][1]
        released.append(pins.get("D"))
        if "SI" in pins:
            touched.add(pins["SI"])
    swept = set()
    while released:
        net = released.pop()
        if net is None:
            continue
        touched.add(net)
        loads[net] -= 1
        driver = layout.drivers.get(net)
        if loads[net] > 0 or driver is None or driver[0] == "" or net.startswith("clknet"):
            continue
        inst = driver[0]
        if inst in swept or is_anchor(layout, inst):
            continue
        master, pins = layout.insts[inst]
        outputs = [net for pin, net in pins.items() if layout.drivers.get(net) == (inst, pin)]
        if any(loads[output] > 0 for output in outputs):
            continue
        swept.add(inst)
        touched.difference_update(outputs)
        released.extend(net for pin, net in pins.items() if layout.drivers.get(net) != (inst, pin))

    with open(arguments.edits, "w") as handle:
        for name in added_anchors:
            handle.write(f"register {{{name}}} {new.insts[name][0]}\n")
        for name, master, output, connections in cells:
            handle.write(f"cell {{{name}}} {master} {output}\n")
        for name, master, output, connections in cells:
            for pin, source in connections:
                handle.write(f"connect {{{name}}} {pin} {source}\n")
        for inst, pin, source in root_sources:
            if inst == "":
                handle.write(f"output {{{pin}}} {source}\n")
            elif source is None:
                handle.write(f"open {{{inst}}} {pin}\n")
            else:
                handle.write(f"connect {{{inst}}} {pin} {source}\n")
        for inst, pin, source in clock_sources:
            handle.write(f"clock {{{inst}}} {pin} {source}\n")
        for name in removed_anchors:
            handle.write(f"remove {{{name}}}\n")

    by_function = defaultdict(int)
    for name, master, output, connections in cells:
        by_function[function(master)] += 1
    with open(arguments.report, "w") as handle:
        handle.write(f"frozen netlist   {arguments.frozen}: {len(frozen.insts)} cells, {len(frozen_anchors)} registers, macros and gates\n")
        handle.write(f"new netlist      {arguments.new}: {len(new.insts)} cells, {len(new_anchors)} registers, macros and gates\n")
        handle.write(f"cone roots       {unchanged} alike, {proved} of {len(candidates)} others proved equal, {reading_removed} read removed registers, {len(changed)} changed, {len(clock_pins)} new clock pins\n")
        handle.write(f"registers        {len(added_anchors)} added, {len(removed_anchors)} removed\n")
        handle.write(f"gates to add     {len(cells)} ({', '.join(f'{k} {v}' for k, v in sorted(by_function.items()))})\n")
        handle.write(f"frozen gates     {len(reused)} reused as sources of new cones, {len(proven_reuse)} nets proved equal to frozen ones in {len(reuse_candidates)} pairs of equal simulated values\n")
        handle.write(f"gates to remove  {len(swept)} frozen gates of the layout left without loads\n")
        removed_outputs = {net for name in removed_anchors for pin, net in layout.insts[name][1].items()
                           if layout.drivers.get(net) == (name, pin)}
        kept_touched = touched - set(layout.ports) - removed_outputs
        handle.write(f"nets with pins   {len(cells) + len(added_anchors)} new, {len(kept_touched)} of the layout that gain or lose a pin, clock leaves aside\n")
        for inst, pin, net in changed:
            handle.write(f"changed root     {inst or 'port'} {pin}\n")
        for name in added_anchors:
            handle.write(f"added register   {name}\n")
        for name in removed_anchors:
            handle.write(f"removed register {name}\n")
    print(open(arguments.report).read().split("changed root")[0].rstrip())


if __name__ == "__main__":
    main()
