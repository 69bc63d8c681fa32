#!/usr/bin/env python3
"""Baseline bump assignment, feedthrough wrapper and die-top netlists."""

import argparse
import fnmatch
import json
import math
import os
import sys


class PlanError(Exception):
    pass


def load_json(path, expected_format=None):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        raise PlanError(f"{path}: {error}")
    if expected_format and data.get("format") != expected_format:
        raise PlanError(f"{path}: format is {data.get('format')!r}, expected {expected_format!r}")
    return data


# Geometry

def master_to_die(point, size, origin, orient):
    u, v = point
    width, height = size
    ox, oy = origin
    if orient == "R0":
        return ox + u, oy + v
    if orient == "MX":
        return ox + u, oy + height - v
    if orient == "MY":
        return ox + width - u, oy + v
    if orient == "R180":
        return ox + width - u, oy + height - v
    raise PlanError(f"orientation {orient} is not supported")


def die_to_assembly(point, die):
    x, y = point
    lx, ly = die["loc"]
    width, height = die["size"]
    orient = die["orient"]
    if orient == "R0":
        return lx + x, ly + y
    if orient == "MZ_MY":
        return lx + width - x, ly + y
    if orient == "MZ_MX":
        return lx + x, ly + height - y
    raise PlanError(f"die {die['name']}: orientation {orient} is not supported")


def assembly_to_die(point, die):
    X, Y = point
    lx, ly = die["loc"]
    width, height = die["size"]
    orient = die["orient"]
    if orient == "R0":
        return X - lx, Y - ly
    if orient == "MZ_MY":
        return lx + width - X, Y - ly
    if orient == "MZ_MX":
        return X - lx, ly + height - Y
    raise PlanError(f"die {die['name']}: orientation {orient} is not supported")


def footprint(instance, die):
    """Instance rectangle in the assembly frame."""
    w, h = instance["size"]
    corners = [die_to_assembly(master_to_die(p, (w, h), instance["origin"], instance["orient"]), die)
               for p in ((0, 0), (w, h))]
    xs = sorted(c[0] for c in corners)
    ys = sorted(c[1] for c in corners)
    return xs[0], ys[0], xs[1], ys[1]


def overlap(a, b):
    box = max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])
    return box if box[0] < box[2] and box[1] < box[3] else None


# Netlist

def master_name(cell_type):
    # read_slang names each elaborated copy MASTER$TOP.INSTANCE
    name = cell_type.split("$")[0]
    return name.lstrip("\\")


class DieNetlist:
    def __init__(self, path, design):
        data = load_json(path)
        if design not in data.get("modules", {}):
            raise PlanError(f"{path}: module {design} not found")
        module = data["modules"][design]
        self.design = design
        self.ports = {}
        for name, port in module["ports"].items():
            if port["direction"] == "inout":
                raise PlanError(f"{path}: port {name} is inout")
            self.ports[name] = {"direction": port["direction"], "bits": list(port["bits"]),
                                "offset": port.get("offset", 0), "upto": port.get("upto", 0)}
        self.cells = {}
        for name, cell in module["cells"].items():
            if cell["type"].startswith("$"):
                raise PlanError(f"{path}: die top {design} holds logic cell {name} ({cell['type']})")
            self.cells[name] = {"master": master_name(cell["type"]),
                                "connections": {p: list(b) for p, b in cell["connections"].items()},
                                "directions": dict(cell.get("port_directions", {}))}
        self.netnames = {name: list(net["bits"]) for name, net in module["netnames"].items()
                         if not net.get("hide_name")}

    def port_bits(self):
        """(port, index, bit id) in declaration order, LSB first."""
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                yield name, index + port["offset"], bit

    def bit_label(self, name, index):
        port = self.ports[name]
        return name if len(port["bits"]) == 1 else f"{name}[{index}]"

    def pins_on(self, bit):
        pins = []
        for instance, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                for position, other in enumerate(bits):
                    if other == bit:
                        pins.append((instance, pin, position))
        return pins


# Plan

def read_inputs(args):
    plan = load_json(args.bumpplan, "d2d-bumpplan-1")
    placements = dict(item.split("=", 1) for item in args.placement)
    netlists = dict(item.split("=", 1) for item in args.netlist)
    dies = {}
    for entry in plan["dies"]:
        name = entry["name"]
        if name not in placements or name not in netlists:
            raise PlanError(f"die {name}: give --placement {name}=FILE and --netlist {name}=FILE")
        placement = load_json(placements[name], "d2d-placement-1")
        die = {"name": name, "role": entry["role"], "orient": entry["orient"],
               "loc": tuple(entry["loc_nm"]), "size": tuple(placement["size_nm"]),
               "design": placement["design"], "z_um": entry["z_um"],
               "thickness_um": entry["thickness_um"]}
        if (die["role"], die["orient"]) not in {("bottom", "R0"), ("top", "MZ_MY"), ("top", "MZ_MX")}:
            raise PlanError(f"die {name}: {die['role']} die cannot take orientation {die['orient']}")
        die["netlist"] = DieNetlist(netlists[name], die["design"])
        sizes = dict(args.master_size_map)
        die["instances"] = {}
        for inst in placement["instances"]:
            cell = die["netlist"].cells.get(inst["name"])
            if cell is None:
                raise PlanError(f"die {name}: instance {inst['name']} is placed but not in {die['design']}")
            if inst["master"] not in sizes:
                raise PlanError(f"master {inst['master']}: give its size with --master-size")
            record = {"name": inst["name"], "master": inst["master"], "origin": tuple(inst["origin_nm"]),
                      "orient": inst["orient"], "size": sizes[inst["master"]]}
            record["box"] = footprint(record, die)
            die["instances"][inst["name"]] = record
        unplaced = set(die["netlist"].cells) - set(die["instances"])
        if unplaced:
            raise PlanError(f"die {name}: instances without a placement: {sorted(unplaced)}")
        dies[entry["role"]] = die
    if set(dies) != {"bottom", "top"}:
        raise PlanError("the bump plan needs exactly one bottom and one top die")
    return plan, dies["bottom"], dies["top"]


def bond_signals(plan, bottom, top):
    pattern = plan["bond_port_pattern"]
    signals = []
    for name, index, bit in bottom["netlist"].port_bits():
        if not fnmatch.fnmatchcase(name, pattern):
            continue
        if name not in top["netlist"].ports:
            raise PlanError(f"bond port {name} is on die {bottom['name']} only")
        bottom_port = bottom["netlist"].ports[name]
        top_port = top["netlist"].ports[name]
        if len(bottom_port["bits"]) != len(top_port["bits"]) or bottom_port["direction"] == top_port["direction"]:
            raise PlanError(f"bond port {name} differs in width or is not an output on one die and an input on the other")
        top_bit = top_port["bits"][index - top_port["offset"]]
        signals.append({"port": name, "index": index,
                        "label": bottom["netlist"].bit_label(name, index),
                        "direction": bottom_port["direction"],
                        "bottom_bit": bit, "top_bit": top_bit,
                        "unregistered": name in plan.get("unregistered", {})})
    for name in top["netlist"].ports:
        if fnmatch.fnmatchcase(name, pattern) and name not in bottom["netlist"].ports:
            raise PlanError(f"bond port {name} is on die {top['name']} only")
    return signals


def interface_skew(path, signals, bottom, top):
    """Worst clock skew over the bonded instance pairs, each die at either corner."""
    arrivals = load_json(path, "d2d-clock-1")
    corners = arrivals["corners"]
    entry = {name: die["entry"] for name, die in arrivals["dies"].items()}
    owner = {inst: name for name, die in arrivals["dies"].items() for inst in die["instances"]}
    times = {inst: t for die in arrivals["dies"].values() for inst, t in die["instances"].items()}

    def arrival(inst, bottom_corner, top_corner):
        if inst not in times:
            raise PlanError(f"{path}: no clock arrival for instance {inst}")
        die = owner[inst]
        return entry[die][bottom_corner] + times[inst][bottom_corner if die == bottom["name"] else top_corner]

    worst = 0.0
    for signal in signals:
        if signal["unregistered"]:
            continue
        launch = signal.get("source") or signal["landing"]
        for a in corners:
            for b in corners:
                worst = max(worst, abs(arrival(launch, a, b) - arrival(signal["top_owner"], a, b)))
    uncertainty = arrivals.get("uncertainty_ps", 0)
    if not isinstance(uncertainty, (int, float)) or not math.isfinite(uncertainty) or uncertainty < 0:
        raise PlanError(f"{path}: uncertainty_ps must be a finite figure of 0 ps or more")
    # Round up as the planner does, so that a binary sum just above a whole
    # figure (0.9 + 0.1) is not taken a picosecond higher.
    return int(math.ceil(worst + uncertainty - 1e-6))


def instance_under(box, die):
    cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    for inst in die["instances"].values():
        b = inst["box"]
        if b[0] <= cx < b[2] and b[1] <= cy < b[3]:
            return inst
    return None


def route_signals(signals, bottom, top):
    """Sets each signal's bond instances and, for a link that has to travel, its chain."""
    links = {}
    for signal in signals:
        top_pins = top["netlist"].pins_on(signal["top_bit"])
        bottom_pins = bottom["netlist"].pins_on(signal["bottom_bit"])
        if not top_pins:
            raise PlanError(f"{signal['label']}: no partition pin on die {top['name']}")
        top_owner = top["instances"][sorted({p[0] for p in top_pins})[0]]
        landing = instance_under(top_owner["box"], bottom)
        if landing is None:
            raise PlanError(f"{signal['label']}: nothing on die {bottom['name']} under {top_owner['name']}")
        signal["top_owner"] = top_owner["name"]
        signal["landing"] = landing["name"]
        signal["chain"] = []
        owners = sorted({p[0] for p in bottom_pins})
        if signal["unregistered"] or len(owners) != 1 or overlap(bottom["instances"][owners[0]]["box"], top_owner["box"]):
            continue
        source = bottom["instances"][owners[0]]
        chain = chain_between(source, landing, bottom)
        signal["chain"] = [inst["name"] for inst in chain]
        signal["source"] = source["name"]
        signal["source_pin"] = [(p[1], p[2]) for p in bottom_pins if p[0] == source["name"]][0]
        key = (source["name"], landing["name"])
        links.setdefault(key, {"source": source["name"], "chain": signal["chain"],
                               "forward": [], "return": []})
        links[key]["forward" if signal["direction"] == "output" else "return"].append(signal)
    return links


def chain_between(source, landing, die):
    sx = source["box"][2]
    if landing["box"][0] < sx:
        raise PlanError(f"{landing['name']} lies west of {source['name']}: feedthrough channels run west to east only")
    row = [inst for inst in die["instances"].values()
           if inst["box"][0] >= sx and inst["box"][2] <= landing["box"][2]
           and inst["box"][1] < source["box"][3] and inst["box"][3] > source["box"][1]]
    row.sort(key=lambda inst: inst["box"][0])
    edge = sx
    for inst in row:
        if inst["box"][0] != edge:
            raise PlanError(f"{inst['name']} does not abut its western neighbour at x = {edge}")
        if inst["orient"] not in ("R0", "MX"):
            raise PlanError(f"{inst['name']} is {inst['orient']}: a feedthrough needs R0 or MX so west stays west")
        edge = inst["box"][2]
    masters = {inst["master"] for inst in row}
    if len(masters) != 1:
        raise PlanError(f"feedthrough chain {[i['name'] for i in row]} mixes masters {sorted(masters)}")
    return row


# Bumps

def site_grid(plan):
    pitch = plan["pitch_nm"]
    ox, oy = plan["lattice_origin_nm"]
    period = plan["supply_pattern"]["period"]
    supply = {tuple(s["offset"]): s["net"] for s in plan["supply_pattern"]["sites"]}
    return pitch, ox, oy, period, supply


def sites_in(box, plan):
    pitch, ox, oy, _, _ = site_grid(plan)
    half = plan["pad_nm"] // 2
    i0 = -(-(box[0] + half - ox) // pitch)
    j0 = -(-(box[1] + half - oy) // pitch)
    i1 = (box[2] - half - ox) // pitch
    j1 = (box[3] - half - oy) // pitch
    return [(i, j) for j in range(j0, j1 + 1) for i in range(i0, i1 + 1)]


def supply_net(site, plan):
    _, _, _, period, supply = site_grid(plan)
    return supply.get((site[0] % period[0], site[1] % period[1]))


def assign_bumps(signals, plan, bottom, top):
    pitch, ox, oy, _, _ = site_grid(plan)
    free = {}
    bumps = {}
    bond_area = overlap((0, 0) + tuple(bottom["size"]), footprint_of_die(top))

    # Clock and reset nearest the middle of the bond area
    # The die tops feed every partition from there, as the planner's stack does.
    centre = ((bond_area[0] + bond_area[2]) / 2, (bond_area[1] + bond_area[3]) / 2)
    middle = sorted((s for s in sites_in(bond_area, plan) if supply_net(s, plan) is None),
                    key=lambda s: (abs(ox + s[0] * pitch - centre[0]) + abs(oy + s[1] * pitch - centre[1]), s[1], s[0]))
    for signal in signals:
        if signal["unregistered"]:
            if not middle:
                raise PlanError(f"{signal['label']}: no free site in the bond area")
            site = middle.pop(0)
            signal["site"] = site
            bumps[site] = signal["label"]

    for signal in signals:
        if signal["unregistered"]:
            continue
        region_key = (signal["landing"], signal["top_owner"])
        if region_key not in free:
            region = overlap(bottom["instances"][signal["landing"]]["box"], top["instances"][signal["top_owner"]]["box"])
            free[region_key] = [s for s in sites_in(region, plan) if supply_net(s, plan) is None and s not in bumps]
        if not free[region_key]:
            raise PlanError(f"{signal['label']}: no free site over {signal['landing']} and {signal['top_owner']}")
        site = free[region_key].pop(0)
        signal["site"] = site
        bumps[site] = signal["label"]
    supply_count = 0
    for site in sites_in(bond_area, plan):
        net = supply_net(site, plan)
        if net:
            bumps[site] = net
            supply_count += 1
    return bumps, supply_count


def footprint_of_die(die):
    corners = [die_to_assembly(p, die) for p in ((0, 0), die["size"])]
    xs = sorted(c[0] for c in corners)
    ys = sorted(c[1] for c in corners)
    return xs[0], ys[0], xs[1], ys[1]


def write_bump_map(path, die, bumps, plan, producer):
    pitch, ox, oy, _, _ = site_grid(plan)
    lines = [f"# baseline bump map, die {die['name']}, frame die, unit um, written by {producer}"]
    for (i, j), net in sorted(bumps.items(), key=lambda item: (item[0][1], item[0][0])):
        x, y = assembly_to_die((ox + i * pitch, oy + j * pitch), die)
        lines.append(f"bump_{i}_{j} {plan['bump_cell']} {x / 1000:.3f} {y / 1000:.3f} {net} {net}")
    write_text(path, "\n".join(lines) + "\n")


def write_assembly(out, plan, dies, lefs):
    producer = "flow/baseline/baseline_plan.py"
    tech = os.path.abspath(lefs["tech"])
    bump = os.path.abspath(lefs["bump"])
    for die in dies:
        width, height = (v / 1000 for v in die["size"])
        text = f"""# Generated by {producer}; do not edit.
Header:
  version: "1.0"
  unit: "micron"
  precision: 1000
ChipletDef:
  {die['design']}:
    type: die
    design_area: [{width:.3f}, {height:.3f}]
    thickness: {die['thickness_um']:.1f}
    external:
      APR_tech_file: [{tech}]
      LEF_file: [{bump}]
    regions:
      front:
        side: front
        layer: M9
        coords: [[0, 0], [{width:.3f}, 0], [{width:.3f}, {height:.3f}], [0, {height:.3f}]]
        bmap: ../bumpmaps/{die['name']}.bmap
"""
        write_text(os.path.join(out, "assembly", f"{die['name']}.3dbv"), text)
    bottom, top = dies
    lines = [f"# Generated by {producer}; do not edit.",
             "Header:", '  version: "1.0"', '  unit: "micron"', "  precision: 1000", "  include:"]
    lines += [f"    - {die['name']}.3dbv" for die in dies]
    lines += ["Design:", f"  name: {plan['name']}", "ChipletInst:"]
    for die in dies:
        lines += [f"  {die['name']}:", f"    reference: {die['design']}"]
    lines.append("Stack:")
    for die in dies:
        lx, ly = (v / 1000 for v in die["loc"])
        lines += [f"  {die['name']}:", f"    loc: [{lx:.3f}, {ly:.3f}]", f"    z: {die['z_um']:.1f}",
                  f"    orient: {die['orient']}"]
    lines += ["Connection:", "  d2d:", f"    top: {top['name']}.regions.front",
              f"    bot: {bottom['name']}.regions.front", "    thickness: 0.0"]
    write_text(os.path.join(out, "assembly", f"{plan['name']}.3dbx"), "\n".join(lines) + "\n")


# Netlists

def verilog_name(name):
    if name.replace("_", "a").isalnum() and not name[0].isdigit():
        return name
    return "\\" + name + " "


class NetlistWriter:
    """Writes one structural die top from a DieNetlist with edits applied."""

    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.masters = masters
        self.names = {}
        for name, port in netlist.ports.items():
            for position, bit in enumerate(port["bits"]):
                if isinstance(bit, int) and bit not in self.names:
                    self.names[bit] = self.port_ref(name, position)
        self.wires = []
        for name, bits in netlist.netnames.items():
            if name in netlist.ports:
                continue
            fresh = [b for b in bits if isinstance(b, int) and b not in self.names]
            if len(fresh) != len(bits):
                continue
            self.wires.append((name, len(bits)))
            for position, bit in enumerate(bits):
                self.names[bit] = verilog_name(name) if len(bits) == 1 else f"{verilog_name(name)}[{position}]"
        self.next_bit = max([b for b in self.names if isinstance(b, int)] + [0]) + 1

    def port_ref(self, name, position):
        port = self.netlist.ports[name]
        if len(port["bits"]) == 1:
            return verilog_name(name)
        return f"{verilog_name(name)}[{position + port['offset']}]"

    def new_bits(self, label, width):
        self.wires.append((label, width))
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        for position, bit in enumerate(bits):
            self.names[bit] = label if width == 1 else f"{label}[{position}]"
        return bits

    def expression(self, bits):
        parts = []
        for bit in reversed(bits):
            if bit is None:
                parts.append("1'bz")
            elif isinstance(bit, str):
                parts.append({"0": "1'b0", "1": "1'b1"}.get(bit, "1'bx"))
            else:
                if bit not in self.names:
                    self.names[bit] = f"n{bit}"
                    self.wires.append((f"n{bit}", 1))
                parts.append(self.names[bit])
        return parts[0] if len(parts) == 1 else "{" + ", ".join(parts) + "}"

    def write(self, path, cells, producer):
        netlist = self.netlist
        body = []
        for name, cell in cells.items():
            connections = []
            for pin, bits in cell["connections"].items():
                if all(b is None for b in bits):
                    connections.append(f"    .{verilog_name(pin)}()")
                else:
                    connections.append(f"    .{verilog_name(pin)}({self.expression(bits)})")
            body.append(f"  {cell['master']} {verilog_name(name)} (\n" + ",\n".join(connections) + "\n  );")
        lines = [f"// Generated by {producer}; do not edit.",
                 f"module {netlist.design} ("]
        lines.append(",\n".join(f"  {verilog_name(n)}" for n in netlist.ports))
        lines.append(");")
        for name, port in netlist.ports.items():
            width = len(port["bits"])
            rng = "" if width == 1 else f" [{width - 1 + port['offset']}:{port['offset']}]"
            lines.append(f"  {port['direction']}{rng} {verilog_name(name)};")
        for name, width in self.wires:
            rng = "" if width == 1 else f" [{width - 1}:0]"
            lines.append(f"  wire{rng} {verilog_name(name)};")
        # Ports that share a net with an earlier port (a forwarded clock) need an assign.
        seen = {}
        for name, port in netlist.ports.items():
            for position, bit in enumerate(port["bits"]):
                ref = self.port_ref(name, position)
                if isinstance(bit, str):
                    lines.append(f"  assign {ref} = {self.expression([bit])};")
                elif bit in seen and port["direction"] == "output":
                    lines.append(f"  assign {ref} = {seen[bit]};")
                else:
                    seen.setdefault(bit, ref)
        lines += body
        lines.append("endmodule")
        write_text(path, "\n".join(lines) + "\n")


def channel_layout(links):
    depth = max((len(link["chain"]) for link in links.values()), default=0)
    forward = max((len(link["forward"]) for link in links.values()), default=0)
    back = max((len(link["return"]) for link in links.values()), default=0)
    return depth, forward, back


def channel_inputs(depth, forward, back):
    """Input channel buses of the lane wrapper with their widths."""
    found = [(f"west{c}_fwd", forward) for c in range(depth)]
    found += [(f"east{c}_ret", back) for c in range(depth - 1)]
    found.append(("bond_ret", back))
    return [(name, width) for name, width in found if width]


def write_wrapper(path, master, ports, depth, forward, back, parameters, tied, producer):
    wrapper = f"{master}_ft"
    declarations = []
    for pin, (direction, width) in ports.items():
        rng = "" if width == 1 else f" [{width - 1}:0]"
        declarations.append(f"  {direction}{rng} {verilog_name(pin)}")
    channel_ports = []

    def add(direction, name, width):
        if width:
            rng = "" if width == 1 else f" [{width - 1}:0]"
            channel_ports.append(f"  {direction}{rng} {name}")

    for c in range(depth):
        add("input", f"west{c}_fwd", forward)
        add("output", f"west{c}_ret", back)
    for c in range(depth - 1):
        add("output", f"east{c}_fwd", forward)
        add("input", f"east{c}_ret", back)
    add("output", "bond_fwd", forward)
    add("input", "bond_ret", back)
    for name, width in channel_inputs(depth, forward, back):
        if name in tied:
            add("output", f"{name}_tie", width)
    # The wrapper takes the master's parameters, so the block flow can set them on its top.
    header = f"module {wrapper} ("
    instance = master
    if parameters:
        header = f"module {wrapper} #(\n" + ",\n".join(
            f"  parameter int {name} = {value}" for name, value in parameters) + "\n) ("
        instance = f"{master} #(" + ", ".join(f".{name}({name})" for name, _ in parameters) + ")"
    lines = [f"// Generated by {producer}; do not edit.", header, ",\n".join(declarations + channel_ports), ");"]
    connections = ",\n".join(f"    .{verilog_name(p)}({verilog_name(p)})" for p in ports)
    lines.append(f"  {instance} u_core (\n{connections}\n  );")
    lines.append("")
    lines.append("  // channel 0 lands on the bond, the others shift down one channel to the east")
    if forward:
        lines.append("  assign bond_fwd = west0_fwd;")
    if back:
        lines.append("  assign west0_ret = bond_ret;")
    for c in range(1, depth):
        if forward:
            lines.append(f"  assign east{c - 1}_fwd = west{c}_fwd;")
        if back:
            lines.append(f"  assign west{c}_ret = east{c - 1}_ret;")
    if tied:
        lines.append("")
        lines.append("  // tie-low outputs, joined to their channel inputs where a copy leaves them open")
    for name, _ in channel_inputs(depth, forward, back):
        if name in tied:
            lines.append(f"  assign {name}_tie = '0;")
    lines.append("endmodule")
    write_text(path, "\n".join(lines) + "\n")
    write_gate_wrapper(path.removesuffix(".v") + ".netlist.v", master, ports, depth, forward, back, tied, producer)
    return wrapper


FEEDTHROUGH_CELL = "BUFx2_ASAP7_75t_R"
TIE_CELL = "TIELOx1_ASAP7_75t_R"


def write_gate_wrapper(path, master, ports, depth, forward, back, tied, producer):
    """The wrapper as a gate netlist, to follow the master's synthesized netlist.

    The block flow hardens the wrapper from the master's own synthesized
    netlist, as the planner's flow does, so both flows time the same logic.
    Each channel bit passes one buffer (u_ft_N), and each tie output has a
    tie cell (u_tie_N). The master is instanced without parameters, because
    its synthesized netlist has them applied.
    """
    wrapper = f"{master}_ft"
    declared = []
    for pin, (direction, width) in ports.items():
        declared.append((direction, verilog_name(pin), width))

    def channel(direction, name, width):
        if width:
            declared.append((direction, name, width))

    for c in range(depth):
        channel("input", f"west{c}_fwd", forward)
        channel("output", f"west{c}_ret", back)
    for c in range(depth - 1):
        channel("output", f"east{c}_fwd", forward)
        channel("input", f"east{c}_ret", back)
    channel("output", "bond_fwd", forward)
    channel("input", "bond_ret", back)
    for name, width in channel_inputs(depth, forward, back):
        if name in tied:
            channel("output", f"{name}_tie", width)

    def bits(name, width):
        return [name] if width == 1 else [f"{name}[{i}]" for i in range(width)]

    lines = [f"// Generated by {producer}; do not edit.",
             f"// Gate-level form of {wrapper}.v, hardened after the synthesized netlist of {master}.",
             f"module {wrapper} (", ",\n".join(f"  {name}" for _, name, _ in declared), ");"]
    for direction, name, width in declared:
        rng = "" if width == 1 else f" [{width - 1}:0]"
        lines.append(f"  {direction}{rng} {name};")
    lines.append("")
    connections = ",\n".join(f"    .{verilog_name(p)}({verilog_name(p)})" for p in ports)
    lines.append(f"  {master} u_core (\n{connections}\n  );")
    lines.append("")
    pairs = []
    if forward:
        pairs.append(("west0_fwd", "bond_fwd", forward))
    if back:
        pairs.append(("bond_ret", "west0_ret", back))
    for c in range(1, depth):
        if forward:
            pairs.append((f"west{c}_fwd", f"east{c - 1}_fwd", forward))
        if back:
            pairs.append((f"east{c - 1}_ret", f"west{c}_ret", back))
    count = 0
    for source, target, width in pairs:
        lines.append(f"  // {source} to {target}")
        for a, y in zip(bits(source, width), bits(target, width)):
            lines.append(f"  {FEEDTHROUGH_CELL} u_ft_{count} (.A({a}), .Y({y}));")
            count += 1
    count = 0
    for name, width in channel_inputs(depth, forward, back):
        if name not in tied:
            continue
        lines.append(f"  // tie-low outputs beside {name}")
        for bit in bits(f"{name}_tie", width):
            lines.append(f"  {TIE_CELL} u_tie_{count} (.L({bit}));")
            count += 1
    lines.append("endmodule")
    write_text(path, "\n".join(lines) + "\n")


def rewrite_bottom(bottom, links, depth, forward, back, parameters, out, producer):
    netlist = bottom["netlist"]
    masters = {}
    wrapper_masters = {}
    cells = {name: {"master": cell["master"], "connections": {p: list(b) for p, b in cell["connections"].items()}}
             for name, cell in netlist.cells.items()}
    writer = NetlistWriter(netlist, masters)
    path = os.path.join(out, "verilog", f"{netlist.design}.v")
    chain_master = None
    for link in links.values():
        chain_master = bottom["instances"][link["chain"][0]]["master"]
    if chain_master is None:
        writer.write(path, cells, producer)
        return {}

    # Every copy of the master becomes the wrapper, used channels or not.
    sample = next(name for name, cell in netlist.cells.items() if cell["master"] == chain_master)
    ports = {}
    for pin, bits in netlist.cells[sample]["connections"].items():
        direction = netlist.cells[sample]["directions"].get(pin)
        if direction is None:
            raise PlanError(f"{sample}: direction of pin {pin} unknown")
        ports[pin] = (direction, len(bits))
    wrapper = f"{chain_master}_ft"
    for name, cell in cells.items():
        if cell["master"] == chain_master:
            cell["master"] = wrapper
            for c in range(depth):
                cell["connections"][f"west{c}_fwd"] = [None] * forward
                cell["connections"][f"west{c}_ret"] = [None] * back
            for c in range(depth - 1):
                cell["connections"][f"east{c}_fwd"] = [None] * forward
                cell["connections"][f"east{c}_ret"] = [None] * back
            cell["connections"]["bond_fwd"] = [None] * forward
            cell["connections"]["bond_ret"] = [None] * back
            for key in [k for k, v in cell["connections"].items() if not v]:
                del cell["connections"][key]

    for link in links.values():
        chain = link["chain"]
        k = len(chain) - 1
        tag = f"{link['source'].removeprefix('u_')}_to_{chain[-1].removeprefix('u_')}"
        for kind, signals, width in (("fwd", link["forward"], forward), ("ret", link["return"], back)):
            for position, signal in enumerate(signals):
                port_bit = signal["bottom_bit"]
                pin, pin_index = signal["source_pin"]
                source_bit = writer.new_bits(f"{tag}_{kind}_{position}_src", 1)[0]
                hops = writer.new_bits(f"{tag}_{kind}_{position}", k) if k else []
                cells[link["source"]]["connections"][pin][pin_index] = source_bit
                # the source feeds the west side of the first partition, hop p the west side of partition p
                west_nets = [source_bit] + hops
                for p, instance in enumerate(chain):
                    channel = k - p
                    cells[instance]["connections"][f"west{channel}_{kind}"][position] = west_nets[p]
                    if p < k:
                        cells[instance]["connections"][f"east{channel - 1}_{kind}"][position] = west_nets[p + 1]
                cells[chain[-1]]["connections"][f"bond_{kind}"][position] = port_bit

    # A channel input that a copy leaves open is joined to the tie output beside it.
    copies = [name for name, cell in cells.items() if cell["master"] == wrapper]
    inputs = channel_inputs(depth, forward, back)
    tied = {bus for bus, _ in inputs for name in copies if None in cells[name]["connections"][bus]}
    for name in copies:
        connections = cells[name]["connections"]
        for bus, width in inputs:
            if bus not in tied:
                continue
            connections[f"{bus}_tie"] = [None] * width
            open_bits = [position for position, bit in enumerate(connections[bus]) if bit is None]
            if not open_bits:
                continue
            nets = writer.new_bits(f"{name.removeprefix('u_')}_{bus}_tie", width)
            for position in open_bits:
                connections[bus][position] = nets[position]
                connections[f"{bus}_tie"][position] = nets[position]
    write_wrapper(os.path.join(out, "wrappers", f"{chain_master}_ft.v"), chain_master, ports,
                  depth, forward, back, parameters.get(chain_master, []), tied, producer)
    writer.write(path, cells, producer)
    wrapper_masters[chain_master] = wrapper
    return wrapper_masters


def write_text(path, text):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--bumpplan", required=True)
    parser.add_argument("--placement", action="append", default=[], help="DIE=FILE")
    parser.add_argument("--netlist", action="append", default=[], help="DIE=yosys JSON of the die top")
    parser.add_argument("--master-size", action="append", default=[], help="MASTER=W,H in nm")
    parser.add_argument("--master-params", action="append", default=[],
                        help="MASTER=\"NAME VALUE ...\" as the block flow passes them to the hardened top")
    parser.add_argument("--clocks", help="clock arrival of every instance (d2d-clock-1)")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--bump-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    producer = "flow/baseline/baseline_plan.py"
    try:
        args.master_size_map = []
        for item in args.master_size:
            name, size = item.split("=", 1)
            args.master_size_map.append((name, tuple(int(v) for v in size.split(","))))
        plan, bottom, top = read_inputs(args)
        signals = bond_signals(plan, bottom, top)
        links = route_signals(signals, bottom, top)
        bumps, supply_count = assign_bumps(signals, plan, bottom, top)
        depth, forward, back = channel_layout(links)

        # Skew allowance first, so that a refused clock file leaves no output
        period = plan["timing"]["clocks"][bottom["name"]]["period_ps"]
        bond = plan["timing"]["bond_delay_ps"]
        skew = interface_skew(args.clocks, signals, bottom, top) if args.clocks else plan["timing"].get("die_skew_ps")
        if skew is None:
            raise PlanError("no skew allowance: give --clocks or timing.die_skew_ps in the bump plan")

        out = args.out
        for die in (bottom, top):
            write_bump_map(os.path.join(out, "bumpmaps", f"{die['name']}.bmap"), die, bumps, plan, producer)
        write_assembly(out, plan, (bottom, top), {"tech": args.tech_lef, "bump": args.bump_lef})
        parameters = {}
        for item in args.master_params:
            name, words = item.split("=", 1)
            words = words.split()
            parameters[name] = list(zip(words[0::2], words[1::2]))
        wrappers = rewrite_bottom(bottom, links, depth, forward, back, parameters, out, producer)
        NetlistWriter(top["netlist"], {}).write(
            os.path.join(out, "verilog", f"{top['design']}.v"),
            {n: {"master": c["master"], "connections": c["connections"]} for n, c in top["netlist"].cells.items()},
            producer)

        share = (period - bond - skew) // 2
        budget = {"method": "even split of the period between the dies, after bond delay and the worst skew "
                            "between any two bonded instances",
                  "period_ps": period, "bond_ps": bond, "skew_ps": skew,
                  "die_ps": {bottom["name"]: share, top["name"]: period - bond - skew - share},
                  "hold_min_ps": {bottom["name"]: plan["timing"]["hold_margin_ps"],
                                  top["name"]: plan["timing"]["hold_margin_ps"]}}
        summary = {"format": "d2d-baseline-1", "bumpplan": plan["name"],
                   "masters": {m: {"hardened_as": w, "wrapper": f"wrappers/{m}_ft.v"} for m, w in (wrappers or {}).items()},
                   "channels": {"depth": depth, "forward_width": forward, "return_width": back},
                   "budget": budget,
                   "links": [{"source": l["source"], "chain": l["chain"], "forward": len(l["forward"]),
                              "return": len(l["return"])} for l in links.values()],
                   "signals": [{"name": s["label"], "site": list(s["site"]), "bottom": s["landing"],
                                "top": s["top_owner"], "chain": s["chain"]} for s in signals],
                   "supply_bumps": supply_count}
        write_text(os.path.join(out, "baseline.json"), json.dumps(summary, indent=1) + "\n")
        masters = sorted({inst["master"] for die in (bottom, top) for inst in die["instances"].values()})
        write_text(os.path.join(out, "harden.txt"), "".join(
            f"{m} {(wrappers or {}).get(m, m)} {'wrappers/' + m + '_ft.v' if m in (wrappers or {}) else '-'}\n"
            for m in masters))
        print(f"baseline_plan: {len(signals)} signals, {supply_count} supply bumps, {len(links)} travelling links, "
              f"{depth} channels of {forward} + {back} bits")
    except PlanError as error:
        print(f"baseline_plan: error: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
