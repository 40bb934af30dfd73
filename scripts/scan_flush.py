#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys
from collections import defaultdict

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
OUT = "build/checks/scan_flush"
PATTERN = "1110" + "0011" * 16


def fail(text):
    print(f"FAIL {text}")
    print("FAIL scan_flush")
    sys.exit(1)


def level_netlist(level):
    final = f"build/{level}/final.v"
    if os.path.exists(final):
        return final
    odb = f"build/{level}/place.odb"
    if not os.path.exists(odb):
        fail(f"{level}: neither {final} nor {odb} exists")
    netlist = f"build/checks/netlists/{level}_place.v"
    if not os.path.exists(netlist) or os.path.getmtime(netlist) < os.path.getmtime(odb):
        os.makedirs(os.path.dirname(netlist), exist_ok=True)
        script = f"{netlist}.tcl"
        with open(script, "w") as tcl:
            tcl.write(f"read_db {odb}\nwrite_verilog {netlist}\n")
        result = subprocess.run(["openroad", "-no_splash", "-threads", "1", "-exit", script],
                                capture_output=True, text=True, timeout=600)
        if result.returncode != 0 or not os.path.exists(netlist):
            fail(f"{level}: write_verilog from {odb} stopped\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return netlist


# module name -> ports {name: (direction, width)}, instances [(cell, name, {pin: [net bits]})], assigns
def parse(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\S+)\s*\(.*?\);(.*?)\bendmodule", text, re.S):
        ports = {}
        instances = []
        assigns = []
        for statement in split_statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                match = re.match(r"(input|output|inout)\s*(?:wire\s*)?(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                width = int(match.group(3)) + 1 if match.group(2) else 0
                for port in match.group(5).split(","):
                    ports[port.strip()] = (match.group(1), width)
            elif words[0] == "assign":
                left, right = words[1].split("=", 1)
                assigns.append((bits(left)[0], bits(right)[0]))
            elif words[0] not in ("wire", "reg", "supply0", "supply1"):
                match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if match:
                    pins = {}
                    for pin, net in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", match.group(3)):
                        pins[pin] = bits(net)
                    instances.append((match.group(1), match.group(2), pins))
        modules[name] = (ports, instances, assigns)
    return modules


def split_statements(body):
    statements = []
    current = []
    for token in re.findall(r"\\\S+\s|[^;\\]+|\\|;", body):
        if token == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(token)
    return statements


# a connection as a list of net names, most significant bit first
def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit for part in split_top(expression[1:-1]) for bit in bits(part)]
    if expression.startswith("\\"):
        return [expression.rstrip()]
    return [expression.replace(" ", "")]


def split_top(text):
    return re.findall(r"\\\S+\s|[^,\s][^,]*", text)


# net -> loads as (instance index, pin, bit); and port bit names of a module
def loads_of(instances, assigns):
    loads = defaultdict(list)
    for index, (_, _, pins) in enumerate(instances):
        for pin, nets in pins.items():
            for position, net in enumerate(nets):
                loads[net].append((index, pin, len(nets) - 1 - position))
    for left, right in assigns:
        loads[right].append((None, left, 0))
    return loads


def port_bit(name, bit, width):
    return f"{name}[{bit}]" if width else name


class Level:
    def __init__(self, modules, name):
        self.ports, self.instances, self.assigns = modules[name]
        self.loads = loads_of(self.instances, self.assigns)
        self.outputs = {}
        for port, (direction, width) in self.ports.items():
            if direction == "output":
                for bit in range(max(width, 1)):
                    self.outputs[port_bit(port, bit, width)] = (port, bit)


# every scan element reached from a net through buffers, inverters and assigns: (kind, where, parity, net)
def next_elements(level, net, sub_modules):
    found = []
    seen = set()
    stack = [(net, 0)]
    while stack:
        current, parity = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in level.outputs and level.outputs[current][0] == "scan_out":
            found.append(("port", level.outputs[current], parity, current))
        for index, pin, bit in level.loads.get(current, []):
            if index is None:
                stack.append((pin, parity))
                continue
            cell, name, pins = level.instances[index]
            if cell.startswith("SDFH") and pin == "SI":
                found.append(("flop", name, parity ^ 1, pins["QN"][0]))
            elif cell.startswith(("BUF", "HB")) and pin == "A":
                stack.append((pins["Y"][0], parity))
            elif cell.startswith("INV") and pin == "A":
                stack.append((pins["Y"][0], parity ^ 1))
            elif cell in sub_modules and pin == "scan_in":
                found.append(("block", (index, bit), parity, None))
    return found


def trace(level, net, sub_modules, where):
    length = 0
    parity = 0
    while True:
        found = next_elements(level, net, sub_modules)
        if len(found) != 1:
            reached = ", ".join(f"{kind} {place}" for kind, place, _, _ in found) or "nothing"
            fail(f"{where}: after {length} flops the chain reaches {reached}")
        kind, place, step, net = found[0]
        parity ^= step
        if kind == "port":
            return length, parity, place
        if kind == "flop":
            length += 1
            continue
        index, bit = place
        cell, name, pins = level.instances[index]
        inner, inner_parity, (port, out_bit) = sub_modules[cell][bit]
        if port != "scan_out":
            fail(f"{where}: the chain in {name} leaves at {port}[{out_bit}]")
        length += inner
        parity ^= inner_parity
        width = len(pins["scan_out"])
        net = pins["scan_out"][width - 1 - out_bit]


def chains(modules, name, sub_modules):
    level = Level(modules, name)
    if "scan_in" not in level.ports:
        fail(f"{name} has no scan_in port")
    width = max(level.ports["scan_in"][1], 1)
    return {bit: trace(level, port_bit("scan_in", bit, level.ports["scan_in"][1]), sub_modules, f"{name} scan_in[{bit}]")
            for bit in range(width)}


def harness(ports, cycles):
    lines = ["module scan_flush_tb;", "  timeunit 1ns;", "  timeprecision 1ps;"]
    for port, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width else ""
        if direction == "input":
            lines.append(f"  logic {vector}{port} = '0;")
        else:
            lines.append(f"  wire {vector}{port};")
    lines += [
        f"  logic [{ports['scan_in'][1] - 1}:0] stream [{cycles}];",
        "  nikau_rmc dut (.*);",
        "  always #5 clk = ~clk;",
        "  initial begin",
        f"    $readmemb(\"{OUT}/stream.txt\", stream);",
        "    scan_mode = 1'b1;",
        "    scan_en = 1'b1;",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      scan_in = stream[cycle];",
        "      #9;",
        "      $display(\"OUT %b\", scan_out);",
        "      @(posedge clk);",
        "      #0.5;",
        "    end",
        "    $display(\"SHIFT DONE\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top", nargs="?")
    parser.add_argument("slice", nargs="?")
    parser.add_argument("--minutes", type=int, default=60)
    args = parser.parse_args()
    os.makedirs(OUT, exist_ok=True)
    top = args.top or level_netlist("nikau_rmc")
    modules = parse(top)
    if "nikau_rmc" not in modules:
        fail(f"{top} holds no module nikau_rmc")
    sub_modules = {}
    files = [top]
    if any(cell == "rmc_slice" for cell, _, _ in modules["nikau_rmc"][1]):
        slice_netlist = args.slice or level_netlist("rmc_slice")
        slice_modules = parse(slice_netlist)
        if "rmc_slice" not in slice_modules:
            fail(f"{slice_netlist} holds no module rmc_slice")
        sub_modules["rmc_slice"] = chains(slice_modules, "rmc_slice", {})
        files.append(slice_netlist)
        print(f"netlists: {top}, {slice_netlist}")
    else:
        print(f"netlist: {top}")
    top_chains = chains(modules, "nikau_rmc", sub_modules)

    # shift a marked pattern, which differs in each chain, through all chains at once
    width = len(top_chains)
    longest = max(length for length, _, _ in top_chains.values())
    cycles = longest + len(PATTERN) + 8 + 4
    streams = {bit: PATTERN + format(bit, "08b") for bit in top_chains}
    with open(f"{OUT}/stream.txt", "w") as stream:
        for cycle in range(cycles):
            stream.write("".join(streams[bit][cycle] if cycle < len(streams[bit]) else "0"
                                 for bit in reversed(range(width))) + "\n")
    with open(f"{OUT}/scan_flush_tb.sv", "w") as tb:
        tb.write(harness(modules["nikau_rmc"][0], cycles))

    # the kit models RVT only, so the other thresholds take its cells
    renamed = []
    for level, path in zip(("nikau_rmc", "rmc_slice"), files):
        copy = f"{OUT}/{level}_{os.path.basename(path)}"
        with open(path) as source, open(copy, "w") as target:
            target.write(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", source.read()))
        renamed.append(copy)
    kit = sorted(glob.glob(f"{KIT}/asap7sc7p5t_*_RVT_*.v")) + [f"{KIT}/empty.v"]
    command = ["iverilog", "-g2012", "-s", "scan_flush_tb", "-o", f"{OUT}/flush.vvp", "tb/nikau_tb_fault.sv",
               *renamed, *sorted(glob.glob("macros/*.sv")), *kit, f"{OUT}/scan_flush_tb.sv"]
    try:
        built = subprocess.run(command, capture_output=True, text=True, timeout=args.minutes * 60)
        if built.returncode != 0:
            errors = [line for line in built.stderr.splitlines() if "sorry: ifnone" not in line]
            fail("iverilog stopped\n" + "\n".join(errors[-20:]))
        run = subprocess.run(["vvp", "-n", f"{OUT}/flush.vvp"], capture_output=True, text=True,
                             timeout=args.minutes * 60)
    except subprocess.TimeoutExpired:
        fail(f"simulation timed out after {args.minutes} minutes")
    with open(f"{OUT}/flush.log", "w") as log:
        log.write(run.stdout + run.stderr)
    samples = [line.split()[1] for line in run.stdout.splitlines() if line.startswith("OUT ")]
    if run.returncode != 0 or "SHIFT DONE" not in run.stdout or len(samples) != cycles:
        fail(f"simulation stopped after {len(samples)} of {cycles} cycles (log {OUT}/flush.log)")

    # after n edges a chain of length n with parity p shows the first bit shifted in, inverted when p is 1
    failed = 0
    for bit, (length, parity, (port, out_bit)) in sorted(top_chains.items()):
        seen = "".join(sample[width - 1 - out_bit] for sample in samples)
        expected = "".join(str(int(value) ^ parity) for value in streams[bit])
        measured = seen.find(expected)
        verdict = "PASS" if port == "scan_out" and out_bit == bit and measured == length else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} chain scan_in[{bit}] -> {port}[{out_bit}]: {length} flops in the netlist, "
              f"parity {parity}, pattern seen after {measured if measured >= 0 else 'never'}")
    lengths = [length for length, _, _ in top_chains.values()]
    print(f"chains {len(lengths)}, shortest {min(lengths)}, longest {longest}")
    print("FAIL scan_flush" if failed else "PASS scan_flush")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
