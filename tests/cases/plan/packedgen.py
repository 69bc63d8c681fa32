#!/usr/bin/env python3
"""Small stacks of stack B's shape whose lsu carries the LSU links on packed buses."""

import argparse
import copy
import pathlib

import stackgen
from stackgen import PITCH, TILE, port, bus_ports, sram, pin_layer

# Stack B's supply pattern, one supply site in four
SUPPLY_STACK = {
    "period": [4, 4],
    "sites": [{"offset": [0, 0], "net": "VDD"}, {"offset": [0, 3], "net": "VDD"},
              {"offset": [2, 1], "net": "VSS"}, {"offset": [2, 2], "net": "VSS"}],
}


def build(name, lanes=("R0", "MX", "R0", "MX"), offset_pitches=4, lsu_bits=(3, 2), lane_bits=(4, 4),
          die_skew_ps=60):
    """Return (bumpplan, compute export, memory export) as dictionaries.

    The lsu and one lane per bank sit in a row, and the memory die is moved
    west by offset_pitches, so bank k straddles lane k - 1 and lane k and
    bank 0 straddles the lsu and lane 0. The lsu's cmd_flit and rsp_flit hold
    one range of lsu_bits bits per bank, bank k's at k * width.
    """
    cmd_width, rsp_width = lsu_bits
    rd_width, wr_width = lane_bits
    count = len(lanes)
    offset = offset_pitches * PITCH
    height = TILE
    strip_middle = TILE - offset // 2

    # Bank 0's range has its registers in the middle of the strip where it
    # bonds, on both dies. An lsu point (u, v) there meets the bank point
    # (2 TILE - offset - u, v), so the middle is at one x in both frames. The
    # other ranges have theirs at the lsu's west end. The bits of a range
    # stand one pitch apart, closer when a wide range would leave the tile.
    range_width = cmd_width + rsp_width
    spacing = min(PITCH, (height - 2 * PITCH) // range_width)

    def rows(width, first):
        return [height // 2 + (first + b - range_width // 2) * spacing for b in range(width)]

    lsu_ports, lsu_registers = [], {}
    for k in range(count):
        for bus, width, direction, first in (("cmd_flit", cmd_width, "output", 0),
                                             ("rsp_flit", rsp_width, "input", cmd_width)):
            for b in range(width):
                bit = k * width + b
                lsu_ports.append(port(f"{bus}[{bit}]", bus, bit, direction))
                y = rows(width, first)[b]
                lsu_registers[f"{bus}[{bit}]"] = [strip_middle, y] if k == 0 else [2 * PITCH + k * 640, y]

    bank_ports = (bus_ports("rd_data", rd_width, "output") + bus_ports("wr_data", wr_width, "input")
                  + bus_ports("cmd_flit", cmd_width, "input") + bus_ports("rsp_flit", rsp_width, "output"))
    bank_registers = {}
    for bus, width, first in (("cmd_flit", cmd_width, 0), ("rsp_flit", rsp_width, cmd_width)):
        for b in range(width):
            bank_registers[f"{bus}[{b}]"] = [strip_middle, rows(width, first)[b]]

    # Lane link registers inside the lane link strip, x = 0 to TILE - offset
    # in both frames, where a lane point (u, v) meets the bank point
    # (TILE - offset - u, v).
    lane_ports = bus_ports("rd_data", rd_width, "input") + bus_ports("wr_data", wr_width, "output")
    lane_registers, bank_lane_registers = {}, {}
    for index, entry in enumerate(lane_ports):
        x = 4 * PITCH + (index % 2) * PITCH // 2
        y = 2 * PITCH + index * 1280
        lane_registers[entry["name"]] = [x, y]
        bank_lane_registers[entry["name"]] = [TILE - offset - x, y]

    def master(ports, registers, blockages):
        clock = port("clk", "clk", None, "input")
        return {"size_nm": [TILE, height], "clock_port": "clk", "ports": [clock] + ports,
                "blockages": blockages, "registers": dict(registers, clk=[TILE // 2, height // 2])}

    # Lane and bank SRAM columns stacked in the lane link strip
    column = [sram((PITCH, PITCH, 3 * PITCH, height - PITCH))]
    lsu = master(lsu_ports, lsu_registers, [])
    lane = master(lane_ports, lane_registers, column)
    bank = master(bank_ports, dict(bank_registers, **bank_lane_registers), copy.deepcopy(column))

    # Compute die
    compute_instances = [{"name": "u_lsu", "master": "lsu", "origin_nm": [0, 0], "orient": "R0"}]
    for k in range(count):
        compute_instances.append({"name": f"u_lane{k}", "master": "lane", "origin_nm": [TILE * (k + 1), 0],
                                  "orient": lanes[k]})

    # Memory die, flipped MZ_MY, with bank k over lane k less the offset
    memory_width = TILE * count
    loc = [TILE - offset, 0]
    memory_instances = []
    for k in range(count):
        assembly_x = TILE * (k + 1) - offset
        memory_instances.append({"name": f"u_bank{k}", "master": "bank",
                                 "origin_nm": [loc[0] + memory_width - assembly_x - TILE, 0],
                                 "orient": lanes[k]})
    memory_instances.sort(key=lambda entry: entry["origin_nm"][0])

    # Bond signals: (name, compute pin, memory pin, compute direction), a pin as (instance, port)
    signals = []
    for k in range(count):
        for b in range(rd_width):
            signals.append((f"d2d_lane{k}_rd_data[{b}]", (f"u_lane{k}", f"rd_data[{b}]"),
                            (f"u_bank{k}", f"rd_data[{b}]"), "input"))
        for b in range(wr_width):
            signals.append((f"d2d_lane{k}_wr_data[{b}]", (f"u_lane{k}", f"wr_data[{b}]"),
                            (f"u_bank{k}", f"wr_data[{b}]"), "output"))
        for b in range(cmd_width):
            signals.append((f"d2d_lsu{k}_cmd_flit[{b}]", ("u_lsu", f"cmd_flit[{k * cmd_width + b}]"),
                            (f"u_bank{k}", f"cmd_flit[{b}]"), "output"))
        for b in range(rsp_width):
            signals.append((f"d2d_lsu{k}_rsp_flit[{b}]", ("u_lsu", f"rsp_flit[{k * rsp_width + b}]"),
                            (f"u_bank{k}", f"rsp_flit[{b}]"), "input"))

    flip = {"input": "output", "output": "input"}
    die_ports = {"compute": [{"name": "clk", "direction": "input"}],
                 "memory": [{"name": "clk", "direction": "input"}]}
    die_nets = {
        "compute": [{"name": "clk", "port": "clk",
                     "pins": [{"instance": i["name"], "pin": "clk"} for i in compute_instances]}],
        "memory": [{"name": "clk", "port": "clk",
                    "pins": [{"instance": i["name"], "pin": "clk"} for i in memory_instances]}],
    }
    for net, (c_inst, c_pin), (m_inst, m_pin), direction in signals:
        for die, inst, pin, way in (("compute", c_inst, c_pin, direction),
                                    ("memory", m_inst, m_pin, flip[direction])):
            die_ports[die].append({"name": net, "direction": way})
            die_nets[die].append({"name": net, "port": net, "pins": [{"instance": inst, "pin": pin}]})

    def export(die, design, size, masters, instances):
        return {"format": "d2d-floorplan-1", "die": die, "design": design, "size_nm": size,
                "pin_layer": pin_layer(16), "masters": masters, "instances": instances,
                "ports": die_ports[die], "nets": die_nets[die]}

    compute = export("compute", "compute_die", [TILE * (count + 1), height], {"lsu": lsu, "lane": lane},
                     compute_instances)
    memory = export("memory", "memory_die", [memory_width, height], {"bank": bank}, memory_instances)
    timing = copy.deepcopy(stackgen.TIMING)
    timing["die_skew_ps"] = die_skew_ps
    bumpplan = {
        "format": "d2d-bumpplan-1",
        "name": name,
        "pitch_nm": PITCH,
        "lattice_origin_nm": [PITCH // 2, PITCH // 2],
        "supply_pattern": SUPPLY_STACK,
        "bump_cell": "d2d_bump",
        "pad_nm": 1200,
        "bond_port_pattern": "d2d_*",
        "unregistered": {},
        "dies": [
            {"name": "compute", "floorplan": "compute.fp.json", "role": "bottom",
             "orient": "R0", "loc_nm": [0, 0], "z_um": 0.0, "thickness_um": 50.0},
            {"name": "memory", "floorplan": "memory.fp.json", "role": "top",
             "orient": "MZ_MY", "loc_nm": loc, "z_um": 50.0, "thickness_um": 50.0},
        ],
        "timing": timing,
        "poor_site_margin_nm": 3840,
    }
    return bumpplan, compute, memory


# Named cases
CASES = {
    # bank 0's ranges bond in the lsu, the others leave by its east edge
    "packed": {},
    # the same with a skew allowance that leaves bank 0 almost the whole hold
    # need on rsp_flit, while bank 3's copy has a small setup share
    "hold_window": {"die_skew_ps": 200},
    # 22 bits a range, so the lsu's east side (68 edge positions) holds the
    # three ranges that cross it (66 pins) but not all four (88)
    "packed_wide": {"lsu_bits": (11, 11)},
}


def case(name, **changes):
    options = dict(CASES[name])
    options.update(changes)
    return build(name, **options)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="folder to write one subfolder per case into")
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    args = parser.parse_args()
    for name in args.names or CASES:
        print(stackgen.write(pathlib.Path(args.out) / name, case(name)))


if __name__ == "__main__":
    main()
