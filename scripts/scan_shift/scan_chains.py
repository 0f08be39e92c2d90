#!/usr/bin/env python3
# Scan chain trace and shift harness

import argparse
import os
import re
import sys

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
""", re.VERBOSE)

CELL = re.compile(r"\bmodule\s+([^\s(;]+)\s*(?:\(([^)]*)\))?\s*;(.*?)\bendmodule", re.S)
PRIMITIVE = re.compile(r"^\s*(buf|not|and|or|nand|nor|xor|xnor|altos_\w+)\s*\(([^)]*)\)", re.M)


class NetlistError(Exception):
    pass


class Cells:
    def __init__(self):
        self.repeaters = {}
        self.scan_flops = {}
        self.plain_flops = set()
        self.ties = set()
        self.names = set()

    def known(self, name):
        return name in self.names

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        for name, ports, body in CELL.findall(text):
            self.names.add(name)
            ports = [port.strip() for port in ports.split(",")]
            function = body.split("specify")[0]
            primitives = PRIMITIVE.findall(function)
            kinds = [kind for kind, _ in primitives]
            if len(primitives) == 1 and kinds[0] == "buf" and len(ports) == 1 and "1'b" in primitives[0][1]:
                self.ties.add(name)
            elif len(primitives) == 1 and kinds[0] in ("buf", "not") and sorted(ports) == ["A", "Y"]:
                self.repeaters[name] = 1 if kinds[0] == "not" else 0
            elif any(kind.startswith("altos_dff") for kind in kinds):
                if "SI" in ports and "SE" in ports:
                    output = "QN" if "QN" in ports else "Q"
                    self.scan_flops[name] = output
                else:
                    self.plain_flops.add(name)


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        if text[position].isspace():
            position += 1
            continue
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"cannot read '{text[position:position + 40]}'")
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            kind = "name"
        tokens.append((kind, value))
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index][1] if index < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError("netlist ends early")
        value = self.tokens[self.position][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected '{expected}', found '{value}'")
        self.position += 1
        return value

    def modules(self):
        found = {}
        while self.position < len(self.tokens):
            word = self.take()
            if word != "module":
                raise NetlistError(f"expected 'module', found '{word}'")
            module = self.module()
            found[module.name] = module
        return found

    def range_or_none(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return (high, low)

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            word = self.take()
            if word != ",":
                module.port_order.append(word)
        self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                module.assigns.append((target, source))
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        if self.peek() == "wire":
            self.take()
        bits = self.range_or_none()
        while True:
            name = self.take()
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if bits is not None:
                module.ranges[name] = bits
            if self.take() == ";":
                return

    def instance(self, module):
        instance = Instance(self.take(), self.take())
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            instance.pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def expression(self):
        if self.peek() == "{":
            self.take()
            parts = []
            while True:
                parts.append(self.expression())
                if self.take() == "}":
                    break
            return [item for part in parts for item in part]
        word = self.take()
        if word[0].isdigit() or word[0] == "'":
            return constant_bits(word)
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                return [("net", word, index) for index in span(high, low)]
            self.take("]")
            return [("net", word, high)]
        return [("net", word, None)]


def span(high, low):
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def constant_bits(word):
    if "'" not in word:
        return [("const", "x")] * 32
    size, value = word.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ?" else "x" * 4 for d in digits)
    elif base == "o":
        bits = "".join(format(int(d, 8), "03b") if d not in "xXzZ?" else "x" * 3 for d in digits)
    else:
        bits = format(int(digits), "b") if digits.isdigit() else "x"
    bits = bits.rjust(width, "0")[-width:]
    return [("const", bit.lower()) for bit in bits]


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.chains = {}
        self.flop_totals = {}
        self.views = {}

    def expand(self, module, bits):
        expanded = []
        for kind, *rest in bits:
            if kind == "const":
                expanded.append(("const", rest[0]))
                continue
            name, index = rest
            if index is None and name in module.ranges:
                expanded.extend((name, bit) for bit in span(*module.ranges[name]))
            else:
                expanded.append((name, index))
        return expanded

    def port_bits(self, module, port):
        if port in module.ranges:
            return [(port, bit) for bit in span(*module.ranges[port])]
        return [(port, None)]

    def view(self, module):
        if module.name in self.views:
            return self.views[module.name]
        alias = {}

        def find(net):
            while alias.get(net, net) != net:
                alias[net] = alias.get(alias[net], alias[net])
                net = alias[net]
            return net

        for target, source in module.assigns:
            for left, right in zip(self.expand(module, target), self.expand(module, source)):
                if left[0] != "const" and right[0] != "const":
                    alias[find(left)] = find(right)
        loads = {}
        drives = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                expanded = self.expand(module, bits)
                if instance.master in self.modules:
                    inner = self.modules[instance.master]
                    pin_bits = self.port_bits(inner, pin)
                    if len(pin_bits) != len(expanded):
                        raise NetlistError(f"{module.name}: {instance.name}.{pin} joins {len(expanded)} bits to {len(pin_bits)}")
                    pairs = zip(pin_bits, expanded)
                else:
                    pairs = [((pin, None), bit) for bit in expanded]
                for pin_bit, net in pairs:
                    if net[0] == "const":
                        continue
                    net = find(net)
                    loads.setdefault(net, []).append((instance, pin_bit))
                    drives[(instance.name, pin_bit)] = net
        outputs = {}
        for port, direction in module.directions.items():
            if direction == "output":
                for bit in self.port_bits(module, port):
                    outputs.setdefault(find(bit), []).append(bit)
        self.views[module.name] = (find, loads, drives, outputs)
        return self.views[module.name]

    def reached(self, module, net):
        find, loads, drives, outputs = self.view(module)
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port_bit in outputs.get(net, []):
                if port_bit[0].startswith("scan_out"):
                    found.append(("port", port_bit, parity))
            for instance, (pin, index) in loads.get(net, []):
                master = instance.master
                if master in self.modules:
                    if pin.startswith("scan_in"):
                        found.append(("block", (instance, (pin, index)), parity))
                elif master in self.cells.scan_flops and pin == "SI":
                    found.append(("flop", instance, parity))
                elif master in self.cells.repeaters and pin == "A":
                    following = drives.get((instance.name, ("Y", None)))
                    if following is not None:
                        pending.append((following, parity ^ self.cells.repeaters[master]))
        return found

    def idle(self, module, instance):
        """A flop clocked from a tie cell whose outputs drive nothing, such as an
        unused spare, which can never capture and needs no scan."""
        find, loads, drives, outputs = self.view(module)
        clock = drives.get((instance.name, ("CLK", None)))
        if clock is None or not any(other.master in self.cells.ties for other, _ in loads.get(clock, [])):
            return False
        for pin in ("Q", "QN"):
            net = drives.get((instance.name, (pin, None)))
            if net is None:
                continue
            if outputs.get(net) or any(other is not instance for other, _ in loads.get(net, [])):
                return False
        return True

    def flop_total(self, name):
        if name in self.flop_totals:
            return self.flop_totals[name]
        module = self.modules[name]
        total = 0
        for instance in module.instances:
            if instance.master in self.cells.scan_flops:
                total += 1
            elif instance.master in self.modules:
                total += self.flop_total(instance.master)
        self.flop_totals[name] = total
        return total

    def chain(self, name, start):
        key = (name, start)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[name]
        find, loads, drives, outputs = self.view(module)
        result = {"length": 0, "inverts": 0, "end": None, "fault": None, "segments": [], "flops": set()}
        self.chains[key] = result
        net = find(start)
        own = 0
        while True:
            found = self.reached(module, net)
            if not found:
                result["fault"] = f"ends after {result['length']} flops at no scan input and no scan output"
                break
            if len(found) > 1:
                names = ", ".join(describe(item) for item in found[:4])
                result["fault"] = f"forks after {result['length']} flops into {names}"
                break
            kind, item, parity = found[0]
            result["inverts"] ^= parity
            if kind == "port":
                result["end"] = item
                break
            if kind == "flop":
                if item.name in result["flops"]:
                    result["fault"] = f"loops back to {item.name} after {result['length']} flops"
                    break
                result["flops"].add(item.name)
                output = self.cells.scan_flops[item.master]
                result["length"] += 1
                result["inverts"] ^= 1 if output == "QN" else 0
                own += 1
                net = drives.get((item.name, (output, None)))
                if net is None:
                    result["fault"] = f"stops at {item.name}, whose {output} is open"
                    break
                continue
            instance, pin_bit = item
            inner = self.chain(instance.master, pin_bit)
            if inner["fault"]:
                result["fault"] = f"inside {instance.name} from {bit_name(pin_bit)} {inner['fault']}"
                break
            if inner["end"][1] != pin_bit[1]:
                result["fault"] = f"crosses inside {instance.name} from {bit_name(pin_bit)} to {bit_name(inner['end'])}"
                break
            if own:
                result["segments"].append((None, own))
                own = 0
            result["segments"].append((instance.name, inner["length"]))
            result["flops"].add((instance.name, bit_name(pin_bit)))
            result["length"] += inner["length"]
            result["inverts"] ^= inner["inverts"]
            net = drives.get((instance.name, inner["end"]))
            if net is None:
                result["fault"] = f"leaves {instance.name} at {bit_name(inner['end'])}, which is open"
                break
        if own:
            result["segments"].append((None, own))
        return result


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def describe(found):
    kind, item, parity = found
    if kind == "port":
        return f"port {bit_name(item)}"
    if kind == "flop":
        return f"flop {item.name}"
    instance, pin_bit = item
    return f"{instance.name}.{bit_name(pin_bit)}"


def segments_text(segments):
    groups = []
    for name, count in segments:
        if name is not None and groups and groups[-1][0] and groups[-1][1] == count:
            groups[-1][2].append(name)
        else:
            groups.append([name is not None, count, [name]])
    text = []
    for is_block, count, names in groups:
        if not is_block:
            text.append(f"{count} of its own")
        elif len(names) > 1:
            text.append(f"{names[0]} to {names[-1]} ({len(names)} x {count})")
        else:
            text.append(f"{names[0]} ({count})")
    return ", ".join(text)


def write_harness(path, module, clock, enable, tie_high):
    lines = ["// Scan shift harness, written by scripts/scan_shift/scan_chains.py", ""]
    width = len(span(*module.ranges["scan_in"])) if "scan_in" in module.ranges else 1
    lines.append("module scan_shift_dut (")
    lines.append("  input logic clk,")
    lines.append("  input logic scan_en,")
    lines.append(f"  input logic [{width - 1}:0] scan_in,")
    lines.append(f"  output logic [{width - 1}:0] scan_out")
    lines.append(");")
    lines.append("  timeunit 1ns;")
    lines.append("  timeprecision 1ps;")
    lines.append("")
    connections = []
    for port in module.port_order:
        direction = module.directions.get(port)
        if port == clock:
            connections.append(f".{port}(clk)")
        elif port == enable:
            connections.append(f".{port}(scan_en)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            bits = len(span(*module.ranges[port])) if port in module.ranges else 1
            value = "1" if port in tie_high else "0"
            connections.append(f".{port}({{{bits}{{1'b{value}}}}})")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    {item}" for item in connections))
    lines.append("  );")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--cell-models", nargs="+", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--tie-high", action="append", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the netlists
    modules = {}
    for path in arguments.netlist:
        print(f"scan_chains: reading {path}", flush=True)
        with open(path) as handle:
            found = Parser(tokenize(handle.read())).modules()
        for name in found:
            if name in modules:
                raise NetlistError(f"module {name} is defined twice")
        modules.update(found)
    if arguments.top not in modules:
        raise NetlistError(f"no module {arguments.top} in the netlists")
    cells = Cells()
    for path in arguments.cell_models:
        cells.read(path)
    print(f"scan_chains: {len(cells.scan_flops)} scan flops and {len(cells.repeaters)} buffers and inverters in the cell models")
    if not cells.scan_flops or not cells.repeaters:
        raise NetlistError("the cell models give no scan flop or no buffer")
    design = Design(modules, cells)
    top = modules[arguments.top]
    faults = []
    for name, module in modules.items():
        flops = sum(1 for instance in module.instances if instance.master in cells.scan_flops)
        blocks = sum(1 for instance in module.instances if instance.master in modules)
        plain = [instance for instance in module.instances if instance.master in cells.plain_flops]
        idle = [instance for instance in plain if design.idle(module, instance)]
        unknown = sorted({instance.master for instance in module.instances
                          if instance.master not in modules and not cells.known(instance.master)})
        if unknown:
            print(f"scan_chains: module {name} instances {' '.join(unknown[:8])}, left to their own models")
        print(f"scan_chains: module {name} holds {flops} scan flops, {blocks} traced blocks, {len(plain)} flops without scan, "
              f"{len(idle)} of them idle with a tied clock and open outputs")
        for instance in idle:
            print(f"scan_chains: idle flop without scan {name}.{instance.name}")
        if len(plain) > len(idle):
            faults.append(f"module {name} holds {len(plain) - len(idle)} flops without scan that are not idle")

    # Trace each chain from its scan input
    chain_ports = [p for p in ("scan_in", "scan_out") if p in top.directions]
    if len(chain_ports) != 2:
        raise NetlistError(f"{arguments.top} has no scan_in and scan_out ports")
    inputs = design.port_bits(top, "scan_in")
    outputs = design.port_bits(top, "scan_out")
    if len(inputs) != arguments.chains or len(outputs) != arguments.chains:
        faults.append(f"{arguments.top} has {len(inputs)} scan inputs and {len(outputs)} scan outputs, not {arguments.chains}")
    lengths = []
    inversions = []
    on_chains = {}
    off_chain = []
    for chain, start in enumerate(sorted(inputs, key=lambda bit: bit[1] or 0)):
        result = design.chain(arguments.top, start)
        expected_end = ("scan_out", start[1])
        if result["fault"]:
            faults.append(f"chain {chain} {result['fault']}")
            lengths.append(-1)
            inversions.append(0)
            print(f"scan_chains: chain {chain} from {bit_name(start)} {result['fault']}")
            continue
        if result["end"] != expected_end:
            faults.append(f"chain {chain} from {bit_name(start)} ends at {bit_name(result['end'])}")
        for item in result["flops"]:
            if item in on_chains:
                faults.append(f"{item} is on chains {on_chains[item]} and {chain}")
            on_chains[item] = chain
        lengths.append(result["length"])
        inversions.append(result["inverts"])
        inverted = "inverted" if result["inverts"] else "not inverted"
        print(f"scan_chains: chain {chain} from {bit_name(start)} to {bit_name(result['end'])}: "
              f"{result['length']} flops, {inverted}; {segments_text(result['segments'])}")

    # Every scan flop of the hierarchy on a chain
    total = design.flop_total(arguments.top)
    traced = sum(length for length in lengths if length > 0)
    if traced != total:
        faults.append(f"the chains hold {traced} flops, the netlist {total}")
        for instance in top.instances:
            if instance.master in cells.scan_flops and instance.name not in on_chains:
                off_chain.append(instance.name)
            elif instance.master in modules:
                inner = modules[instance.master]
                for bit in design.port_bits(inner, "scan_in") if "scan_in" in inner.directions else []:
                    if (instance.name, bit_name(bit)) not in on_chains:
                        faults.append(f"no chain enters {instance.name}.{bit_name(bit)}")
        if off_chain:
            faults.append(f"{len(off_chain)} scan flops of {arguments.top} are on no chain, {off_chain[0]} among them")
    print(f"scan_chains: {traced} of {total} scan flops lie on the chains")

    # Write the harness and the expectations
    os.makedirs(arguments.out, exist_ok=True)
    write_harness(os.path.join(arguments.out, "scan_shift_dut.sv"), top, arguments.clock,
                  arguments.scan_enable, set(arguments.tie_high))
    known = [length for length in lengths if length >= 0]
    fill = max(known) if len(known) == len(lengths) and known else total
    with open(os.path.join(arguments.out, "scan_chains.svh"), "w") as handle:
        handle.write("// Chains of " + arguments.top + ", written by scripts/scan_shift/scan_chains.py\n")
        handle.write(f"localparam int CHAINS = {len(lengths)};\n")
        handle.write(f"localparam int FILL = {fill};\n")
        handle.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        handle.write("localparam bit INVERTS [CHAINS] = '{" + ", ".join(map(str, inversions)) + "};\n")

    for fault in faults:
        print(f"scan_chains: FAULT {fault}")
    print(f"scan_chains: {'FAIL' if faults else 'PASS'} trace of {arguments.top}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError) as error:
        print(f"scan_chains: FAIL {error}")
        sys.exit(1)
