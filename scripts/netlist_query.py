#!/usr/bin/env python3
import argparse
import re
import sys

# NETLIST READING
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*$")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)
KEYWORDS = {"module", "endmodule", "wire", "input", "output", "inout", "assign", "reg", "supply0", "supply1"}


def net_name(text):
    return text.strip().lstrip("\\").replace(" ", "")


class Netlist:
    def __init__(self, path, top):
        self.ports = {}          # port -> (direction, {bit indices} or None)
        self.bit_ports = False   # buses written as separate bit ports
        self.cells = {}          # instance -> cell
        self.pins = {}           # instance -> {pin: net}
        self.loads = {}          # net -> [(instance, pin)]
        self.aliases = {}        # net -> [nets that assign statements tie to it]
        body = self.read_module(path, top)
        for statement in body.split(";"):
            self.add(statement)

    @staticmethod
    def read_module(path, top):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
        if not start:
            sys.exit(f"netlist_query: module {top} not found in {path}")
        end = text.find("endmodule", start.end())
        header_end = text.find(";", start.end())
        return text[header_end + 1:end]

    def add(self, statement):
        match = PORT.match(statement)
        if match:
            direction, msb, lsb, name = match.groups()
            name = net_name(name)
            bit = re.fullmatch(r"(.+)\[(\d+)\]", name)
            if msb is not None:
                self.ports[name] = (direction, set(range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)))
            elif bit:
                self.bit_ports = True
                self.ports.setdefault(bit.group(1), (direction, set()))[1].add(int(bit.group(2)))
            else:
                self.ports[name] = (direction, None)
            return
        match = ASSIGN.match(statement)
        if match:
            left = net_name(match.group(1))
            right = net_name(match.group(2))
            self.aliases.setdefault(right, []).append(left)
            self.aliases.setdefault(left, []).append(right)
            return
        match = INSTANCE.match(statement)
        if not match or match.group(1) in KEYWORDS:
            return
        cell, instance, connections = match.groups()
        instance = net_name(instance)
        self.cells[instance] = cell
        pins = {}
        for pin, net in PIN.findall(connections):
            if net and not net.startswith("{"):
                pins[pin] = net_name(net)
                self.loads.setdefault(net_name(net), []).append((instance, pin))
        self.pins[instance] = pins

    def connected(self, net):
        # The net with every net tied to it through assign statements
        seen = {net}
        work = [net]
        while work:
            for other in self.aliases.get(work.pop(), []):
                if other not in seen:
                    seen.add(other)
                    work.append(other)
        return seen


def reference(name):
    # Hierarchical reference under the bench's dut instance
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


# PROBES
def probes(netlist, arguments):
    gate = [name for name in netlist.cells if re.fullmatch(arguments.gate, name)]
    if len(gate) != 1:
        sys.exit(f"netlist_query: {len(gate)} instances match {arguments.gate}")
    root = netlist.pins[gate[0]].get(arguments.gate_pin)
    if root is None:
        sys.exit(f"netlist_query: {gate[0]} has no pin {arguments.gate_pin}")
    registers = sorted(name for name in netlist.cells
                       if re.match(arguments.register, name) and "CLK" in netlist.pins[name]
                       and not netlist.cells[name].startswith("ICG"))
    if not registers:
        sys.exit(f"netlist_query: no register matches {arguments.register}")
    missing = [pin for pin in ("A1", "A2", "B1", "B2", "C1", "C2") if pin not in netlist.pins[gate[0]]]
    if missing:
        sys.exit(f"netlist_query: {gate[0]} ({netlist.cells[gate[0]]}) has no pin {' '.join(missing)}, not an AO222")
    for pin in ("A1", "A2", "B1", "B2", "C1", "C2"):
        print(f"`define CLOCK_GATE_{pin} dut.u_netlist.{reference(gate[0])}.{pin}")
    print(f"`define CLOCK_ROOT dut.u_netlist.{reference(root)}")
    print(f"`define CLOCK_LEAF dut.u_netlist.{reference(registers[0])}.CLK")
    print(f"// output gate {gate[0]} ({netlist.cells[gate[0]]}), register {registers[0]} ({netlist.cells[registers[0]]})")


# WRAPPER
# Yosys writes every bus port as separate bits. The wrapper gives the bench the bus ports of the
# RTL and holds the netlist, renamed, as u_netlist.
def wrapper(netlist, arguments):
    lines = [f"module {arguments.top} ("]
    lines.append(",\n".join(f"    {name}" for name in netlist.ports))
    lines.append(");")
    for name, (direction, bits) in netlist.ports.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"    {direction} wire {width}{name};")
    lines.append(f"    {arguments.top}_netlist u_netlist (")
    connections = []
    for name, (direction, bits) in netlist.ports.items():
        if bits and netlist.bit_ports:
            connections += [f"        .{reference(f'{name}[{bit}]')}({name}[{bit}])" for bit in sorted(bits)]
        else:
            connections.append(f"        .{name}({name})")
    lines.append(",\n".join(connections))
    lines.append("    );")
    lines.append("endmodule")
    print("\n".join(lines))


# SCAN CHAINS
def next_stage(netlist, net, end):
    # Breadth-first through buffers, inverters, lock-up latches and the scan_mode gate to the
    # nearest scan input or to scan_out, because a chain's net often also feeds functional
    # inverters. Hold repair can put a few dozen buffers on one scan path.
    frontier = [(net, 0)]
    seen = {net}
    for depth in range(64):
        found = []
        following = []
        for current, inversions in frontier:
            group = netlist.connected(current)
            if end in group:
                found.append(("end", None, inversions))
                continue
            loads = [load for member in group for load in netlist.loads.get(member, [])]
            found += [("flop", instance, inversions) for instance, pin in loads if pin == "SI"]
            for instance, pin in loads:
                cell = netlist.cells[instance]
                if pin == "A" and re.match(r"(BUF|INV|HB)", cell):
                    output = netlist.pins[instance].get("Y")
                    flip = 1 if cell.startswith("INV") else 0
                elif pin == "A" and re.match(r"AND2", cell):
                    output = netlist.pins[instance].get("Y")
                    flip = 0
                elif pin == "D" and re.match(r"(DHL|DLL)", cell):
                    output = netlist.pins[instance].get("Q")
                    flip = 0
                else:
                    continue
                if output and output not in seen:
                    seen.add(output)
                    following.append((output, inversions + flip))
        if found:
            return found
        frontier = following
    return []


def trace_chain(netlist, index):
    net = f"scan_in[{index}]"
    end = f"scan_out[{index}]"
    flops = 0
    inversions = 0
    visited = set()
    while True:
        if net in visited:
            return flops, 0, f"loop at net {net}"
        visited.add(net)
        found = next_stage(netlist, net, end)
        if not found:
            return flops, 0, f"chain ends at net {net} after {flops} flops"
        if len(found) > 1:
            return flops, 0, f"net {net} after {flops} flops reaches {len(found)} scan inputs or outputs"
        kind, instance, flips = found[0]
        inversions += flips
        if kind == "end":
            return flops, inversions % 2, None
        pins = netlist.pins[instance]
        output = pins.get("QN") or pins.get("Q")
        if output is None:
            return flops, 0, f"scan flop {instance} has no output"
        flops += 1
        if "QN" in pins:
            inversions += 1
        net = output


def chains(netlist, arguments):
    status = 0
    for index in range(arguments.count):
        length, parity, problem = trace_chain(netlist, index)
        if problem or length == 0:
            print(f"chain {index} missing: {problem or 'scan_in reaches scan_out through no flop'}")
            status = 1
        else:
            print(f"chain {index} length {length} inverting {parity}")
    return status


# COMMAND LINE
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="dqp_top")
    commands = parser.add_subparsers(dest="command", required=True)
    probe = commands.add_parser("probes")
    probe.add_argument("--gate", default=r"u_clock_switch[./]u_output_gate")
    probe.add_argument("--gate-pin", default="Y")
    probe.add_argument("--register", default=r"u_core_reset_sync[./]")
    commands.add_parser("wrapper")
    chain = commands.add_parser("chains")
    chain.add_argument("--count", type=int, default=16)
    arguments = parser.parse_args()
    netlist = Netlist(arguments.netlist, arguments.top)
    if arguments.command == "probes":
        probes(netlist, arguments)
        return 0
    if arguments.command == "wrapper":
        wrapper(netlist, arguments)
        return 0
    return chains(netlist, arguments)


if __name__ == "__main__":
    sys.exit(main())
