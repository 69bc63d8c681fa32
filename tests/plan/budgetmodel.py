"""Budget split of every transfer, recomputed from the specification's rules."""

import math
import pathlib
import re
from fractions import Fraction

import netlist
import planlib

SDC_PORT = re.compile(
    r"set_(?P<kind>input|output)_delay -(?P<bound>max|min) (?P<value>-?\d+) -clock (?P<clock>\S+) "
    r"\[get_ports \{(?P<port>[^{}]+)\}\]$")
SDC_PATH = re.compile(
    r"set_(?P<bound>max|min)_delay (?P<value>-?\d+) -from \[get_ports \{(?P<source>[^{}]+)\}\] "
    r"-to \[get_ports \{(?P<target>[^{}]+)\}\]$")

# Lines for the ports outside the plan, which test_package.py checks. They
# follow one of these headers to the end of the file.
OUTSIDE_HEADERS = ("# package ports", "# reset ", "# clock at the partition pin")
OUTSIDE_FORMS = [
    SDC_PORT,
    re.compile(r"set_max_delay -ignore_clock_latency \d+ -from \[get_ports \{[^{}]+\}\]$"),
    re.compile(r"set_false_path -hold -from \[get_ports \{[^{}]+\}\]$"),
    re.compile(r"set_clock_transition \d+ \[get_clocks \S+\]$"),
    re.compile(r"set_clock_latency -source -?\d+ \[get_clocks \S+\]$"),
]


class CheckError(AssertionError):
    pass


def parse_sdc_line(text):
    """(key, value, span of the value) of one budget line, or None.

    A key is ('delay', input or output, max or min, port) or
    ('path', max or min, from port, to port).
    """
    port = SDC_PORT.match(text)
    if port:
        return ("delay", port["kind"], port["bound"], port["port"]), int(port["value"]), port.span("value")
    through = SDC_PATH.match(text)
    if through:
        key = ("path", through["bound"], through["source"], through["target"])
        return key, int(through["value"]), through.span("value")
    return None


def read_sdc(path):
    """Budget lines of one SDC as {key: value}, and the clocks it names."""
    lines, clocks = {}, set()
    outside = False
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        text = line.strip()
        outside = outside or text.startswith(OUTSIDE_HEADERS)
        if not text or text.startswith("#"):
            continue
        if outside:
            if not any(form.match(text) for form in OUTSIDE_FORMS):
                raise CheckError(f"{path}:{number}: line not in the outside port form: {line!r}")
            continue
        parsed = parse_sdc_line(text)
        if parsed is None:
            raise CheckError(f"{path}:{number}: line not in the budget SDC form: {line!r}")
        key, value, _ = parsed
        if key in lines:
            raise CheckError(f"{path}:{number}: second line for {key}")
        if key[0] == "delay":
            clocks.add(SDC_PORT.match(text)["clock"])
        lines[key] = value
    return lines, clocks


def corner_ratio(timing):
    """The bump plan's hold_corner_ratio as an exact decimal, 1 without the key."""
    value = timing.get("hold_corner_ratio", 1)
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise CheckError(f"timing.hold_corner_ratio {value!r} is not a number")

    # Take the decimal written in the file, not the nearest binary double,
    # so that a product such as 0.58 x 50 ps stays exactly 29 ps.
    ratio = Fraction(repr(value))
    if not 0 < ratio <= 1:
        raise CheckError(f"timing.hold_corner_ratio {value} is not above 0 and at most 1")
    return ratio


class Geometry:
    """Die-frame points of the planned pins and of the registers of one die."""

    def __init__(self, plan, die):
        export = plan.exports[die]
        self.instances = {i["name"]: i for i in export["instances"]}
        self.masters = export["masters"]
        self.pins = {}
        for master, change in plan.changes["masters"].items():
            for pin in change["pins"]:
                x0, y0, x1, y1 = pin["rect_nm"]
                self.pins[(master, pin["port"])] = (Fraction(x0 + x1, 2), Fraction(y0 + y1, 2))

    def place(self, instance_name, point):
        instance = self.instances[instance_name]
        size = self.masters[instance["master"]]["size_nm"]
        return planlib.instance_point(instance, size, point)

    def pin(self, instance_name, port):
        master = self.instances[instance_name]["master"]
        if (master, port) not in self.pins:
            raise CheckError(f"change list places no pin for {master} port {port}")
        return self.place(instance_name, self.pins[(master, port)])

    def register(self, instance_name, port):
        master = self.instances[instance_name]["master"]
        registers = self.masters[master]["registers"]
        if port not in registers:
            raise CheckError(f"export gives no register for {master} port {port}")
        return self.place(instance_name, registers[port])


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Side:
    """One die's part of a transfer, its partitions in signal order."""

    def __init__(self, die, stages, launch, geometry, timing):
        self.die = die
        self.launch = launch
        wire = Fraction(str(timing["wire_delay_ps_per_um"])) / 1000
        register_delay = Fraction(timing["register_delay_ps"])
        feedthrough = Fraction(timing["feedthrough_delay_ps"])

        # Register end first
        parts = []
        for instance, near, far in reversed(stages):
            start = geometry.register(instance, near) if far is None else geometry.pin(instance, far)
            end = geometry.pin(instance, near)
            length = manhattan(start, end)
            fixed = register_delay if far is None else feedthrough
            parts.append({"instance": instance, "near": near, "far": far, "start": start, "end": end,
                          "length_nm": length, "estimate": fixed + wire * length})

        # The hop from an edge pin to the facing pin of the neighbour is die-top
        # wire and no partition's part, so it stays out of the route length.
        self.hops_nm = sum(manhattan(a["end"], b["start"]) for a, b in zip(parts, parts[1:]))

        if not launch:
            parts.reverse()
        self.parts = parts
        self.length_nm = sum(p["length_nm"] for p in parts)
        self.passes = sum(1 for p in parts if p["far"] is not None)
        self.estimate = register_delay + wire * self.length_nm + feedthrough * self.passes

        for part in parts:
            part["data"] = part["estimate"]
            if part["far"] is None and not launch:
                part["data"] -= register_delay
        self.data = sum(p["data"] for p in parts)

    def room(self):
        return sum(p["bound"] for p in self.parts)


def split_share(parts, weight, key, total):
    whole = sum(p[weight] for p in parts)
    given = 0
    for part in parts[:-1]:
        part[key] = math.floor(total * part[weight] / whole) if whole else 0
        given += part[key]
    parts[-1][key] = total - given


def split_bounded(parts, total):
    """Split a die's hold share in proportion to its stages' bounds, each stage at most its bound.

    Stages that the split puts over their bound take the bound, and the rest
    is split again over the others. Returns the stages held at their bound.
    """
    free = list(parts)
    held = []
    left = total
    while free:
        split_share(free, "bound", "hold", left)
        over = [p for p in free if p["hold"] > p["bound"]]
        if not over:
            return held
        for part in over:
            part["hold"] = part["bound"]
            left -= part["bound"]
        held += over
        free = [p for p in free if p not in over]
    if left:
        raise CheckError(f"{left} ps of hold left over once every stage took its bound")
    return held


class Transfer:
    def __init__(self, signal, launch, capture, timing, period, skew):
        self.signal = signal
        self.launch = launch
        self.capture = capture
        self.skew = skew
        self.available = period - timing["bond_delay_ps"] - skew
        self.hold = skew + timing["hold_margin_ps"]

        total = launch.estimate + capture.estimate
        self.setup_launch = math.floor(self.available * launch.estimate / total)
        self.setup_capture = self.available - self.setup_launch
        split_share(launch.parts, "estimate", "setup", self.setup_launch)
        split_share(capture.parts, "estimate", "setup", self.setup_capture)

        # Hold by data path, before the bounds
        data = launch.data + capture.data
        self.hold_launch = math.ceil(self.hold * launch.data / data) if data else self.hold
        self.hold_capture = self.hold - self.hold_launch

    def sides(self):
        return (self.launch, self.capture)

    def hold_of(self, side):
        return self.hold_launch if side is self.launch else self.hold_capture

    def settle_hold(self):
        """Hand a die's hold beyond its room to the other die, then split each die's share within the bounds.

        Returns the die that gave hold away with its share before and after,
        or None, and the stages held at their bound.
        """
        if self.hold > self.launch.room() + self.capture.room():
            raise CheckError(f"{self.signal}: hold need {self.hold} ps is beyond the "
                             f"{self.launch.room() + self.capture.room()} ps of its stages' bounds, "
                             f"and the plan was not refused")
        move = None
        for side, other in ((self.launch, self.capture), (self.capture, self.launch)):
            excess = self.hold_of(side) - side.room()
            if excess > 0:
                move = (side, self.hold_of(side), side.room())
                self.hold_launch += -excess if side is self.launch else excess
                self.hold_capture += excess if side is self.launch else -excess
        held = split_bounded(self.launch.parts, self.hold_launch)
        held += split_bounded(self.capture.parts, self.hold_capture)
        return move, held

    def share(self, die):
        side = self.launch if self.launch.die == die else self.capture
        if side is self.launch:
            return self.setup_launch, self.hold_launch
        return self.setup_capture, self.hold_capture


class BudgetModel:
    """Every registered transfer of a finished plan, split by the budget rules.

    skews gives each signal's skew allowance, and without it every transfer
    takes the bump plan's die_skew_ps. ratio, when given, replaces the bump
    plan's hold_corner_ratio.
    """

    def __init__(self, plan, skews=None, ratio=None):
        self.plan = plan
        timing = plan.bumpplan["timing"]
        self.timing = timing
        self.clocks = timing["clocks"]
        periods = {c["period_ps"] for c in self.clocks.values()}
        if len(periods) != 1:
            raise CheckError(f"clock periods differ: {periods}")
        self.period = periods.pop()
        self.ratio = corner_ratio(timing) if ratio is None else ratio
        self.tops = {die: netlist.DieTop(plan, die) for die in plan.exports}
        geometry = {die: Geometry(plan, die) for die in plan.exports}
        links = {link["name"]: link for link in plan.decisions["links"]}
        link_of = {s["name"]: s["link"] for s in plan.decisions["signals"]}

        self.transfers = {}
        for signal in plan.bond_signals():
            if signal in plan.bumpplan.get("unregistered", {}):
                continue
            sides = {}
            for die in plan.exports:
                direction = next(p["direction"] for p in plan.exports[die]["ports"] if p["name"] == signal)
                stages = self.tops[die].trace(signal)
                traced = [stage[0] for stage in stages]
                if direction == "output":
                    traced.reverse()
                route = [step["instance"] for step in links[link_of[signal]]["route"] if step["die"] == die]
                if traced != route:
                    raise CheckError(f"{signal}: netlist of {die} runs through {traced}, decided route {route}")
                sides[die] = Side(die, stages, direction == "output", geometry[die], timing)
            launch = next(side for side in sides.values() if side.launch)
            capture = next(side for side in sides.values() if not side.launch)
            skew = skews[signal] if skews is not None else timing["die_skew_ps"]
            self.transfers[signal] = Transfer(signal, launch, capture, timing, self.period, skew)
        self.moves, self.held = self.hold_within_bounds()

    def slot(self, side, part):
        """(hardened master, budget key) of one stage."""
        if part["far"] is None:
            key = ("delay", "output" if side.launch else "input", part["near"])
        elif side.launch:
            key = ("path", part["far"], part["near"])
        else:
            key = ("path", part["near"], part["far"])
        return self.tops[side.die].cells[part["instance"]], key

    def bound_stages(self):
        """Give every stage its hold bound, the smallest setup share of its slot less the stage's fixed delay,
        times the hold corner ratio and rounded down."""
        fixed = {"delay": self.timing["register_delay_ps"], "path": self.timing["feedthrough_delay_ps"]}
        smallest = {}
        for transfer in self.transfers.values():
            for side in transfer.sides():
                for part in side.parts:
                    slot = self.slot(side, part)
                    if slot not in smallest or part["setup"] < smallest[slot][0]:
                        smallest[slot] = (part["setup"], part["instance"])
        for transfer in self.transfers.values():
            for side in transfer.sides():
                for part in side.parts:
                    (cell, key) = slot = self.slot(side, part)
                    setup, instance = smallest[slot]
                    part["bound"] = math.floor(self.ratio * (setup - fixed[key[0]]))
                    if part["bound"] < 0:
                        raise CheckError(f"{cell} {key}: setup share {setup} ps in {instance} is below its "
                                         f"fixed delay of {fixed[key[0]]} ps, and the plan was not refused")

    def hold_within_bounds(self):
        """Settle every transfer's hold within the bounds of its stages.

        Returns the moves between dies as {signal: [(register instance, port,
        die hold share before, after)]}, naming the register of the die that
        gave hold away, and the stages held at their bound as {signal:
        [(instance, near port, far port or None)]}.
        """
        self.bound_stages()
        moves, held = {}, {}
        for signal, transfer in self.transfers.items():
            move, stages = transfer.settle_hold()
            if move is not None:
                side, before, after = move
                part = next(p for p in side.parts if p["far"] is None)
                moves[signal] = [(part["instance"], part["near"], before, after)]
            if stages:
                held[signal] = [(p["instance"], p["near"], p["far"]) for p in stages]
        return moves, held

    def shares(self):
        """Setup and hold shares of every copy, by hardened master and budgeted port or path."""
        found = {}
        for transfer in self.transfers.values():
            for side in transfer.sides():
                for part in side.parts:
                    found.setdefault(self.slot(side, part), []).append(
                        (part["instance"], part["setup"], part["hold"]))
        return found

    def sdc_line(self, key, bound, share):
        if key[0] == "path":
            return ("path", bound, key[1], key[2]), share
        line = ("delay", key[1], bound, key[2])
        if bound == "max":
            return line, self.period - share

        # An input's minimum gives the hold margin back, because the capture
        # partition checks the register's hold time from its own library.
        if key[1] == "input":
            return line, self.timing["hold_margin_ps"] - share
        return line, -share

    def expected_sdc(self):
        """Budget lines of each hardened master, with the smallest setup and largest hold share of its copies."""
        expected = {}
        for (cell, key), copies in self.shares().items():
            lines = expected.setdefault(cell, {})
            for bound, share in (("max", min(c[1] for c in copies)), ("min", max(c[2] for c in copies))):
                line, value = self.sdc_line(key, bound, share)
                lines[line] = value
        return expected

    def clock_of(self, cell):
        for die, top in self.tops.items():
            if cell in top.hardened:
                return self.clocks[die]["name"]
        raise CheckError(f"{cell} is no master of either die")
