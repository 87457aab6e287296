#!/usr/bin/env python3
"""Trace the scan chains of a gate netlist and write a shift testbench for them."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\d+)_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")
VT_VARIANT = re.compile(r"^(\w+_ASAP7_75t_)(L|SL)$")
SYNCHRONIZER = "*_sync.stage*"

# inputs held during the shift, by name, where the level has them
HELD_INPUTS = {"scan_en": 1, "test_mode": 1, "rst_pix_n": 1, "rst_fab_n": 1}


class ScanError(Exception):
    pass


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


# netlist reading

def tokenize(path):
    text = Path(path).read_text()
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind not in ("space", "comment", "attribute"):
            tokens.append((kind, match.group(), match.start()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise ScanError(f"{path}:{line}: can't read the netlist from here")
    if not tokens:
        raise ScanError(f"{path} is empty")
    return text, tokens


class Parser:
    def __init__(self, path):
        self.path = path
        self.text, self.tokens = tokenize(path)
        self.index = 0

    def fail(self, message):
        position = self.tokens[min(self.index, len(self.tokens) - 1)][2]
        line = self.text.count("\n", 0, position) + 1
        raise ScanError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail("the netlist ends early")
        kind, value, _ = self.tokens[self.index]
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}', found '{value}'")
        self.index += 1
        return value

    def identifier(self):
        if self.index >= len(self.tokens):
            self.fail("the netlist ends early")
        kind, value, _ = self.tokens[self.index]
        if kind == "name":
            self.index += 1
            return value
        if kind == "escaped":
            self.index += 1
            return value[1:]
        self.fail(f"expected a name, found '{value}'")

    def integer(self):
        value = self.take()
        if not value.isdigit():
            self.fail(f"expected a number, found '{value}'")
        return int(value)

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.identifier())
        self.take("(")
        while self.peek() != ")":
            self.identifier()
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in DIRECTIONS or word == "wire":
                self.declaration(module)
            elif word == "assign":
                self.assign(module)
            else:
                self.instance(module)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = self.integer()
        self.take(":")
        low = self.integer()
        self.take("]")
        return (high, low)

    def declaration(self, module):
        word = self.take()
        bits = self.range()
        while True:
            name = self.identifier()
            if bits is not None:
                module.ranges[name] = bits
            if word in DIRECTIONS:
                module.ports.append(name)
                module.directions[name] = word
            if self.peek() == ",":
                self.take()
                continue
            self.take(";")
            return

    def assign(self, module):
        self.take("assign")
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                self.fail("assignment of unequal widths")
            module.assigns.extend(zip(left, right))
            if self.peek() == ",":
                self.take()
                continue
            self.take(";")
            return

    def instance(self, module):
        master = self.identifier()
        if self.peek() == "#":
            self.take("#")
            self.skip_group()
        instance = Instance(master, self.identifier())
        self.take("(")
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(f"{instance.name}: only named connections are read")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            instance.pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def skip_group(self):
        self.take("(")
        depth = 1
        while depth:
            value = self.take()
            depth += {"(": 1, ")": -1}.get(value, 0)

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take()
                    continue
                self.take("}")
                return bits
        if self.index < len(self.tokens) and self.tokens[self.index][0] == "number":
            return constant_bits(self.take(), self)
        name = self.identifier()
        selected = None
        if self.peek() == "[":
            self.take("[")
            high = self.integer()
            low = high
            if self.peek() == ":":
                self.take(":")
                low = self.integer()
            self.take("]")
            selected = (high, low)
        if selected is None:
            if name not in module.ranges:
                return [name]
            selected = module.ranges[name]
        high, low = selected
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def constant_bits(text, parser):
    if "'" not in text:
        value = int(text)
        return ["1'b1" if value >> bit & 1 else "1'b0" for bit in range(31, -1, -1)]
    size, rest = text.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width is None:
        parser.fail(f"decimal constant {text} is not read")
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits.extend(["1'bx"] * width)
        else:
            bits.extend("1'b1" if int(digit, 16) >> bit & 1 else "1'b0" for bit in range(width - 1, -1, -1))
    size = int(size) if size else len(bits)
    bits = (["1'b0"] * size + bits)[-size:]
    return bits


def index_of(bit):
    return int(bit[bit.index("[") + 1:-1])


def chain_outputs(module):
    return sorted(port_bits(module, "scan_out"), key=index_of)


def port_bits(module, name):
    if name not in module.ranges:
        return [name]
    high, low = module.ranges[name]
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


# cell pins from the LEF views

def read_lef_pins(paths):
    pins = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                pins[macro][pin] = words[1].lower()
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                del pins[macro][pin]
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return pins


# connectivity of one module

class Netlist:
    def __init__(self, module, modules, cell_pins):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            self.join(left, right)

        self.driver = {}
        for name in module.ports:
            if module.directions[name] == "input":
                for bit in port_bits(module, name):
                    self.drive(self.net(bit), ("port", bit))
        self.connections = {}
        self.masters = {}
        for instance in module.instances:
            directions = self.pin_directions(instance, modules, cell_pins)
            for pin, bits in instance.pins.items():
                if pin not in directions:
                    raise ScanError(f"{module.name}: {instance.name} has no pin {pin} in {instance.master}")
                names = directions[pin][0]
                if len(bits) != len(names):
                    raise ScanError(f"{module.name}: {instance.name}.{pin} takes {len(names)} bits, not {len(bits)}")
                for name, bit in zip(names, bits):
                    net = self.net(bit)
                    self.connections[(instance.name, name)] = net
                    if directions[pin][1] == "output":
                        self.drive(net, ("pin", instance, name))

    def pin_directions(self, instance, modules, cell_pins):
        if instance.master not in self.masters:
            self.masters[instance.master] = self.master_pins(instance, modules, cell_pins)
        return self.masters[instance.master]

    def master_pins(self, instance, modules, cell_pins):
        if instance.master in modules:
            block = modules[instance.master]
            return {name: (port_bits(block, name), block.directions[name]) for name in block.ports}
        if instance.master not in cell_pins:
            raise ScanError(f"{self.module.name}: {instance.master} ({instance.name}) has neither a LEF view "
                            "nor a partition netlist")
        directions = {}
        for pin, direction in cell_pins[instance.master].items():
            bus = re.match(r"^(\w+)\[(\d+)\]$", pin)
            if bus:
                names = directions.setdefault(bus.group(1), ([], direction))[0]
                names.append(pin)
            else:
                directions[pin] = ([pin], direction)
        for names, _ in directions.values():
            names.sort(key=lambda name: -int(name[name.index("[") + 1:-1]) if "[" in name else 0)
        return directions

    def net(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def join(self, left, right):
        left, right = self.net(left), self.net(right)
        if left != right:
            if right.startswith("1'b"):
                left, right = right, left
            self.alias[right] = left

    def drive(self, net, source):
        if net.startswith("1'b"):
            return
        if net in self.driver:
            self.driver[net] = ("several", net)
        else:
            self.driver[net] = source

    def source(self, net):
        if net.startswith("1'b"):
            return ("constant", net)
        return self.driver.get(net, ("none", net))

    def pin_net(self, instance, pin):
        return self.connections.get((instance.name, pin))


def describe(source):
    kind = source[0]
    if kind == "pin":
        return f"{source[1].name} ({source[1].master}) pin {source[2]}"
    if kind == "port":
        return f"port {source[1]}"
    if kind == "constant":
        return f"constant {source[1]}"
    if kind == "several":
        return f"net {source[1]} with more than one driver"
    return f"undriven net {source[1]}"


# chain tracing

class Chain:
    def __init__(self):
        self.start = None
        self.flops = []
        self.clocks = []
        self.inversions = 0
        self.inverters = 0
        self.buffers = 0


def clock_root(netlist, net, cache):
    if net is None:
        return "?an unconnected clock pin"
    path = []
    root = None
    while root is None:
        if net in cache:
            root = cache[net]
            break
        path.append(net)
        source = netlist.source(net)
        if source[0] == "port":
            root = source[1]
        elif source[0] == "pin" and (BUFFER.match(source[1].master) or INVERTER.match(source[1].master)):
            net = netlist.pin_net(source[1], "A")
        elif source[0] == "pin" and CLOCK_GATE.match(source[1].master):
            net = netlist.pin_net(source[1], "CLK")
        else:
            root = "?" + describe(source)
        if net is None or len(path) > 10000:
            root = "?" + describe(source)
    for step in path:
        cache[step] = root
    return root


def trace(netlist, end, blocks, label):
    """Walk back from an output bit to the input port that feeds it."""
    chain = Chain()
    net = netlist.net(end)
    seen = set()
    cache = {}
    while True:
        if net in seen:
            raise ScanError(f"{label} loops back on net {net}")
        seen.add(net)
        source = netlist.source(net)
        if source[0] == "port":
            chain.start = source[1]
            chain.flops.reverse()
            chain.clocks.reverse()
            return chain
        if source[0] != "pin":
            raise ScanError(f"{label} does not close: it runs back into {describe(source)}")
        instance, pin = source[1], source[2]
        master = instance.master
        if SCAN_FLOP.match(master) and pin == "QN":
            chain.flops.append(instance.name)
            chain.clocks.append(clock_root(netlist, netlist.pin_net(instance, "CLK"), cache))
            chain.inversions += 1
            net = netlist.pin_net(instance, "SI")
        elif BUFFER.match(master):
            chain.buffers += 1
            net = netlist.pin_net(instance, "A")
        elif INVERTER.match(master):
            chain.inverters += 1
            chain.inversions += 1
            net = netlist.pin_net(instance, "A")
        elif master in blocks and pin in blocks[master]:
            inner = blocks[master][pin]
            chain.flops.extend(f"{instance.name}/{flop}" for flop in reversed(inner.flops))
            for clock in reversed(inner.clocks):
                if clock.startswith("?"):
                    chain.clocks.append(clock)
                else:
                    chain.clocks.append(clock_root(netlist, netlist.pin_net(instance, clock), cache))
            chain.inversions += inner.inversions
            chain.inverters += inner.inverters
            chain.buffers += inner.buffers
            net = netlist.pin_net(instance, inner.start)
        else:
            if fnmatch.fnmatchcase(instance.name, SYNCHRONIZER):
                raise ScanError(f"{label} ends on synchronizer stage {instance.name} ({master})")
            raise ScanError(f"{label} does not close: it runs back into {describe(source)}")
        if net is None:
            raise ScanError(f"{label}: {instance.name} has nothing on its input")


def trace_level(module, modules, cell_pins, blocks):
    """Trace every chain of a module, scan_in[k] to scan_out[k]; return them by output bit."""
    for port in ("scan_in", "scan_out"):
        if port not in module.directions:
            raise ScanError(f"{module.name} has no {port} port")
    inputs = port_bits(module, "scan_in")
    outputs = port_bits(module, "scan_out")
    if len(inputs) != len(outputs):
        raise ScanError(f"{module.name}: scan_in has {len(inputs)} bits and scan_out {len(outputs)}")

    netlist = Netlist(module, modules, cell_pins)
    chains = {}
    owner = {}
    shared = {}
    failures = []
    for output in chain_outputs(module):
        index = index_of(output)
        label = f"{module.name} chain {index}"
        try:
            chain = trace(netlist, output, blocks, label)
        except ScanError as error:
            failures.append(str(error))
            continue
        if chain.start != f"scan_in[{index}]":
            failures.append(f"{label} does not close: scan_out[{index}] is fed from {chain.start}")
        for position, flop in enumerate(chain.flops):
            if flop in owner:
                shared.setdefault((index, owner[flop]), []).append(flop)
            owner[flop] = index
            if fnmatch.fnmatchcase(flop.split("/")[-1], SYNCHRONIZER):
                where = "ends" if position == len(chain.flops) - 1 else f"has at position {position}"
                failures.append(f"{label} {where} on synchronizer stage {flop}")
        roots = sorted(set(chain.clocks))
        unknown = [root for root in roots if root.startswith("?")]
        if unknown:
            failures.append(f"{label}: a flop clock does not reach a clock port, it stops at {unknown[0][1:]}")
        elif len(roots) > 1:
            first = next(i for i, clock in enumerate(chain.clocks) if clock != chain.clocks[0])
            failures.append(f"{label} changes clock from {chain.clocks[0]} to {chain.clocks[first]} "
                            f"at {chain.flops[first]}")
        if not chain.flops:
            failures.append(f"{label} holds no flop")
        chains[output] = chain

    for (index, other), flops in shared.items():
        failures.append(f"{module.name} chain {index} shares {len(flops)} flops with chain {other}, "
                        f"the first {flops[0]}")

    expected = set()
    for instance in module.instances:
        if SCAN_FLOP.match(instance.master):
            expected.add(instance.name)
        elif instance.master in blocks:
            for inner in blocks[instance.master].values():
                expected.update(f"{instance.name}/{flop}" for flop in inner.flops)
    missing = sorted(expected - set(owner))
    if missing:
        failures.append(f"{module.name}: {len(missing)} scan flops are on no chain, for example {missing[0]}")
    if failures:
        raise ScanError("\n".join(failures))
    return chains


# outputs

def wrappers(netlists, cell_pins):
    lines = ["// generated by scripts/scan_shift.py: each Vt variant wraps the RVT cell model", ""]
    masters = sorted({instance.master for module in netlists for instance in module.instances})
    for master in masters:
        variant = VT_VARIANT.match(master)
        if not variant:
            continue
        if master not in cell_pins:
            raise ScanError(f"no LEF view of {master}")
        pins = list(cell_pins[master])
        lines.append(f"module {master} ({', '.join(pins)});")
        for pin in pins:
            lines.append(f"  {cell_pins[master][pin]} {pin};")
        connections = ", ".join(f".{pin}({pin})" for pin in pins)
        lines.append(f"  {variant.group(1)}R u_cell ({connections});")
        lines.append("endmodule")
        lines.append("")
    return "\n".join(lines)


def testbench(template, module, chains, margin, seed):
    ordered = [chains[bit] for bit in chain_outputs(module)]
    clocks = sorted({chain.clocks[0] for chain in ordered})
    missing = [name for name in ("scan_en", "test_mode") if name not in module.directions]
    if missing:
        raise ScanError(f"{module.name} has no {' or '.join(missing)} port")

    connections = []
    for name in module.ports:
        direction = module.directions[name]
        width = len(port_bits(module, name))
        if name in clocks:
            value = "clk"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif name in HELD_INPUTS:
            value = f"1'b{HELD_INPUTS[name]}"
        elif direction == "input":
            value = f"{width}'d0"
        else:
            value = ""
        connections.append(f"    .{name} ({value})")

    values = {
        "LEVEL": module.name,
        "CHAINS": str(len(ordered)),
        "MARGIN": str(margin),
        "SEED": f"64'h{seed:016x}",
        "LENGTHS": ", ".join(str(len(chain.flops)) for chain in ordered),
        "INVERTS": ", ".join(f"1'b{chain.inversions % 2}" for chain in ordered),
        "LONGEST": str(max(len(chain.flops) for chain in ordered)),
        "CONNECTIONS": ",\n".join(connections),
    }
    text = template
    for key, value in values.items():
        text = text.replace(f"@{key}@", value)
    leftover = re.search(r"@[A-Z]+@", text)
    if leftover:
        raise ScanError(f"template field {leftover.group()} has no value")
    return "// generated by scripts/scan_shift.py from tests/scan/scan_shift_tb.sv.in\n" + text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="module of the level, dof_stripe or dof_engine")
    parser.add_argument("netlist", help="gate netlist of the level")
    parser.add_argument("--partition", action="append", default=[],
                        help="gate netlist of a block that the level instantiates")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of the cells and memories")
    parser.add_argument("--out", required=True, help="folder for the testbench and the cell wrappers")
    parser.add_argument("--margin", type=int, default=64, help="bits compared on each chain")
    parser.add_argument("--seed", type=lambda text: int(text, 0), default=0x5EED5CA4D0F00001)
    parser.add_argument("--template", default=str(Path(__file__).resolve().parent.parent
                                                  / "tests/scan/scan_shift_tb.sv.in"))
    arguments = parser.parse_args()

    out = Path(arguments.out)
    try:
        # a bench left from an earlier netlist must never run
        out.mkdir(parents=True, exist_ok=True)
        for name in ("scan_shift_tb.sv", "cells_vt.v"):
            (out / name).unlink(missing_ok=True)

        cell_pins = read_lef_pins(arguments.lef)
        blocks = {}
        modules = {}
        for path in arguments.partition:
            found = Parser(path).modules()
            if not found:
                raise ScanError(f"{path} holds no module")
            for name, block in found.items():
                chains = trace_level(block, modules, cell_pins, blocks)
                blocks[name] = chains
                modules[name] = block
                report(block, chains, path)
        levels = Parser(arguments.netlist).modules()
        if arguments.level not in levels:
            raise ScanError(f"{arguments.netlist} holds no module {arguments.level}")
        level = levels[arguments.level]
        modules.update(levels)
        chains = trace_level(level, modules, cell_pins, blocks)
        report(level, chains, arguments.netlist)

        template = Path(arguments.template).read_text()
        (out / "scan_shift_tb.sv").write_text(testbench(template, level, chains, arguments.margin, arguments.seed))
        (out / "cells_vt.v").write_text(wrappers(modules.values(), cell_pins))
    except (ScanError, OSError) as error:
        print(f"SCAN CHAIN ERROR\n{error}", file=sys.stderr)
        return 1
    return 0


def report(module, chains, path):
    print(f"{module.name} from {path}")
    print(f"  {'chain':>5} {'clock':<8} {'flops':>6} {'inverters':>9} {'buffers':>7} {'parity':<8} first and last flop")
    total = 0
    for bit in chain_outputs(module):
        chain = chains[bit]
        parity = "inverts" if chain.inversions % 2 else "keeps"
        index = index_of(bit)
        print(f"  {index:>5} {chain.clocks[0]:<8} {len(chain.flops):>6} {chain.inverters:>9} {chain.buffers:>7} "
              f"{parity:<8} {chain.flops[0]} .. {chain.flops[-1]}")
        total += len(chain.flops)
    print(f"  {len(chains)} chains, {total} flops")


if __name__ == "__main__":
    sys.exit(main())
