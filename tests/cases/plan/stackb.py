#!/usr/bin/env python3
"""Generates planner inputs of stack B's shape from the committed stack B files."""

import argparse
import copy
import json
import pathlib

import stackgen

STACK_B = pathlib.Path(__file__).resolve().parents[1] / "stack_b"

# fakeram7_256x32 at its LEF footprint
SRAM_NM = (8360, 42000)

# A few bits a link are enough for the geometry checks.
LANE_BITS = (2, 2)
LSU_BITS = (2, 1)

# The committed bump plan is planned with a clock arrival file. The generated
# one carries a single skew instead, so that a case needs no other file.
DIE_SKEW_PS = 60


def load(name):
    return json.loads((STACK_B / name).read_text())


def sram_blockages(master):
    blockages = []
    for line in (STACK_B / f"{master}.macros").read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        x, y = (round(float(value) * 1000) for value in line.split()[:2])
        blockages.append(stackgen.sram((x, y, x + SRAM_NM[0], y + SRAM_NM[1])))
    return blockages


def build(orient_override=None, memory_loc=None):
    """Return (bumpplan, compute export, memory export) of stack B.

    orient_override maps an instance name to another orientation, and
    memory_loc replaces the memory die's loc_nm in the assembly.
    """
    orient_override = orient_override or {}
    bumpplan = copy.deepcopy(load("bumpplan.json"))
    placements = {"compute": load("compute.placement.json"), "memory": load("memory.placement.json")}

    # Bump plan
    bumpplan.pop("assembly_lef", None)
    bumpplan["timing"]["die_skew_ps"] = DIE_SKEW_PS
    if memory_loc is not None:
        next(d for d in bumpplan["dies"] if d["name"] == "memory")["loc_nm"] = list(memory_loc)
    floorplans = {d["name"]: d["floorplan"] for d in bumpplan["dies"]}

    instances = {}
    for die, placement in placements.items():
        instances[die] = [dict(entry, orient=orient_override.get(entry["name"], entry["orient"]))
                          for entry in placement["instances"]]
    lanes = sorted(i["name"] for i in instances["compute"] if i["master"] == "lane")
    banks = sorted(i["name"] for i in instances["memory"] if i["master"] == "bank")

    # Masters. Lane and bank tiles are squares as high as their die, and the
    # lsu reaches from the die's west edge to the first lane.
    side = placements["compute"]["size_nm"][1]
    lsu_width = min(i["origin_nm"][0] for i in instances["compute"] if i["master"] == "lane")
    rd_width, wr_width = LANE_BITS
    cmd_width, resp_width = LSU_BITS
    reset = [stackgen.port("rst_n", "rst_n", None, "input")]
    lane = stackgen.master((side, side),
                           stackgen.bus_ports("rd_data", rd_width, "input")
                           + stackgen.bus_ports("wr_data", wr_width, "output"),
                           sram_blockages("lane"))
    lsu_ports = []
    for k in range(len(banks)):
        lsu_ports += stackgen.bus_ports(f"cmd{k}", cmd_width, "output")
        lsu_ports += stackgen.bus_ports(f"resp{k}", resp_width, "input")
    lsu = stackgen.master((lsu_width, side), lsu_ports, sram_blockages("lsu"))
    bank = stackgen.master((side, side),
                           stackgen.bus_ports("rd_data", rd_width, "output")
                           + stackgen.bus_ports("wr_data", wr_width, "input")
                           + stackgen.bus_ports("cmd", cmd_width, "input")
                           + stackgen.bus_ports("resp", resp_width, "output") + reset,
                           sram_blockages("bank"))

    # Bond signals: (name, compute instance, compute pin, memory instance, memory pin, compute direction)
    signals = []
    for k in range(len(lanes)):
        for b in range(rd_width):
            signals.append((f"d2d_lane{k}_rd_data[{b}]", f"u_lane{k}", f"rd_data[{b}]",
                            f"u_bank{k}", f"rd_data[{b}]", "input"))
        for b in range(wr_width):
            signals.append((f"d2d_lane{k}_wr_data[{b}]", f"u_lane{k}", f"wr_data[{b}]",
                            f"u_bank{k}", f"wr_data[{b}]", "output"))
    for k in range(len(banks)):
        for b in range(cmd_width):
            signals.append((f"d2d_lsu{k}_cmd[{b}]", "u_lsu", f"cmd{k}[{b}]", f"u_bank{k}", f"cmd[{b}]", "output"))
        for b in range(resp_width):
            signals.append((f"d2d_lsu{k}_resp[{b}]", "u_lsu", f"resp{k}[{b}]", f"u_bank{k}", f"resp[{b}]", "input"))

    # Die tops. The memory die's clock and reset arrive through the two
    # unregistered bond signals, which the compute die passes on from its
    # package pins, so they reach no partition pin there.
    flip = {"input": "output", "output": "input"}
    compute_ports = [{"name": "clk", "direction": "input"}]
    compute_nets = [{"name": "clk", "port": "clk",
                     "pins": [{"instance": i["name"], "pin": "clk"} for i in instances["compute"]]}]
    memory_ports = []
    memory_nets = []
    for name, pin in (("d2d_clk_mem", "clk"), ("d2d_rst_mem_n", "rst_n")):
        compute_ports.append({"name": name, "direction": "output"})
        compute_nets.append({"name": name, "port": name, "pins": []})
        memory_ports.append({"name": name, "direction": "input"})
        memory_nets.append({"name": name, "port": name,
                            "pins": [{"instance": i["name"], "pin": pin} for i in instances["memory"]]})
    for net, c_inst, c_pin, m_inst, m_pin, c_dir in signals:
        compute_ports.append({"name": net, "direction": c_dir})
        memory_ports.append({"name": net, "direction": flip[c_dir]})
        compute_nets.append({"name": net, "port": net, "pins": [{"instance": c_inst, "pin": c_pin}]})
        memory_nets.append({"name": net, "port": net, "pins": [{"instance": m_inst, "pin": m_pin}]})

    exports = {}
    for die, masters, ports, nets in (("compute", {"lsu": lsu, "lane": lane}, compute_ports, compute_nets),
                                      ("memory", {"bank": bank}, memory_ports, memory_nets)):
        exports[die] = {
            "format": "d2d-floorplan-1",
            "die": die,
            "design": placements[die]["design"],
            "size_nm": placements[die]["size_nm"],
            "pin_layer": stackgen.pin_layer(16),
            "masters": masters,
            "instances": instances[die],
            "ports": ports,
            "nets": nets,
        }
    if floorplans != {"compute": "compute.fp.json", "memory": "memory.fp.json"}:
        raise ValueError(f"stack B bump plan names floorplans {floorplans}")
    return bumpplan, exports["compute"], exports["memory"]


# Named cases
CASES = {
    "stack_b": {},
    # an MY lane, whose supply sites are not those of u_lane0
    "stack_b_lane2_my": {"orient_override": {"u_lane2": "MY"}},
    # memory die one supply period north
    "stack_b_memory_north": {"memory_loc": (71680, 10240)},
    # memory die 1000 nm east of its lattice position
    "stack_b_memory_off_lattice": {"memory_loc": (72680, 0)},
}


def case(name):
    return build(**CASES[name])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="folder to write one subfolder per case into")
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    args = parser.parse_args()
    for name in args.names or CASES:
        print(stackgen.write(pathlib.Path(args.out) / name, case(name)))


if __name__ == "__main__":
    main()
