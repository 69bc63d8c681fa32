#!/usr/bin/env python3
"""Every partition input of a die top has exactly one driver."""
import argparse
import re
import sys


class CheckError(Exception):
    pass


# Verilog reading

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|'[01xXzZ]|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;:.=#])
""", re.VERBOSE)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    found = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"cannot read line {line} near {text[position:position + 30]!r}")
        position = match.end()
        if match.lastgroup == "space":
            continue
        value = match.group()
        if match.lastgroup == "escaped":
            value = value[1:]
        found.append((match.lastgroup, value))
    return found


def constant_bits(text):
    if re.fullmatch(r"'[01xXzZ]", text):
        return [("fill", text[1].lower())]
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])(.+)", text)
    if not match:
        return [("const", int(text) & 1)]
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = []
        for digit in digits:
            bits += list(digit * 4) if digit in "xz?" else list(format(int(digit, 16), "04b"))
    elif base == "o":
        bits = []
        for digit in digits:
            bits += list(digit * 3) if digit in "xz?" else list(format(int(digit, 8), "03b"))
    else:
        bits = list(format(int(digits), "b")) if digits.isdigit() else ["x"]
    bits = (["0"] * width + bits)[-width:]
    return [("const", bit) for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> direction
        self.ranges = {}       # name -> (msb, lsb) for vectors
        self.instances = []    # (master, name, {pin: [bits, msb first]})
        self.assigns = []      # (left bits, right bits)


class Reader:
    def __init__(self, text):
        self.items = tokens(text)
        self.at = 0

    def peek(self, offset=0):
        index = self.at + offset
        return self.items[index] if index < len(self.items) else (None, None)

    def take(self, expected=None):
        if self.at >= len(self.items):
            raise CheckError("netlist ends early")
        kind, value = self.items[self.at]
        if expected is not None and value != expected:
            raise CheckError(f"expected {expected!r}, read {value!r} (token {self.at})")
        self.at += 1
        return kind, value

    def skip_to(self, value):
        while self.take()[1] != value:
            pass

    def range_(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.at < len(self.items):
            kind, value = self.take()
            if value == "module":
                module = self.module()
                found[module.name] = module
        return found

    def skip_group(self):
        self.take("(")
        depth = 1
        while depth:
            value = self.take()[1]
            depth += {"(": 1, ")": -1}.get(value, 0)

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group()
        if self.peek()[1] == "(":
            self.header(module)
        self.take(";")
        while True:
            kind, value = self.take()
            if value == "endmodule":
                return module
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, value)
            elif value == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif kind in ("name", "escaped"):
                self.instance(module, value)
            else:
                raise CheckError(f"module {module.name}: cannot read statement at {value!r}")

    def header(self, module):
        self.take("(")
        direction = vector = None
        while self.peek()[1] != ")":
            value = self.peek()[1]
            if value in ("input", "output", "inout"):
                direction = self.take()[1]
                vector = None
                while self.peek()[1] in ("wire", "logic", "reg", "signed"):
                    self.take()
                if self.peek()[1] == "[":
                    vector = self.range_()
            name = self.take()[1]
            if direction:
                module.ports[name] = direction
                if vector:
                    module.ranges[name] = vector
            if self.peek()[1] == ",":
                self.take()
        self.take(")")

    def declaration(self, module, keyword):
        if self.peek()[1] == "wire":
            self.take()
        vector = self.range_() if self.peek()[1] == "[" else None
        while True:
            name = self.take()[1]
            if keyword in ("input", "output", "inout"):
                module.ports[name] = keyword
            if vector:
                module.ranges[name] = vector
            if self.take()[1] == ";":
                return

    def instance(self, module, master):
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group()
        name = self.take()[1]
        self.take("(")
        pins = {}
        if self.peek()[1] != ")":
            while True:
                if self.peek()[1] != ".":
                    raise CheckError(f"instance {name}: only named connections are read")
                self.take(".")
                pin = self.take()[1]
                self.take("(")
                pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
                self.take(")")
                if self.take()[1] == ")":
                    break
        else:
            self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        self.take()
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            lsb = msb
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take()[1])
            self.take("]")
            return [("net", f"{value}[{b}]") for b in span(msb, lsb)]
        if value in module.ranges:
            msb, lsb = module.ranges[value]
            return [("net", f"{value}[{b}]") for b in span(msb, lsb)]
        return [("net", value)]


def span(msb, lsb):
    return range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1)


# Port directions of each master

def split_bit(name):
    match = re.fullmatch(r"(.+?)\\?\[(\d+)\\?\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def lef_directions(path, masters):
    """Signal pin directions of every macro in a LEF, by bit."""
    macro = pin = None
    use = direction = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                masters.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin, use, direction = words[1].replace("\\", ""), "SIGNAL", None
            elif words[0] == "DIRECTION" and pin:
                direction = words[1].rstrip(";").lower()
            elif words[0] == "USE" and pin:
                use = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1 and pin and words[1].replace("\\", "") == pin:
                if use in ("SIGNAL", "CLOCK"):
                    if direction is None:
                        raise CheckError(f"{path}: pin {pin} of {macro} has no direction")
                    masters[macro][pin] = direction
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None


def verilog_directions(path, masters):
    for name, module in Reader(open(path).read()).modules().items():
        bits = {}
        for port, direction in module.ports.items():
            if port in module.ranges:
                for b in span(*module.ranges[port]):
                    bits[f"{port}[{b}]"] = direction
            else:
                bits[port] = direction
        masters[name] = bits


# Check

def pin_bits(master, pin, directions):
    """Bit names of one instance pin, msb first, as the master declares them."""
    ports = directions[master]
    if pin in ports:
        return [pin]
    found = [(bit, name) for name in ports for base, bit in [split_bit(name)] if base == pin and bit is not None]
    if not found:
        raise CheckError(f"{master} has no pin {pin}")
    return [name for bit, name in sorted(found, reverse=True)]


def check(netlist, design, directions, limit):
    modules = Reader(open(netlist).read()).modules()
    if design not in modules:
        raise CheckError(f"{netlist} has no module {design}")
    top = modules[design]

    # Nets joined by assigns
    parent = {}

    def find(bit):
        while parent.get(bit, bit) != bit:
            bit = parent[bit]
        return bit

    for index, (left, right) in enumerate(top.assigns):
        if len(right) == 1 and right[0][0] == "fill":
            right = [("const", right[0][1])] * len(left)
            top.assigns[index] = (left, right)
        if len(left) != len(right):
            raise CheckError(f"assign of {len(right)} bits to {len(left)}")
        for a, b in zip(left, right):
            if a[0] == "net" and b[0] == "net":
                parent[find(a)] = find(b)

    drivers = {}
    loads = []
    for port, direction in top.ports.items():
        bits = [f"{port}[{b}]" for b in span(*top.ranges[port])] if port in top.ranges else [port]
        if direction == "input":
            for bit in bits:
                drivers.setdefault(find(("net", bit)), []).append(f"port {bit}")
    constants = {}
    for left, right in top.assigns:
        for a, b in zip(left, right):
            if b[0] == "const" and a[0] == "net":
                constants[find(a)] = b[1]

    for master, name, pins in top.instances:
        if master not in directions:
            raise CheckError(f"no port directions for {master} (instance {name})")
        connected = set()
        for pin, expression in pins.items():
            bits = pin_bits(master, pin, directions)
            if len(expression) == 1 and expression[0][0] == "fill":
                expression = [("const", expression[0][1])] * len(bits)
            if expression and len(expression) != len(bits):
                raise CheckError(f"{name}.{pin}: {len(expression)} bits joined to a pin of {len(bits)}")
            for bit, net in zip(bits, expression):
                connected.add(bit)
                direction = directions[master][bit]
                if direction == "output":
                    if net[0] == "net":
                        drivers.setdefault(find(net), []).append(f"{name}/{bit}")
                elif direction == "input":
                    loads.append((f"{name}/{bit}", find(net) if net[0] == "net" else net))
        for bit, direction in directions[master].items():
            if direction == "input" and bit not in connected:
                loads.append((f"{name}/{bit}", None))

    undriven = []
    constant = []
    for pin, net in loads:
        if net is None:
            undriven.append(f"{pin} (unconnected)")
        elif net[0] == "const":
            constant.append(f"{pin} (1'b{net[1]}, no cell drives it)")
        elif not drivers.get(net) and net in constants:
            constant.append(f"{pin} (net {net[1]} assigned 1'b{constants[net]}, no cell drives it)")
        elif not drivers.get(net):
            undriven.append(f"{pin} (net {net[1]})")
    shared = sorted((net[1], sources) for net, sources in drivers.items() if len(sources) > 1)

    print(f"check_driven: {design}: {len(top.instances)} instances, {len(loads)} input pins, "
          f"{len(undriven)} undriven, {len(constant)} on a constant, {len(shared)} nets with several drivers")
    per_instance = {}
    for text in undriven + constant:
        instance = text.split("/", 1)[0]
        per_instance[instance] = per_instance.get(instance, 0) + 1
    if per_instance:
        print("  by instance: " + ", ".join(f"{name} {count}" for name, count in sorted(per_instance.items())))
    for text in (undriven + constant)[:limit]:
        print(f"  undriven {text}")
    for net, sources in shared[:limit]:
        print(f"  several drivers on {net}: {', '.join(sources)}")
    if not loads:
        raise CheckError("no partition input pin found")
    return not (undriven or constant or shared)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="die-top Verilog")
    parser.add_argument("--design", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF with the masters' pins")
    parser.add_argument("--verilog", action="append", default=[], help="Verilog with the masters' ports")
    parser.add_argument("--show", type=int, default=10, help="names listed per finding")
    args = parser.parse_args()
    try:
        directions = {}
        for path in args.lef:
            lef_directions(path, directions)
        for path in args.verilog:
            verilog_directions(path, directions)
        good = check(args.netlist, args.design, directions, args.show)
    except (CheckError, OSError, ValueError) as error:
        print(f"check_driven: error: {error}", file=sys.stderr)
        return 2
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
