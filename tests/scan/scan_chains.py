#!/usr/bin/env python3
# RXLL scan chain tracer

import argparse
import re
import sys
from collections import defaultdict

DOMAINS = ["core_clk", "rx_fclk_a", "rx_fclk_b", "cfg_clk"]
EXPECTED_DOMAIN = {chain: "core_clk" for chain in range(16)}
EXPECTED_DOMAIN.update({16: "rx_fclk_a", 17: "rx_fclk_a", 18: "rx_fclk_b", 19: "rx_fclk_b", 20: "cfg_clk"})
PORT = "<port>"
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


# Pin directions of every LEF macro, signal pins only
def read_lef(paths):
    directions = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                master = words[1]
                directions[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif words[0] == "USE" and master and pin and words[1] in ("POWER", "GROUND"):
                directions[master].pop(pin, None)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    return directions


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = []
        for match in TOKEN.finditer(text):
            escaped, name, constant, number, symbol = match.groups()
            if escaped is not None:
                self.tokens.append(("id", escaped))
            elif name is not None:
                self.tokens.append(("id", name))
            elif constant is not None:
                self.tokens.append(("const", constant))
            elif number is not None:
                self.tokens.append(("num", number))
            else:
                self.tokens.append(("sym", symbol))
        self.position = 0
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []
        self.parse()

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("eof", "")

    def take(self, value=None):
        token = self.peek()
        if token[0] == "eof" or (value is not None and token[1] != value):
            fail(f"netlist parse error near token {self.position}: expected {value!r}, found {token[1]!r}")
        self.position += 1
        return token[1]

    # One net reference, expanded to bits
    def net_bits(self):
        kind, value = self.peek()
        if kind == "const":
            self.take()
            bit = value.split("'")[1][1:].replace("_", "")
            return [f"<const{bit[-1]}>"] * int(value.split("'")[0])
        if value == "{":
            self.take()
            bits = []
            while self.peek()[1] != "}":
                bits += self.net_bits()
                if self.peek()[1] == ",":
                    self.take()
            self.take("}")
            return bits
        name = self.take()
        if self.peek()[1] == "[":
            self.take()
            index = self.take()
            self.take("]")
            return [f"{name}[{index}]"]
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def parse(self):
        self.take("module")
        self.module = self.take()
        while self.take() != ";":
            pass
        while True:
            kind, value = self.peek()
            if kind == "eof":
                fail("netlist ends without endmodule")
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire"):
                self.take()
                bounds = None
                if self.peek()[1] == "[":
                    self.take()
                    high = int(self.take())
                    self.take(":")
                    low = int(self.take())
                    self.take("]")
                    bounds = (high, low)
                while True:
                    name = self.take()
                    if bounds:
                        self.ranges[name] = bounds
                    if value != "wire":
                        self.ports[name] = value
                    if self.take() == ";":
                        break
            elif value == "assign":
                self.take()
                left = self.net_bits()
                self.take("=")
                right = self.net_bits()
                self.take(";")
                if len(left) != len(right):
                    fail(f"assign of unequal widths near token {self.position}")
                self.aliases += list(zip(left, right))
            else:
                master = self.take()
                name = self.take()
                pins = {}
                self.take("(")
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    bits = [] if self.peek()[1] == ")" else self.net_bits()
                    self.take(")")
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                    if self.peek()[1] == ",":
                        self.take()
                self.take(")")
                self.take(";")
                self.instances[name] = (master, pins)


class Design:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.parent = {}
        for left, right in netlist.aliases:
            self.join(left, right)
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for name, direction in netlist.ports.items():
            for bit in self.port_bits(name):
                target = self.loads if direction == "output" else self.drivers
                target[self.find(bit)].append((PORT, bit))
        missing = set()
        for name, (master, pins) in netlist.instances.items():
            if master not in directions:
                missing.add(master)
                continue
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    fail(f"{name} ({master}) connects pin {pin}, which its LEF does not have")
                target = self.drivers if direction == "OUTPUT" else self.loads
                target[self.find(net)].append((name, pin))
        if missing:
            fail(f"no LEF for {', '.join(sorted(missing))}")
        self.clock_sources = {}

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            self.parent[left] = right

    def port_bits(self, name):
        if name not in self.netlist.ranges:
            return [name]
        high, low = self.netlist.ranges[name]
        return [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]

    def master(self, instance):
        return self.netlist.instances[instance][0]

    def pin_net(self, instance, pin):
        net = self.netlist.instances[instance][1].get(pin)
        return None if net is None else self.find(net)

    def output_net(self, instance):
        master, pins = self.netlist.instances[instance]
        for pin, net in pins.items():
            if self.directions[master].get(pin) == "OUTPUT":
                return self.find(net)
        return None

    def input_net(self, instance):
        master, pins = self.netlist.instances[instance]
        for pin, net in pins.items():
            if self.directions[master].get(pin) == "INPUT":
                return self.find(net)
        return None

    @staticmethod
    def is_scan_flop(master):
        return re.match(r"SDF[HL]x", master) is not None

    @staticmethod
    def is_flop(master):
        return re.match(r"(DFF|SDF|DHL|DLL)", master) is not None

    def is_repeater(self, master):
        pins = self.directions.get(master, {})
        return (re.match(r"(BUF|HB|INV|CKINV)", master) is not None
                and sorted(pins.values()) == ["INPUT", "OUTPUT"])

    @staticmethod
    def is_inverting(master):
        return re.match(r"(INV|CKINV)", master) is not None

    # Scan inputs and scan_out ports that a net reaches through repeaters
    def reach(self, net, parity):
        found = []
        stack = [(net, parity)]
        seen = set()
        while stack:
            current, current_parity = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in self.loads.get(current, []):
                if owner == PORT:
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, current_parity))
                    continue
                master = self.master(owner)
                if self.is_scan_flop(master) and pin == "SI":
                    found.append(("flop", owner, current_parity))
                elif self.is_repeater(master):
                    stack.append((self.output_net(owner), current_parity ^ self.is_inverting(master)))
        return found

    # Clock port behind a clock pin, through repeaters and clock gates
    def clock_source(self, net):
        start = net
        for _ in range(200):
            if net in self.clock_sources:
                break
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                self.clock_sources[net] = None
                break
            owner, pin = drivers[0]
            if owner == PORT:
                self.clock_sources[net] = pin
                break
            master = self.master(owner)
            if self.is_repeater(master):
                net = self.input_net(owner)
            elif master.startswith("ICG"):
                net = self.pin_net(owner, "CLK")
            else:
                self.clock_sources[net] = None
                break
        source = self.clock_sources.get(net)
        self.clock_sources[start] = source
        return source

    def flop_output(self, instance):
        if self.pin_net(instance, "QN") is not None:
            return self.pin_net(instance, "QN"), 1
        return self.pin_net(instance, "Q"), 0


# Follow one chain from scan_in to scan_out
def trace_chain(design, chain):
    net = design.find(f"scan_in[{chain}]")
    parity = 0
    flops = []
    visited = set()
    while True:
        found = design.reach(net, parity)
        last = flops[-1] if flops else f"scan_in[{chain}]"
        if not found:
            return flops, parity, f"breaks after {last}: its output reaches no scan input and no scan_out"
        if len(found) > 1:
            names = ", ".join(item[1] for item in found[:4])
            return flops, parity, f"fans out after {last} to {names}"
        kind, target, parity = found[0]
        if kind == "port":
            if target != f"scan_out[{chain}]":
                return flops, parity, f"ends on {target}"
            return flops, parity, None
        if target in visited:
            return flops, parity, f"loops back to {target}"
        visited.add(target)
        flops.append(target)
        net, inverting = design.flop_output(target)
        if net is None:
            return flops, parity, f"breaks at {target}: its output is unconnected"
        parity ^= inverting


# Models for the sequential cells of the netlist
# Every output changes 10 ps after its edge, because the clock tree has no
# delay here and a flop behind a deeper tree would otherwise take the new value.
def sequential_models(masters, skip):
    lines = ["`timescale 1ns/1ps", ""]
    for master in sorted(masters):
        if master in skip:
            continue
        edge = "negedge" if re.match(r"(DFFL|SDFL)", master) else "posedge"
        if re.match(r"SDF[HL]x", master):
            body = ["  output reg QN;", "  input D, SE, SI, CLK;",
                    f"  always @({edge} CLK) QN <= #0.01 !(SE ? SI : D);"]
            ports = "QN, D, SE, SI, CLK"
        elif re.match(r"DFFASRHQN", master):
            body = ["  output reg QN;", "  input D, RESETN, SETN, CLK;",
                    "  always @(posedge CLK or negedge RESETN or negedge SETN)",
                    "    if (!SETN) QN <= #0.01 1'b0;",
                    "    else if (!RESETN) QN <= #0.01 1'b1;",
                    "    else QN <= #0.01 !D;"]
            ports = "QN, D, RESETN, SETN, CLK"
        elif re.match(r"DFF[HL]QNx", master):
            body = ["  output reg QN;", "  input D, CLK;", f"  always @({edge} CLK) QN <= #0.01 !D;"]
            ports = "QN, D, CLK"
        elif re.match(r"DFF[HL]Qx", master):
            body = ["  output reg Q;", "  input D, CLK;", f"  always @({edge} CLK) Q <= #0.01 D;"]
            ports = "Q, D, CLK"
        elif re.match(r"D[HL]Lx", master):
            level = "CLK" if master.startswith("DHL") else "!CLK"
            body = ["  output reg Q;", "  input D, CLK;", f"  always @(D or CLK) if ({level}) Q <= #0.01 D;"]
            ports = "Q, D, CLK"
        elif master.startswith("ICG"):
            body = ["  output GCLK;", "  input ENA, SE, CLK;", "  reg enable;",
                    "  always @(ENA or SE or CLK) if (!CLK) enable <= ENA || SE;",
                    "  assign GCLK = CLK && enable;"]
            ports = "GCLK, ENA, SE, CLK"
        else:
            continue
        lines += [f"module {master} ({ports});"] + body + ["endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--header", required=True, help="chain table for the testbench")
    parser.add_argument("--models", required=True, help="sequential and empty cell models")
    parser.add_argument("--skip-models", nargs="*", default=[], help="masters modelled elsewhere")
    args = parser.parse_args()

    # Read the netlist
    print(f"scan: reading {args.netlist}")
    netlist = Netlist(args.netlist)
    design = Design(netlist, read_lef(args.lef))
    masters = {master for master, _ in netlist.instances.values()}
    print(f"scan: {len(netlist.instances)} instances of {len(masters)} masters in {netlist.module}")
    if "scan_in" not in netlist.ranges or "scan_out" not in netlist.ranges:
        fail("the netlist has no scan_in and scan_out buses")
    high, low = netlist.ranges["scan_in"]
    chains = abs(high - low) + 1
    if chains != len(EXPECTED_DOMAIN):
        fail(f"{chains} scan inputs, the specification has {len(EXPECTED_DOMAIN)} chains")

    # Trace every chain
    errors = []
    results = []
    on_chain = set()
    print(f"{'chain':>5}  {'domain':<10} {'length':>6}  inverted  first and last flop")
    for chain in range(chains):
        flops, parity, problem = trace_chain(design, chain)
        domains = {design.clock_source(design.pin_net(flop, "CLK")) for flop in flops}
        domain = domains.pop() if len(domains) == 1 else None
        ends = f"{flops[0]} .. {flops[-1]}" if flops else "-"
        print(f"{chain:>5}  {domain or 'mixed':<10} {len(flops):>6}  {'yes' if parity else 'no':<8}  {ends}")
        if problem:
            errors.append(f"chain {chain} {problem}")
        if not flops:
            errors.append(f"chain {chain} holds no flop")
        if domain != EXPECTED_DOMAIN[chain]:
            seen = sorted(str(name) for name in domains | ({domain} if domain else set()))
            errors.append(f"chain {chain} is clocked from {', '.join(seen) or 'no port'}, "
                          f"the specification puts it on {EXPECTED_DOMAIN[chain]}")
        on_chain.update(flops)
        results.append((chain, len(flops), parity, domain))

    # Account for every flop
    scan_flops = [name for name, (master, _) in netlist.instances.items() if design.is_scan_flop(master)]
    left_out = [name for name in scan_flops if name not in on_chain]
    plain = [(name, master) for name, (master, _) in netlist.instances.items()
             if design.is_flop(master) and not design.is_scan_flop(master)]
    print(f"scan: {len(on_chain)} of {len(scan_flops)} scan flops on the chains")
    for name in left_out[:10]:
        errors.append(f"scan flop {name} is on no chain")
    if len(left_out) > 10:
        errors.append(f"{len(left_out) - 10} more scan flops are on no chain")

    # Only flops with an asynchronous reset may stay out of scan
    for name, master in plain:
        asynchronous = "RESETN" in design.directions.get(master, {})
        print(f"scan: not scanned, {'asynchronous reset' if asynchronous else 'PLAIN FLOP'}: {name} ({master})")
        if not asynchronous:
            errors.append(f"{name} ({master}) has a synchronous or no reset and is not a scan flop")

    # Write the chain table and the cell models
    with open(args.header, "w") as header:
        header.write(f"localparam int CHAINS = {chains};\n")
        header.write(f"localparam int LONGEST = {max(length for _, length, _, _ in results)};\n\n")
        for function, column in (("chain_length", 1), ("chain_inverted", 2)):
            header.write(f"function automatic int {function}(input int chain);\n  case (chain)\n")
            for result in results:
                header.write(f"    {result[0]}: return {result[column]};\n")
            header.write("    default: return 0;\n  endcase\nendfunction\n\n")
        header.write("function automatic int chain_domain(input int chain);\n  case (chain)\n")
        for chain, domain in EXPECTED_DOMAIN.items():
            header.write(f"    {chain}: return {DOMAINS.index(domain)};\n")
        header.write("    default: return -1;\n  endcase\nendfunction\n")
    models = sequential_models(masters, set(args.skip_models))
    for master in sorted(masters):
        if not design.directions.get(master) and master not in args.skip_models:
            models += f"module {master} ();\nendmodule\n\n"
    with open(args.models, "w") as output:
        output.write(models)

    for error in errors:
        print(f"scan: ERROR {error}")
    if errors:
        fail(f"{len(errors)} structural errors")
    print(f"scan: {chains} chains traced, longest {max(length for _, length, _, _ in results)} flops")


if __name__ == "__main__":
    main()
