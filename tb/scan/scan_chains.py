#!/usr/bin/env python3
"""Traces the scan chains of a final netlist and writes their lengths for the shift bench."""
import argparse
import os
import re
import sys

TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|[()\[\]{},;.:#=]"
)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class TraceError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}


def tokenize(path):
    with open(path) as handle:
        text = COMMENT.sub(" ", handle.read())
    position = 0
    tokens = []
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise TraceError(f"{path}: cannot read '{gap.strip()[:40]}'")
        tokens.append(match.group())
        position = match.end()
    if text[position:].strip():
        raise TraceError(f"{path}: cannot read the end of the file")
    return tokens


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise TraceError(f"{self.path}: expected {expected}, found {token}")
        self.index += 1
        return token

    def until(self, stop):
        words = []
        while self.peek() != stop:
            words.append(self.take())
        self.take(stop)
        return words

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(name(self.take()))
        self.until(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                bits = self.range()
                for net in self.until(";"):
                    if net == ",":
                        continue
                    net = name(net)
                    if bits:
                        module.widths[net] = bits
                    if word != "wire":
                        module.ports[net] = word
            elif word == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise TraceError(f"{self.path}: assign of unequal widths")
                for left, right in zip(target, source):
                    module.aliases[left] = right
            else:
                self.instance(module, name(word))

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        label = name(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = name(self.take())
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{offset}]"] = bit
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[label] = (cell, pins)

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        token = self.take()
        if "'" in token:
            return [f"const:{token}"]
        net = name(token)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                return [f"{net}[{bit}]" for bit in span(msb, lsb)]
            self.take("]")
            return [f"{net}[{msb}]"]
        if net in module.widths:
            return [f"{net}[{bit}]" for bit in span(*module.widths[net])]
        return [net]


def name(token):
    return token[1:] if token.startswith("\\") else token


def span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def base(pin):
    return pin.split("[", 1)[0]


LIBERTY_ATTRIBUTES = ("direction", "function", "clock", "clock_gate_clock_pin", "clock_gate_out_pin")


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        with open(path) as handle:
            for line in handle:
                text = line.split("/*")[0]
                group = re.match(r"\s*(cell|pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
                if group and group.group(1) == "cell" and depth == 1:
                    cell = cells.setdefault(group.group(2), {})
                elif group and cell is not None and group.group(1) in ("pin", "bus"):
                    pin = base(group.group(2))
                    cell.setdefault(pin, {})
                attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]+)\"?\s*;", text)
                if attribute and attribute.group(1) in LIBERTY_ATTRIBUTES and pin is not None:
                    cell[pin].setdefault(attribute.group(1), attribute.group(2).strip())
                depth += text.count("{") - text.count("}")
                if depth <= 1:
                    cell = None
                    pin = None
    return cells


class Design:
    def __init__(self, modules, cells, scan_in, scan_out, scan_en):
        self.modules = modules
        self.cells = cells
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.scan_en = scan_en
        self.drivers = {}
        for label, module in modules.items():
            self.drivers[label] = self.connect(module)
        self.chains = {}
        self.clocks = {}

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ports.get(base(pin))
        if cell not in self.cells:
            raise TraceError(f"no model of cell {cell}")
        entry = self.cells[cell].get(base(pin))
        if entry is None or "direction" not in entry:
            raise TraceError(f"no direction for pin {pin} of {cell}")
        return entry["direction"]

    def attribute(self, cell, pin, key):
        if cell in self.modules:
            return None
        return self.cells[cell].get(base(pin), {}).get(key)

    def connect(self, module):
        drivers = {}
        for port, kind in module.ports.items():
            if kind == "input":
                bits = span(*module.widths[port]) if port in module.widths else [None]
                for bit in bits:
                    net = port if bit is None else f"{port}[{bit}]"
                    drivers[net] = ("port", net)
        for label, (cell, pins) in module.instances.items():
            for pin, net in pins.items():
                if self.direction(cell, pin) == "output":
                    if net in drivers:
                        raise TraceError(f"{module.name}: net {net} has two drivers")
                    drivers[net] = (label, pin)
        return drivers

    def resolve(self, module, net):
        seen = set()
        while net in module.aliases:
            if net in seen:
                raise TraceError(f"{module.name}: assign loop at {net}")
            seen.add(net)
            net = module.aliases[net]
        return net

    def function(self, cell, pin):
        rule = self.attribute(cell, pin, "function")
        return None if rule is None else re.sub(r"[()\s]", "", rule).replace("*", "&")

    def is_scan_flop(self, cell):
        if cell in self.modules or cell not in self.cells:
            return False
        pins = self.cells[cell]
        return "SCD" in pins and "SCE" in pins and "Q" in pins

    def driver(self, level, net):
        driver = self.drivers[level].get(net)
        if driver is None or driver[0] == "port":
            return driver, None, None
        cell, pins = self.modules[level].instances[driver[0]]
        return driver, cell, pins

    def follow(self, level, net):
        """Steps back from a net over buffers and inverters; gives the net and the inversion."""
        module = self.modules[level]
        inverted = False
        buffers = 0
        for _ in range(100000):
            net = self.resolve(module, net)
            driver, cell, pins = self.driver(level, net)
            if cell is None:
                return net, inverted, buffers
            rule = self.function(cell, driver[1])
            inputs = [p for p in pins if self.direction(cell, p) == "input"]
            if rule is not None and len(inputs) == 1 and rule in (inputs[0], f"!{inputs[0]}"):
                inverted ^= rule.startswith("!")
                buffers += 1
                net = pins[inputs[0]]
                continue
            return net, inverted, buffers
        raise TraceError(f"{level}: buffer loop at {net}")

    def ends_in_scan(self, level, net):
        net, _, _ = self.follow(level, net)
        driver, cell, _ = self.driver(level, net)
        if driver is None:
            return False
        if cell is None:
            return base(net) == self.scan_in
        if cell in self.modules:
            return base(driver[1]) == self.scan_out
        return self.is_scan_flop(cell) and driver[1] == "Q"

    def clock_root(self, level, net):
        """Port of the level that a clock net comes from, over buffers and clock gates."""
        key = (level, net)
        if key not in self.clocks:
            root = None
            for _ in range(1000):
                net, inverted, _ = self.follow(level, net)
                driver, cell, pins = self.driver(level, net)
                if driver is None or inverted:
                    break
                if cell is None:
                    root = net
                    break
                if self.attribute(cell, driver[1], "clock_gate_out_pin") != "true":
                    break
                gate_clock = [p for p in pins if self.attribute(cell, p, "clock_gate_clock_pin") == "true"]
                if len(gate_clock) != 1:
                    break
                net = pins[gate_clock[0]]
            self.clocks[key] = root
        return self.clocks[key]

    def chain(self, level, out_net):
        """Walks one chain from an output port bit back to its input port bit."""
        key = (level, out_net)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[level]
        flops = []
        nested = 0
        inverted = False
        buffers = 0
        clocks = set()
        net = out_net
        visited = set()
        while True:
            net, flipped, count = self.follow(level, net)
            inverted ^= flipped
            buffers += count
            if net in visited:
                raise TraceError(f"{level}: chain from {out_net} loops at {net}")
            visited.add(net)
            driver, cell, pins = self.driver(level, net)
            if driver is None:
                raise TraceError(f"{level}: chain from {out_net} is broken at {net}, which has no driver")
            if cell is None:
                if base(net) != self.scan_in:
                    raise TraceError(f"{level}: chain from {out_net} starts at port {net}")
                break
            label, pin = driver
            if cell in self.modules:
                if base(pin) != self.scan_out:
                    raise TraceError(f"{level}: chain from {out_net} leaves {label} at {pin}")
                inner = self.chain(cell, pin)
                nested += inner["length"]
                inverted ^= inner["inverted"]
                buffers += inner["buffers"]
                for clock in inner["clocks"]:
                    outer = pins.get(clock) if clock else None
                    clocks.add(self.clock_root(level, outer) if outer else None)
                net = pins.get(inner["source"])
                if net is None:
                    raise TraceError(f"{level}: {label} leaves {inner['source']} open")
                continue
            if self.is_scan_flop(cell) and pin == "Q":
                flops.append(label)
                clock = [p for p in pins if self.attribute(cell, p, "clock") == "true"]
                clocks.add(self.clock_root(level, pins[clock[0]]) if len(clock) == 1 else None)
                if "SCD" not in pins:
                    raise TraceError(f"{level}: {label} has no SCD connection")
                net = pins["SCD"]
                continue
            rule = self.function(cell, pin)
            inputs = [p for p in pins if self.direction(cell, p) == "input"]
            if rule in ("A&B", "B&A") and len(inputs) == 2:
                # A clamp AND: go on through the input that reaches a scan
                # element. The other one is the clamp's pass, which must be 1
                # in test mode, and only the simulation shows that.
                leads = [p for p in inputs if self.ends_in_scan(level, pins[p])]
                if len(leads) == 1:
                    net = pins[leads[0]]
                    continue
            raise TraceError(f"{level}: chain from {out_net} passes {cell} {label} (pin {pin})")
        result = {
            "source": net,
            "length": len(flops) + nested,
            "own": flops,
            "inverted": inverted,
            "buffers": buffers,
            "clocks": clocks,
        }
        self.chains[key] = result
        return result

    def enable_faults(self, level):
        """Scan enables of flops, clock gates and partitions that do not come from scan_en."""
        module = self.modules[level]
        faults = []
        for label, (cell, pins) in module.instances.items():
            if cell in self.modules:
                pin = self.scan_en
            elif cell in self.cells and "SCE" in self.cells[cell]:
                pin = "SCE"
            else:
                continue
            if pin not in pins:
                faults.append(f"{level}: {label} has no scan enable")
                continue
            net, inverted, _ = self.follow(level, pins[pin])
            if net != self.scan_en or inverted:
                faults.append(f"{level}: scan enable of {label} comes from {net}")
        return faults

    def scan_flops(self, level):
        module = self.modules[level]
        return {label for label, (cell, _) in module.instances.items() if self.is_scan_flop(cell)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-en", default="scan_en")
    parser.add_argument("--include", required=True, help="SystemVerilog include with the lengths")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    if os.path.exists(args.include):
        os.remove(args.include)

    faults = []
    lines = []
    lengths = []
    try:
        modules = {}
        for path in args.netlist:
            modules.update(Parser(tokenize(path), path).modules())
        if args.top not in modules:
            raise TraceError(f"module {args.top} is not in the netlists")
        design = Design(modules, read_liberty(args.liberty), args.scan_in, args.scan_out, args.scan_en)
        top = modules[args.top]
        if args.scan_out not in top.widths or args.scan_in not in top.widths:
            raise TraceError(f"{args.top} has no {args.scan_in} and {args.scan_out} buses")

        # chains of the ports, with the partitions' chains inside them
        msb, lsb = top.widths[args.scan_out]
        for index in range(abs(msb - lsb) + 1):
            result = design.chain(args.top, f"{args.scan_out}[{index}]")
            lengths.append(result["length"])
            clocks = sorted(str(clock) for clock in result["clocks"])
            lines.append(f"chain {index:2d}  length {result['length']:5d}  from {result['source']}  "
                         f"clock {','.join(clocks)}  buffers {result['buffers']}  "
                         f"inverted {int(result['inverted'])}")
            if result["source"] != f"{args.scan_in}[{index}]":
                faults.append(f"chain {index} starts at {result['source']}")
            if result["inverted"]:
                faults.append(f"chain {index} inverts its data")
            if result["length"] == 0:
                faults.append(f"chain {index} holds no flop")
            if len(result["clocks"]) != 1 or None in result["clocks"]:
                faults.append(f"chain {index} is clocked from {', '.join(clocks)}, not from one clock port")

        # each scan flop of a level sits on exactly one of that level's chains
        levels = [args.top] + sorted({cell for cell, _ in top.instances.values() if cell in modules})
        for level in levels:
            chained = {}
            msb, lsb = modules[level].widths[args.scan_out]
            for index in range(abs(msb - lsb) + 1):
                for flop in design.chain(level, f"{args.scan_out}[{index}]")["own"]:
                    chained[flop] = chained.get(flop, 0) + 1
            total = design.scan_flops(level)
            missing = sorted(total - set(chained))
            twice = sorted(flop for flop, seen in chained.items() if seen > 1)
            lines.append(f"level {level}: {len(total)} scan flops, {len(chained)} on its chains")
            if missing:
                faults.append(f"{level}: {len(missing)} scan flops on no chain, first {missing[0]}")
            if twice:
                faults.append(f"{level}: {len(twice)} scan flops on more than one chain, first {twice[0]}")
            faults.extend(design.enable_faults(level))
    except Exception as error:
        faults.append(f"trace failed: {type(error).__name__}: {error}")

    with open(args.report, "w") as report:
        for line in lines + [f"FAULT {fault}" for fault in faults]:
            report.write(line + "\n")
    for line in lines:
        print(line)
    for fault in faults[:20]:
        print(f"FAULT {fault}")
    if faults or not lengths:
        print(f"FAIL scan chains of {args.top}: {len(faults)} faults")
        return 1
    with open(args.include, "w") as include:
        include.write(f"localparam int CHAIN_COUNT = {len(lengths)};\n")
        include.write("localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{"
                      + ", ".join(str(length) for length in lengths) + "};\n")
    print(f"PASS scan chains of {args.top}: {len(lengths)} chains, {sum(lengths)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
