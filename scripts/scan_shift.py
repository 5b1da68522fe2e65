#!/usr/bin/env python3

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

MODULE_RE = re.compile(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\))?\s*\((.*?)\)\s*;", re.S | re.M)
PORT_DECL_RE = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.M)
ANSI_PORT_RE = re.compile(r"(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)")
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE_RE = re.compile(r"^\s*(" + NAME + r")\s+(" + NAME + r")\s*\((.*?)\)\s*;", re.S | re.M)
PIN_RE = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "logic", "always", "initial"}


def cell_outputs(model_files):
    """Output pins of every cell model, from its port declarations."""
    outputs = {}
    for path in model_files:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            pins = set()
            for declaration in re.finditer(r"\boutput\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body):
                pins.add(declaration.group(1))
            outputs[name] = pins
    return outputs


def module_body(text, top):
    match = re.search(r"^\s*module\s+" + re.escape(top) + r"\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        sys.exit(f"FAIL module {top} not found in the netlist")
    return match.group(1)


def parse_ports(body):
    ports = {}
    for match in PORT_DECL_RE.finditer(body):
        direction, msb, lsb, names = match.group(1), match.group(3), match.group(4), match.group(5)
        width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 0
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def parse_instances(body):
    instances = []
    for match in INSTANCE_RE.finditer(body):
        cell, name, connections = match.group(1), match.group(2), match.group(3)
        if cell in KEYWORDS:
            continue
        pins = {pin: net.strip() for pin, net in PIN_RE.findall(connections)}
        instances.append((cell, name, pins))
    return instances


def normal(net):
    return net.strip()


class Netlist:
    def __init__(self, path, top, outputs):
        text = Path(path).read_text()
        body = module_body(text, top)
        self.ports = parse_ports(body)
        self.instances = parse_instances(body)
        self.driver = {}
        self.unknown_cells = set()
        for index, (cell, name, pins) in enumerate(self.instances):
            if cell not in outputs:
                self.unknown_cells.add(cell)
                continue
            for pin, net in pins.items():
                if pin in outputs[cell] and net:
                    self.driver[normal(net)] = (index, pin)


def cell_kind(cell):
    base = cell.split("_ASAP7")[0]
    if base.startswith("SDFH") or base.startswith("SDFL"):
        return "scan_flop"
    if base.startswith("DLL") or base.startswith("DHL"):
        return "latch"
    if base.startswith("INV") or base.startswith("CKINV"):
        return "inverter"
    if base.startswith("BUF") or base.startswith("HB"):
        return "buffer"
    return "other"


def trace_chain(netlist, index):
    """Walk from scan_out[index] back to scan_in[index]; return flops, inversions, latches, end."""
    net = f"scan_out[{index}]"
    flops = []
    inversions = 0
    latches = 0
    seen = set()
    while True:
        if net == f"scan_in[{index}]":
            return flops, inversions, latches, None
        if net.startswith("scan_in["):
            return flops, inversions, latches, f"ends at {net}"
        if net not in netlist.driver:
            return flops, inversions, latches, f"ends at undriven net {net}"
        if net in seen:
            return flops, inversions, latches, f"loops at {net}"
        seen.add(net)
        instance, pin = netlist.driver[net]
        cell, name, pins = netlist.instances[instance]
        kind = cell_kind(cell)
        if kind == "scan_flop":
            flops.append(name)
            if pin == "QN":
                inversions += 1
            net = normal(pins.get("SI", ""))
        elif kind == "latch":
            latches += 1
            net = normal(pins.get("D", ""))
        elif kind == "inverter":
            inversions += 1
            net = normal(pins.get("A", ""))
        elif kind == "buffer":
            net = normal(pins.get("A", ""))
        else:
            return flops, inversions, latches, f"passes {cell} {name}"


def scan_enable_faults(netlist, flops):
    """Flops whose SE is not scan_en through buffers and pairs of inverters."""
    faults = []
    by_name = {name: pins for cell, name, pins in netlist.instances}
    for flop in flops:
        net = normal(by_name[flop].get("SE", ""))
        inversions = 0
        steps = 0
        while net != "scan_en" and steps < 64 and net in netlist.driver:
            cell, name, pins = netlist.instances[netlist.driver[net][0]]
            kind = cell_kind(cell)
            if kind not in ("buffer", "inverter"):
                break
            inversions += kind == "inverter"
            net = normal(pins.get("A", ""))
            steps += 1
        if net != "scan_en" or inversions % 2:
            faults.append(flop)
    return faults


def bench_text(top, ports, chains, lengths):
    longest = max(lengths)
    flush = longest + 32
    pattern = longest + 400
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width else ""
        if direction == "input":
            if name == "scan_in":
                lines.append(f"  reg {vector}{name};")
            elif name in ("scan_en", "scan_mode"):
                lines.append(f"  reg {vector}{name} = 1'b1;")
            elif name == "scan_clk":
                lines.append(f"  reg {name} = 1'b0;")
            elif re.search(r"rst_n", name):
                lines.append(f"  reg {vector}{name} = '1;")
            else:
                lines.append(f"  reg {vector}{name} = '0;")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    count = len(chains)
    select = "'{" + ", ".join(str(c) for c in chains) + "}"
    lines += f"""
  localparam int CHAINS = {count};
  localparam int FLUSH = {flush};
  localparam int PATTERN = {pattern};
  int chain_index [CHAINS] = {select};
  bit in_bit [CHAINS][PATTERN];
  logic out_bit [CHAINS][PATTERN];
  logic flush_value [CHAINS];
  int length [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  logic [31:0] lfsr [CHAINS];

  task automatic cycle();
    #5 scan_clk = 1'b1;
    #5 scan_clk = 1'b0;
  endtask

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = -1;
      mismatches[c] = 0;
      unknowns[c] = 0;
      lfsr[c] = 32'h1 + c * 32'h9E37;
    end
    scan_in = '0;
    #1;

    // flush: zeros through every chain, then every output must be known
    repeat (FLUSH) cycle();
    for (int c = 0; c < CHAINS; c++) begin
      flush_value[c] = scan_out[chain_index[c]];
    end

    // marker: one set bit, seen at the output after exactly the chain's length
    for (int c = 0; c < CHAINS; c++) scan_in[chain_index[c]] = 1'b1;
    #5 scan_clk = 1'b1;
    #2;
    for (int c = 0; c < CHAINS; c++) scan_in[chain_index[c]] = 1'b0;
    #3 scan_clk = 1'b0;
    for (int j = 1; j <= FLUSH; j++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (length[c] < 0 && scan_out[chain_index[c]] !== flush_value[c]) begin
          length[c] = j;
        end
      end
      cycle();
    end
    #1;

    // pattern: a pseudo-random stream, compared bit for bit at the chain's length
    for (int j = 0; j < PATTERN; j++) begin
      for (int c = 0; c < CHAINS; c++) begin
        in_bit[c][j] = lfsr[c][0];
        lfsr[c] = {{lfsr[c][0] ^ lfsr[c][10] ^ lfsr[c][30] ^ lfsr[c][31], lfsr[c][31:1]}};
        scan_in[chain_index[c]] = in_bit[c][j];
      end
      #5 scan_clk = 1'b1;
      #2;
      for (int c = 0; c < CHAINS; c++) begin
        out_bit[c][j] = scan_out[chain_index[c]];
      end
      #3 scan_clk = 1'b0;
    end
    for (int c = 0; c < CHAINS; c++) begin
      int compared;
      compared = 0;
      if (length[c] > 0) begin
        for (int j = length[c] - 1; j < PATTERN; j++) begin
          compared++;
          if ($isunknown(out_bit[c][j])) begin
            unknowns[c]++;
          end else if (out_bit[c][j] !== (in_bit[c][j - length[c] + 1] ^ flush_value[c])) begin
            mismatches[c]++;
          end
        end
      end
      $display("CHAIN %0d length %0d flush %b compared %0d mismatches %0d unknown %0d",
               chain_index[c], length[c], flush_value[c], compared, mismatches[c], unknowns[c]);
    end
    $finish;
  end
endmodule
""".splitlines()
    return "\n".join(lines) + "\n"


def stub_text(path, names):
    """Empty models of the named modules of a netlist, with outputs at 0."""
    text = Path(path).read_text()
    stubs = []
    for name in names:
        body = module_body(text, name)
        ports = parse_ports(body)
        lines = [f"module {name} ("]
        declarations = []
        for port, (direction, width) in ports.items():
            vector = f"[{width - 1}:0] " if width else ""
            declarations.append(f"  {direction} wire {vector}{port}")
        lines.append(",\n".join(declarations))
        lines.append(");")
        for port, (direction, width) in ports.items():
            if direction == "output":
                lines.append(f"  assign {port} = '0;")
        lines.append("endmodule")
        stubs.append("\n".join(lines))
    return "\n".join(stubs) + "\n"


def break_chain(netlist_path, top, outputs, case, work):
    """Copy of the netlist with one chain cut as the case file says."""
    request = json.loads(Path(case).read_text())
    netlist = Netlist(netlist_path, top, outputs)
    flops, _, _, _ = trace_chain(netlist, request["chain"])
    flops.reverse()
    victim = flops[request["position"]]
    text = Path(netlist_path).read_text()
    start = text.index(" " + victim + " ")
    end = text.index(";", start)
    instance = text[start:end]
    edited = re.sub(r"\.SI\([^()]*\)", f".SI({request['tie']})", instance)
    print(f"case {case}: SI of {victim.strip()} (flop {request['position']} of chain {request['chain']}) tied to {request['tie']}")
    copy = Path(work) / "broken.v"
    copy.write_text(text[:start] + edited + text[end:])
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="first:last scan_in index")
    parser.add_argument("--cells", nargs="+", required=True, help="cell models")
    parser.add_argument("--models", nargs="*", default=[], help="other simulation models")
    parser.add_argument("--stub", nargs=2, action="append", default=[], metavar=("NETLIST", "MODULE"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--break-case", help="cut one chain as this case file says, on a copy")
    arguments = parser.parse_args()

    simulator = shlex.split(os.environ.get("SIM", ""))
    if not simulator:
        sys.exit("FAIL SIM is not set")
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    outputs = cell_outputs(arguments.cells + arguments.models)
    netlist_path = arguments.netlist
    if arguments.break_case:
        netlist_path = break_chain(netlist_path, arguments.top, outputs, arguments.break_case, work)
    netlist = Netlist(netlist_path, arguments.top, outputs)
    stubbed = {module for _, module in arguments.stub}
    physical = {cell for cell, _, pins in netlist.instances if cell in netlist.unknown_cells and not pins}
    physical -= {cell for cell, _, pins in netlist.instances if pins}
    missing = netlist.unknown_cells - stubbed - physical
    if missing:
        sys.exit(f"FAIL cells without a model: {' '.join(sorted(missing))}")
    first, last = (int(x) for x in arguments.chains.split(":"))
    chains = list(range(first, last + 1))

    # chains from the netlist
    failures = []
    traced = {}
    on_chains = set()
    for chain in chains:
        flops, inversions, latches, fault = trace_chain(netlist, chain)
        traced[chain] = (len(flops), inversions % 2)
        on_chains.update(flops)
        note = f", {fault}" if fault else ""
        print(f"netlist chain {chain}: {len(flops)} flops, {inversions} inversions, {latches} lockup latches{note}")
        if fault:
            failures.append(f"chain {chain} {fault}")
        if not flops:
            failures.append(f"chain {chain} holds no flop")
        disabled = scan_enable_faults(netlist, flops)
        if disabled:
            failures.append(f"chain {chain}: {len(disabled)} flops whose SE is not scan_en, such as {disabled[0]}")
    scan_flops = {name for cell, name, _ in netlist.instances if cell_kind(cell) == "scan_flop"}
    stray = scan_flops - on_chains
    print(f"scan flops {len(scan_flops)}, on these chains {len(on_chains & scan_flops)}")
    if stray:
        failures.append(f"{len(stray)} scan flops on no chain, such as {sorted(stray)[0]}")

    # shift simulation
    bench = work / "scan_shift_tb.sv"
    bench.write_text(bench_text(arguments.top, netlist.ports, chains, [max(traced[c][0], 1) for c in chains]))
    files = [str(Path(path).resolve()) for path in arguments.cells + arguments.models]
    for index, (path, module) in enumerate(arguments.stub):
        stub = work / f"stub_{index}_{module}.v"
        stub.write_text(stub_text(path, [module]))
        files.append(str(stub))
    if physical:
        empty = work / "physical_cells.v"
        empty.write_text("".join(f"module {cell};\nendmodule\n" for cell in sorted(physical)))
        files.append(str(empty))
    files += [str(Path(netlist_path).resolve()), str(bench)]
    command = simulator + ["-nospecify", "--top", "scan_shift_tb"] + files
    log = work / "simulation.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work)
    simulated = {}
    for line in log.read_text().splitlines():
        match = re.match(r"CHAIN (\d+) length (-?\d+) flush (\S) compared (\d+) mismatches (\d+) unknown (\d+)", line)
        if match:
            simulated[int(match.group(1))] = match.groups()[1:]
    if result.returncode != 0 or len(simulated) != len(chains):
        print(log.read_text()[-3000:])
        failures.append(f"simulation ended with exit {result.returncode} and {len(simulated)} of {len(chains)} chains reported")

    print()
    print(f"{'chain':>5}  {'flops':>6}  {'shifted':>7}  {'polarity':>8}  {'compared':>8}  {'mismatches':>10}  {'unknown':>7}")
    for chain in chains:
        flops, parity = traced[chain]
        if chain not in simulated:
            continue
        length, flush, compared, mismatches, unknown = simulated[chain]
        length, compared, mismatches, unknown = int(length), int(compared), int(mismatches), int(unknown)
        polarity = {"0": "direct", "1": "inverted"}.get(flush, "unknown")
        print(f"{chain:>5}  {flops:>6}  {length:>7}  {polarity:>8}  {compared:>8}  {mismatches:>10}  {unknown:>7}")
        if flush not in "01":
            failures.append(f"chain {chain} output unknown after flushing {flops + 32} cycles")
        elif int(flush) != parity:
            failures.append(f"chain {chain} shifts {polarity}, the netlist gives {parity} inversions modulo 2")
        if length != flops:
            failures.append(f"chain {chain} shifts through {length} stages, the netlist holds {flops} flops")
        if mismatches or unknown or compared == 0:
            failures.append(f"chain {chain}: {mismatches} wrong and {unknown} unknown bits of {compared}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"SCAN PASS {len(chains)} chains of {arguments.top}")


if __name__ == "__main__":
    main()
