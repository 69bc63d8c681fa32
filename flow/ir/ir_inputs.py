#!/usr/bin/env python3
"""Feed points and loads of the static IR drop runs, from the bump plan and the die files."""

import argparse
import json
import sys
from pathlib import Path

SUPPLY_VOLTS = {"VDD": 0.7, "VSS": 0.0}


class InputError(Exception):
    pass


def load_json(path, fmt):
    try:
        data = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise InputError(f"{path}: cannot read: {error}")
    if data.get("format") != fmt:
        raise InputError(f"{path}: format is {data.get('format')!r}, expected {fmt}")
    return data


def pairs(values, what):
    result = {}
    for value in values or []:
        key, sep, rest = value.partition("=")
        if not sep or not key or not rest:
            raise InputError(f"{what} must be NAME=VALUE, not {value!r}")
        result[key] = rest
    return result


def master_to_die(orient, origin, size, point):
    (ox, oy), (w, h), (u, v) = origin, size, point
    if orient == "R0":
        return ox + u, oy + v
    if orient == "MX":
        return ox + u, oy + h - v
    if orient == "MY":
        return ox + w - u, oy + v
    raise InputError(f"instance orientation {orient} is not supported")


def die_to_assembly(orient, loc, size, point):
    (lx, ly), (w, h), (x, y) = loc, size, point
    if orient == "R0" or orient == "MZ":
        return lx + x, ly + y
    if orient == "MZ_MY":
        return lx + w - x, ly + y
    if orient == "MZ_MX":
        return lx + x, ly + h - y
    raise InputError(f"die orientation {orient} is not supported")


class Stack:
    def __init__(self, bumpplan, placements):
        self.plan = load_json(bumpplan, "d2d-bumpplan-1")
        self.pitch = self.plan["pitch_nm"]
        self.origin = self.plan["lattice_origin_nm"]
        self.pad = self.plan["pad_nm"]
        pattern = self.plan["supply_pattern"]
        self.period = pattern["period"]
        self.pattern = {tuple(site["offset"]): site["net"] for site in pattern["sites"]}
        self.dies = {die["name"]: die for die in self.plan["dies"]}
        self.placements = {}
        for die, path in placements.items():
            if die not in self.dies:
                raise InputError(f"{path}: die {die} is not in the bump plan")
            placement = load_json(path, "d2d-placement-1")
            if placement["die"] != die:
                raise InputError(f"{path}: placement is for die {placement['die']}, not {die}")
            self.placements[die] = placement
        missing = set(self.dies) - set(self.placements)
        if missing:
            raise InputError(f"no placement for die {', '.join(sorted(missing))}")

    def to_assembly(self, die, point):
        entry = self.dies[die]
        size = self.placements[die]["size_nm"]
        return die_to_assembly(entry["orient"], entry["loc_nm"], size, point)

    def site_net(self, point):
        """Supply net of the lattice site at an assembly point, or None for a signal site."""
        offsets = [point[k] - self.origin[k] for k in (0, 1)]
        if any(offset % self.pitch for offset in offsets):
            raise InputError(f"point {point} nm is not on the bump lattice")
        i, j = (offsets[k] // self.pitch for k in (0, 1))
        return self.pattern.get((i % self.period[0], j % self.period[1]))

    def instances(self, master):
        found = []
        for die, placement in sorted(self.placements.items()):
            for inst in placement["instances"]:
                if inst["master"] == master:
                    found.append((die, inst))
        if not found:
            raise InputError(f"master {master} has no instance in the placements")
        return found

    def master_sites(self, master, size):
        """Supply sites of a master in its own frame, the same in every instance."""
        width, height = size
        if width % self.pitch or height % self.pitch:
            raise InputError(f"master {master}: size {width} x {height} nm is not a multiple of the pitch")
        reference = None
        for die, inst in self.instances(master):
            sites = {}
            for u in range(self.pitch // 2, width, self.pitch):
                for v in range(self.pitch // 2, height, self.pitch):
                    die_point = master_to_die(inst["orient"], inst["origin_nm"], size, (u, v))
                    net = self.site_net(self.to_assembly(die, die_point))
                    if net:
                        sites[(u, v)] = net
            if reference is None:
                reference = (inst["name"], sites)
            elif sites != reference[1]:
                raise InputError(f"master {master}: supply sites of {inst['name']} differ from {reference[0]}")
        return reference[1]


def read_bumpmap(path):
    bumps = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"{path}: cannot read: {error}")
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 6:
            raise InputError(f"{path}:{number}: {len(fields)} fields, expected 6")
        name, cell, x, y, port, net = fields
        bumps.append({"name": name, "x": round(float(x) * 1000), "y": round(float(y) * 1000),
                      "port": port, "net": net})
    return bumps


def read_harden(path):
    hardened = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"{path}: cannot read: {error}")
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 3:
            raise InputError(f"{path}: line {line!r} is not 'master hardened wrapper'")
        hardened[fields[0]] = fields[1]
    return hardened


def write_vsrc(path, points, volts):
    with open(path, "w") as handle:
        for x, y, size in points:
            handle.write(f"{x / 1000:.3f},{y / 1000:.3f},{size / 1000:.3f},{volts}\n")


# Partition feed points: the supply bump sites of the master's own frame
def partition_inputs(args):
    stack = Stack(args.bumpplan, pairs(args.placement, "--placement"))
    width, height = (round(float(value) * 1000) for value in args.size_um)
    sites = stack.master_sites(args.master, (width, height))
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for net, volts in SUPPLY_VOLTS.items():
        points = [(u, v, stack.pad) for (u, v), site in sorted(sites.items()) if site == net]
        if not points:
            raise InputError(f"master {args.master}: no {net} supply site")
        write_vsrc(out / f"{net}.vsrc", points, volts)
    (out / "partition.json").write_text(json.dumps({
        "master": args.master, "size_nm": [width, height],
        "design_power_w": width / 1000 * height / 1000 * args.design_w_per_mm2 / 1e6,
        "sites": {net: sum(1 for site in sites.values() if site == net) for net in SUPPLY_VOLTS},
    }, indent=1) + "\n")
    return 0


def partition_power(folder, hardened, loading):
    path = Path(folder) / hardened / loading / "power.json"
    try:
        power = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise InputError(f"{path}: cannot read the partition power: {error}")
    if not isinstance(power.get("power_w"), (int, float)) or power["power_w"] <= 0:
        raise InputError(f"{path}: no positive power_w")
    return power["power_w"], power["size_nm"]


# The die top puts an M9 strap in the column gap east of every supply column,
# at the supply period over the whole die. A feed point is a square touching
# the die edge, as wide as the widest strap (the gap less the M9 spacing on
# either side), so it covers the end of a narrower strap too.
M9_SPACING_NM = 40


def strap_ends(stack, bumps, size, net):
    """Package feed points of one net along the north and south edges: both ends of each M9 strap."""
    width, height = size
    period = stack.pitch * stack.period[0]
    half = (stack.pitch - stack.pad) // 2 - M9_SPACING_NM
    phases = {(bump["x"] + stack.pitch // 2) % period for bump in bumps if bump["net"] == net}
    points = []
    for phase in sorted(phases):
        for x in range(phase, width - half + 1, period):
            if x >= half:
                points += [(x, half, 2 * half), (x, height - half, 2 * half)]
    if not points:
        raise InputError(f"no {net} strap on the bottom die")
    return sorted(points)


# Die feed points and loads
def die_inputs(args):
    stack = Stack(args.bumpplan, pairs(args.placement, "--placement"))
    bumpmaps = {die: read_bumpmap(path) for die, path in pairs(args.bumpmap, "--bumpmap").items()}
    hardened = read_harden(args.harden)
    bottom = next(name for name, die in stack.dies.items() if die["role"] == "bottom")
    top = next(name for name, die in stack.dies.items() if die["role"] == "top")
    for die in (bottom, top):
        if die not in bumpmaps:
            raise InputError(f"no bump map for die {die}")

    # Each partition draws its current at the supply sites over it, where its
    # own analysis feeds its grid, split evenly between the sites of a net.
    loads = {}
    footprints = {}
    for die in (bottom, top):
        loads[die] = []
        footprints[die] = []
        for inst in stack.placements[die]["instances"]:
            if inst["master"] not in hardened:
                raise InputError(f"{args.harden}: master {inst['master']} of {inst['name']} is not listed")
            name = hardened[inst["master"]]
            power, size = partition_power(args.partitions, name, args.loading)
            sites = stack.master_sites(inst["master"], size)
            for net in SUPPLY_VOLTS:
                points = [master_to_die(inst["orient"], inst["origin_nm"], size, site)
                          for site, site_net in sorted(sites.items()) if site_net == net]
                if not points:
                    raise InputError(f"partition {inst['name']} has no {net} supply site")
                for x, y in points:
                    loads[die].append({"kind": "partition", "instance": inst["name"], "net": net, "x": x, "y": y,
                                       "power_w": power / len(points), "source": name})
            ox, oy = inst["origin_nm"]
            footprints[die].append((inst["name"], power, (ox, oy, ox + size[0], oy + size[1])))

    # The top die's current enters the bottom die's grid at the bond pads that
    # mate with each partition's own supply pads, split evenly between them.
    bottom_pads = {}
    for bump in bumpmaps[bottom]:
        if bump["net"] in SUPPLY_VOLTS:
            bottom_pads[stack.to_assembly(bottom, (bump["x"], bump["y"]))] = bump
    bond = {}
    for name, power, (x0, y0, x1, y1) in footprints[top]:
        bond[name] = {"power_w": power}
        for net in SUPPLY_VOLTS:
            pads = [bump for bump in bumpmaps[top] if bump["net"] == net
                    and x0 < bump["x"] < x1 and y0 < bump["y"] < y1]
            if not pads:
                raise InputError(f"{top} partition {name} has no {net} bond pad over it")
            bond[name][f"{net}_pads"] = len(pads)
            for pad in pads:
                point = stack.to_assembly(top, (pad["x"], pad["y"]))
                mate = bottom_pads.get(point)
                if mate is None or mate["net"] != net:
                    raise InputError(f"{top} pad {pad['name']} ({net}) has no {net} pad under it on {bottom}")
                loads[bottom].append({"kind": "bond", "instance": mate["name"], "net": net, "x": mate["x"],
                                      "y": mate["y"], "power_w": power / len(pads), "source": name})

    out = Path(args.out)
    summary = {"loading": args.loading, "bond": bond, "dies": {}}
    for die in (bottom, top):
        folder = out / die
        folder.mkdir(parents=True, exist_ok=True)
        feeds = {}
        for net, volts in SUPPLY_VOLTS.items():
            pads = [bump for bump in bumpmaps[die] if bump["net"] == net]
            if not pads:
                raise InputError(f"die {die} has no {net} pad")
            if die == bottom and args.strap_feed:
                points = strap_ends(stack, bumpmaps[die], stack.placements[die]["size_nm"], net)
            elif die == bottom:
                # Package feed along the north and south edges: the outermost
                # pad row of each net at either edge.
                low = min(pad["y"] for pad in pads)
                high = max(pad["y"] for pad in pads)
                points = [(pad["x"], pad["y"], stack.pad) for pad in pads if pad["y"] in (low, high)]
            else:
                points = [(pad["x"], pad["y"], stack.pad) for pad in pads]
            write_vsrc(folder / f"{net}.vsrc", points, volts)
            feeds[net] = len(points)
        with open(folder / "loads.tsv", "w") as handle:
            handle.write("kind\tinstance\tnet\tx_nm\ty_nm\tpower_w\tsource\n")
            for load in loads[die]:
                handle.write("\t".join([load["kind"], load["instance"], load["net"], str(load["x"]), str(load["y"]),
                                        f"{load['power_w']:.6e}", load["source"]]) + "\n")
        expected = {net: sum(load["power_w"] for load in loads[die] if load["net"] == net) for net in SUPPLY_VOLTS}
        summary["dies"][die] = {"role": stack.dies[die]["role"], "feeds": feeds, "expected_power_w": expected,
                                "partitions": {load["instance"]: load["source"] for load in loads[die]
                                               if load["kind"] == "partition"}}
    (out / "dies.json").write_text(json.dumps(summary, indent=1) + "\n")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    partition = commands.add_parser("partition", help="feed points of one hardened master")
    partition.add_argument("--bumpplan", required=True)
    partition.add_argument("--placement", action="append", required=True, metavar="DIE=FILE")
    partition.add_argument("--master", required=True, help="master name in the placements")
    partition.add_argument("--size-um", nargs=2, required=True, metavar=("W", "H"))
    partition.add_argument("--design-w-per-mm2", type=float, default=1.0)
    partition.add_argument("--out", required=True)
    partition.set_defaults(run=partition_inputs)

    die = commands.add_parser("die", help="feed points and loads of every die top")
    die.add_argument("--bumpplan", required=True)
    die.add_argument("--placement", action="append", required=True, metavar="DIE=FILE")
    die.add_argument("--bumpmap", action="append", required=True, metavar="DIE=FILE")
    die.add_argument("--harden", required=True, help="harden.txt of the run")
    die.add_argument("--partitions", required=True, help="folder of the partition results")
    die.add_argument("--loading", choices=("sta", "design"), required=True)
    die.add_argument("--strap-feed", action="store_true",
                     help="feed the bottom die at both ends of its M9 straps (DIE_M9_STRAPS=1)")
    die.add_argument("--out", required=True)
    die.set_defaults(run=die_inputs)

    args = parser.parse_args(argv)
    try:
        return args.run(args)
    except InputError as error:
        print(f"ir_inputs: error: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
