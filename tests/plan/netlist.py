"""Reader for the structural Verilog that d2dplan writes."""

import pathlib
import re

# ASAP7 cell pins, typed in from the kit's standard-cell LEF
BUFFER_CELL, BUFFER_IN, BUFFER_OUT = "BUFx2_ASAP7_75t_R", "A", "Y"
TIE_CELL, TIE_OUT = "TIELOx1_ASAP7_75t_R", "L"
CONSTANT = re.compile(r"\d*'[sS]?[bBoOdDhH]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>\\\S+|[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[(){}\[\]:;,.])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = ("input", "output", "inout", "wire")


class NetlistError(AssertionError):
    pass


class Instance:
    def __init__(self, cell, name, line):
        self.cell = cell
        self.name = name
        self.line = line
        self.connections = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.constants = []

    def bits(self, name):
        """Bit names of a port or wire, most significant first."""
        if name not in self.ranges:
            raise NetlistError(f"module {self.name}: {name} is not declared")
        span = self.ranges[name]
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def tokenize(text, path):
    tokens = []
    position, line = 0, 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        if self.index >= len(self.tokens):
            return ("end", "", -1)
        return self.tokens[self.index]

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind) \
                or token[0] == "end":
            wanted = value or kind
            raise NetlistError(f"{self.path}:{token[2]}: expected {wanted}, found {token[1]!r}")
        self.index += 1
        return token

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            module = self.module()
            if module.name in found:
                raise NetlistError(f"{self.path}: module {module.name} defined twice")
            found[module.name] = module
        return found

    def module(self):
        self.take("module")
        module = Module(self.take(kind="name")[1])
        self.take("(")
        while self.peek()[1] != ")":
            module.port_order.append(self.take(kind="name")[1])
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            if self.peek()[1] in DECLARATIONS:
                self.declaration(module)
            else:
                self.instance(module)
        self.take("endmodule")
        undeclared = [p for p in module.port_order if p not in module.directions]
        if undeclared:
            raise NetlistError(f"{self.path}: module {module.name} gives no direction for {undeclared}")
        return module

    def declaration(self, module):
        keyword = self.take()[1]
        span = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take(kind="number")[1])
            self.take(":")
            lsb = int(self.take(kind="number")[1])
            self.take("]")
            span = (msb, lsb)
        while True:
            token = self.take(kind="name")
            if token[1] in module.ranges:
                raise NetlistError(f"{self.path}:{token[2]}: {token[1]} declared twice")
            module.ranges[token[1]] = span
            if keyword != "wire":
                module.directions[token[1]] = keyword
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, module):
        cell = self.take(kind="name")
        instance = Instance(cell[1], self.take(kind="name")[1], cell[2])
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take(kind="name")[1]
            if pin in instance.connections:
                raise NetlistError(f"{self.path}:{cell[2]}: pin {pin} of {instance.name} connected twice")
            self.take("(")
            instance.connections[pin] = None if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def expression(self, module):
        """Bits of one connection, most significant first; constants become ('const', text)."""
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if token[0] in ("constant", "number"):
            self.take()
            module.constants.append((token[1], token[2]))
            size = token[1].split("'")[0] if token[0] == "constant" else ""
            return [("const", token[1])] * (int(size) if size else 1)
        name = self.take(kind="name")[1]
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        high = int(self.take(kind="number")[1])
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take(kind="number")[1])
        self.take("]")
        declared = module.bits(name)
        step = -1 if high >= low else 1
        bits = [f"{name}[{i}]" for i in range(high, low + step, step)]
        missing = [b for b in bits if b not in declared]
        if missing:
            raise NetlistError(f"{self.path}: {missing} outside the declared range of {name}")
        return bits


def read(path):
    path = pathlib.Path(path)
    return Parser(tokenize(path.read_text(), path), path).modules()


class Wrapper:
    """A feedthrough wrapper: the master as u_core, one buffer a pass-through bit
    and one tie cell a bit of each tie output."""

    def __init__(self, path, name, master):
        modules = read(path)
        self.path = path
        self.name = name
        if self.name not in modules:
            raise NetlistError(f"{path}: no module {self.name}")
        self.module = modules[self.name]
        self.forward = {}
        self.ties = {}
        self.core = None
        for instance in self.module.instances:
            if instance.cell == BUFFER_CELL:
                source = self.single(instance, BUFFER_IN)
                target = self.single(instance, BUFFER_OUT)
                if self.module.directions.get(source.split("[")[0]) != "input" or \
                        self.module.directions.get(target.split("[")[0]) != "output":
                    raise NetlistError(f"{path}: {instance.name} does not join an input port to an output port")
                if source in self.forward or target in self.forward.values():
                    raise NetlistError(f"{path}: {source} or {target} on two pass-through buffers")
                self.forward[source] = target
            elif instance.cell == TIE_CELL:
                tie = self.single(instance, TIE_OUT)
                if self.module.directions.get(tie.split("[")[0]) != "output" or tie in self.ties:
                    raise NetlistError(f"{path}: {instance.name} does not drive an output port of its own")
                self.ties[tie] = instance.name
            elif instance.cell == master and instance.name == "u_core":
                self.core = instance
            else:
                raise NetlistError(f"{path}: unexpected instance {instance.cell} {instance.name}")
        if self.core is None:
            raise NetlistError(f"{path}: master {master} is not instantiated as u_core")
        for pin, bits in self.core.connections.items():
            if bits != self.module.bits(pin):
                raise NetlistError(f"{path}: u_core pin {pin} is not joined to the wrapper port {pin}")
        self.backward = {target: source for source, target in self.forward.items()}

        # Each tie output is named after a pass-through input and covers all of its bits.
        self.tie_of = {}
        for bus in sorted({bit.split("[")[0] for bit in self.ties}):
            channel = bus.removesuffix("_tie")
            bits = self.module.bits(bus)
            if channel == bus or channel not in self.module.ranges or \
                    [b.replace(bus, channel, 1) for b in bits] != self.module.bits(channel):
                raise NetlistError(f"{path}: tie output {bus} is not named after an input bus of its width")
            for bit in bits:
                if bit not in self.ties:
                    raise NetlistError(f"{path}: tie output bit {bit} has no tie cell")
                source = bit.replace(bus, channel, 1)
                if source not in self.forward:
                    raise NetlistError(f"{path}: tie output {bit} stands beside {source}, which is no pass-through input")
                self.tie_of[source] = bit

    def single(self, instance, pin):
        bits = instance.connections.get(pin)
        if not bits or len(bits) != 1 or isinstance(bits[0], tuple):
            raise NetlistError(f"{self.path}: pin {pin} of {instance.name} is not one net bit")
        return bits[0]

    def channel_ports(self):
        return set(self.forward) | set(self.forward.values())

    def extra_ports(self):
        """Ports that are neither the master's own nor a pass-through end."""
        channel = {bit.split("[")[0] for bit in self.channel_ports() | set(self.ties)}
        return [port for port in self.module.port_order
                if port not in self.core.connections and port not in channel]

    def partner(self, bit):
        return self.forward.get(bit) or self.backward.get(bit)


class DieTop:
    """The rewritten die-top netlist of one die, bit by bit."""

    def __init__(self, plan, die):
        self.plan = plan
        self.die = die
        export = plan.exports[die]
        entry = plan.changes["dies"][die]
        self.path = plan.out / entry["netlist"]
        self.text = self.path.read_text()
        modules = read(self.path)
        if export["design"] not in modules:
            raise NetlistError(f"{self.path}: no module {export['design']}")
        self.module = modules[export["design"]]
        self.port_bits = {bit for port in self.module.directions for bit in self.module.bits(port)}

        self.masters = export["masters"]
        self.hardened = {}
        self.wrappers = {}
        for master, change in plan.changes["masters"].items():
            if master not in self.masters:
                continue
            self.hardened[change["hardened_as"]] = master
            if "wrapper" in change:
                self.wrappers[change["hardened_as"]] = Wrapper(plan.out / change["wrapper"],
                                                               change["hardened_as"], master)
        for master in self.masters:
            self.hardened.setdefault(master, master)

        placed = {i["name"]: i["master"] for i in export["instances"]}
        renamed = {master: name for name, master in self.hardened.items() if name != master}
        self.cells = {}
        self.net_pins = {}
        self.pin_nets = {}
        for instance in self.module.instances:
            master = placed.get(instance.name)
            if master is None or instance.cell != renamed.get(master, master):
                raise NetlistError(f"{self.path}: {instance.name} is a {instance.cell}, "
                                   f"the export places {master} there")
            self.cells[instance.name] = instance.cell
            for pin, bits in instance.connections.items():
                if bits is None:
                    continue
                pin_bits = self.pin_bits(instance.cell, pin)
                if len(pin_bits) != len(bits):
                    raise NetlistError(f"{self.path}: {instance.name}.{pin} has {len(pin_bits)} bits, "
                                   f"connected to {len(bits)}")
                for pin_bit, net in zip(pin_bits, bits):
                    if isinstance(net, tuple):
                        continue
                    self.pin_nets[(instance.name, pin_bit)] = net
                    self.net_pins.setdefault(net, []).append((instance.name, pin_bit))

    def is_connected(self, instance, bit):
        """Whether a pin bit sits on a net that reaches a die port or another pin."""
        net = self.pin_nets.get((instance, bit))
        if net is None:
            return False
        return net in self.port_bits or len(self.net_pins[net]) > 1

    def follow(self, port_bit):
        """Everything one die port bit reaches through nets and pass-through buffers.

        Returns the pass-throughs crossed, as (instance, near pin, far pin), and
        the other pins reached, as (instance, pin).
        """
        if port_bit not in self.port_bits:
            raise NetlistError(f"{self.path}: {port_bit} is no port bit of {self.module.name}")
        crossed, ends = [], []
        seen_nets, seen_pins = {port_bit}, set()
        queue = [port_bit]
        while queue:
            net = queue.pop(0)
            for pin in self.net_pins.get(net, []):
                if pin in seen_pins:
                    continue
                seen_pins.add(pin)
                instance, bit = pin
                wrapper = self.wrappers.get(self.cells[instance])
                partner = wrapper.partner(bit) if wrapper else None
                if partner is None:
                    ends.append(pin)
                    continue
                seen_pins.add((instance, partner))
                crossed.append((instance, bit, partner))
                far = self.pin_nets.get((instance, partner))
                if far is not None and far not in seen_nets:
                    seen_nets.add(far)
                    queue.append(far)
        return crossed, ends

    def pin_bits(self, cell, pin):
        if cell in self.wrappers:
            return self.wrappers[cell].module.bits(pin)
        ports = [p for p in self.masters[self.hardened[cell]]["ports"] if p["bus"] == pin]
        if not ports:
            raise NetlistError(f"{self.path}: {cell} has no port {pin}")
        if len(ports) == 1 and ports[0]["bit"] is None:
            return [pin]
        return [p["name"] for p in sorted(ports, key=lambda p: -p["bit"])]

    def trace(self, signal):
        """Stages of one bond signal from the bond pin to its register, as (instance, near pin, far pin)."""
        if signal.split("[")[0] not in self.module.directions:
            raise NetlistError(f"{self.path}: {signal} is no port of {self.module.name}")
        stages = []
        net = signal
        came_from = None
        while True:
            pins = [p for p in self.net_pins.get(net, []) if p != came_from]
            if len(pins) != 1:
                raise NetlistError(f"{self.path}: net {net} of {signal} reaches {len(pins)} further pins: {pins}")
            instance, pin = pins[0]
            wrapper = self.wrappers.get(self.cells[instance])
            partner = wrapper.partner(pin) if wrapper else None
            if partner is None:
                stages.append((instance, pin, None))
                return stages
            stages.append((instance, pin, partner))
            if (instance, partner) not in self.pin_nets:
                raise NetlistError(f"{self.path}: {instance}.{partner} of {signal} is unconnected")
            came_from = (instance, partner)
            net = self.pin_nets[came_from]
            if len(stages) > len(self.cells):
                raise NetlistError(f"{self.path}: {signal} runs in a loop")
