#!/usr/bin/env python3
"""Small synthetic two-die stacks for the d2dplan behaviour tests."""

import argparse
import copy
import json
import pathlib

PITCH = 1920
TILE = 8 * PITCH

# Supply corners and centre of every 8 x 8 block, so the pattern maps onto
# itself under MX, MY and both die flips.
SUPPLY_SYMMETRIC = {
    "period": [8, 8],
    "sites": [{"offset": [i, j], "net": "VDD"} for i, j in ((0, 0), (0, 7), (7, 0), (7, 7))]
    + [{"offset": [i, j], "net": "VSS"} for i, j in ((3, 3), (3, 4), (4, 3), (4, 4))],
}

# Whole rows (or columns) of supply sites, for stacks shifted along the other
# axis: such a pattern lands on itself whatever the shift.
SUPPLY_ROWS = {
    "period": [1, 8],
    "sites": [{"offset": [0, 0], "net": "VDD"}, {"offset": [0, 7], "net": "VDD"},
              {"offset": [0, 3], "net": "VSS"}, {"offset": [0, 4], "net": "VSS"}],
}
SUPPLY_COLUMNS = {
    "period": [8, 1],
    "sites": [{"offset": [0, 0], "net": "VDD"}, {"offset": [7, 0], "net": "VDD"},
              {"offset": [3, 0], "net": "VSS"}, {"offset": [4, 0], "net": "VSS"}],
}

TIMING = {
    "clocks": {
        "compute": {"name": "clk_core", "port": "clk", "period_ps": 1000},
        "memory": {"name": "clk_mem", "port": "clk", "period_ps": 1000},
    },
    "bond_delay_ps": 10,
    "die_skew_ps": 60,
    "hold_margin_ps": 20,
    "wire_delay_ps_per_um": 1.0,
    "feedthrough_delay_ps": 25,
    "register_delay_ps": 60,
    "package": {
        "input_delay_ps": {"max": 300, "min": 0},
        "output_delay_ps": {"max": 160, "min": -60},
        "reset_ports": ["rst_core_n"],
        "reset_max_delay_ps": 1000,
        "clock_transition_ps": 20,
        "clock_source_latency_ps": 0,
    },
}


def port(name, bus, bit, direction):
    return {"name": name, "bus": bus, "bit": bit, "direction": direction}


def bus_ports(bus, width, direction):
    return [port(f"{bus}[{b}]", bus, b, direction) for b in range(width)]


def spread_registers(ports, size, shift=(0, 0)):
    """Place each bit's first register on a loose grid inside the tile."""
    width, height = size
    registers = {}
    for index, entry in enumerate(ports):
        if entry["bit"] is None:
            registers[entry["name"]] = [width // 2, height // 2]
            continue
        column = index % 6
        row = index // 6
        x = 2 * PITCH + column * 1600
        y = 2 * PITCH + (row * 1280) % (height - 4 * PITCH)
        x = min(max(x + shift[0], PITCH), width - PITCH)
        y = min(max(y + shift[1], PITCH), height - PITCH)
        registers[entry["name"]] = [x, y]
    return registers


def master(size, ports, blockages, register_shift=(0, 0)):
    clock = port("clk", "clk", None, "input")
    every = [clock] + ports
    return {
        "size_nm": list(size),
        "clock_port": "clk",
        "ports": every,
        "blockages": blockages,
        "registers": spread_registers(every, size, register_shift),
    }


def sram(rect):
    return {"kind": "sram", "rect_nm": list(rect), "layers": ["M1", "M2", "M3", "M4"]}


def pin_layer(offset):
    return {"name": "M7", "direction": "vertical", "pitch_nm": 64,
            "offset_nm": offset, "width_nm": 32}


def build(name,
          lanes=("R0", "MX", "R0"),
          banks=None,
          bank_masters=None,
          lane_masters=None,
          top_orient="MZ_MY",
          bottom_orient="R0",
          offset_pitches=(0, 0),
          compute_margin_pitches=0,
          lane_bits=(4, 4),
          lane_links=None,
          lsu_links=None,
          lsu_gap_tiles=0,
          lane_extra_width=0,
          lane_nudge=None,
          orient_override=None,
          supply=None,
          compute_track_offset=16,
          memory_track_offset=16,
          with_sram=True,
          register_shift=(0, 0),
          corner_registers=False,
          period_ps=1000,
          die_skew_ps=60,
          hold_corner_ratio=None,
          package=False):
    """Return (bumpplan, compute export, memory export) as dictionaries.

    Lane k sits east of the LSU, and bank k sits over lane k shifted by
    offset_pitches in the assembly frame.  banks maps a lane index to the
    bank's orientation in the memory die frame.  bank_masters and lane_masters
    rename the master of single tiles.  package gives the LSU host ports and
    every partition a reset, the memory die's through an unregistered bond.
    corner_registers puts the read bus registers of lane and bank at two
    opposite tile corners, even bits at the south-west one.  hold_corner_ratio
    is written into the timing block when given, and left out otherwise.
    """
    lane_count = len(lanes)
    if banks is None:
        banks = {k: lanes[k] for k in range(lane_count)}
    if bank_masters is None:
        bank_masters = {}
    if lane_masters is None:
        lane_masters = {}
    if lane_links is None:
        lane_links = sorted(banks)
    if lsu_links is None:
        lsu_links = {k: (3, 2) for k in sorted(banks)}
    orient_override = orient_override or {}
    lane_nudge = lane_nudge or {}
    rd_width, wr_width = lane_bits
    height = TILE

    # Masters
    lane_size = (TILE + lane_extra_width, height)
    lane_sram = [sram((PITCH, PITCH, 3 * PITCH, height - PITCH))] if with_sram else []
    reset = [port("rst_n", "rst_n", None, "input")] if package else []
    host = bus_ports("host_req", 2, "input") + [port("host_ack", "host_ack", None, "output")] if package else []
    lane = master(lane_size,
                  bus_ports("rd_data", rd_width, "input") + bus_ports("wr_data", wr_width, "output") + reset,
                  lane_sram, register_shift)

    lsu_ports = []
    for k in sorted(lsu_links):
        cmd, resp = lsu_links[k]
        lsu_ports += bus_ports(f"cmd{k}", cmd, "output") + bus_ports(f"resp{k}", resp, "input")
    lsu = master((TILE, height), lsu_ports + reset + host, [], register_shift)

    if corner_registers:
        corners = ([PITCH // 2, PITCH // 2], [height - PITCH // 2, height - PITCH // 2])
        for b in range(rd_width):
            lane["registers"][f"rd_data[{b}]"] = list(corners[b % 2])

    # Stacked SRAM columns: the bank copy sits where the lane's column lands.
    if top_orient == "MZ_MY":
        bank_sram_x = (TILE - 3 * PITCH, TILE - PITCH)
    else:
        bank_sram_x = (PITCH, 3 * PITCH)
    cmd_width = max([c for c, _ in lsu_links.values()] + [1])
    resp_width = max([r for _, r in lsu_links.values()] + [1])
    bank_ports = (bus_ports("rd_data", rd_width, "output") + bus_ports("wr_data", wr_width, "input")
                  + bus_ports("cmd", cmd_width, "input") + bus_ports("resp", resp_width, "output") + reset)
    bank_sram = [sram((bank_sram_x[0], PITCH, bank_sram_x[1], height - PITCH))] if with_sram else []
    memory_masters = {}
    for k in banks:
        name_k = bank_masters.get(k, "bank")
        memory_masters[name_k] = master((TILE, height), bank_ports, bank_sram, register_shift)
        if corner_registers:
            for b in range(rd_width):
                memory_masters[name_k]["registers"][f"rd_data[{b}]"] = list(corners[b % 2])

    # Compute die
    lane_x0 = TILE * (1 + lsu_gap_tiles)
    compute_instances = [{"name": "u_lsu", "master": "lsu", "origin_nm": [0, 0],
                          "orient": orient_override.get("u_lsu", "R0")}]
    for k in range(lane_count):
        x = lane_x0 + k * lane_size[0]
        inst = f"u_lane{k}"
        compute_instances.append({"name": inst, "master": lane_masters.get(k, "lane"),
                                  "origin_nm": [x + lane_nudge.get(inst, 0), 0],
                                  "orient": orient_override.get(inst, lanes[k])})
    compute_width = lane_x0 + lane_count * lane_size[0] + max([0] + list(lane_nudge.values()))
    compute_masters = {"lsu": lsu}
    for k in range(lane_count):
        compute_masters[lane_masters.get(k, "lane")] = lane
    compute_size = [compute_width, height + compute_margin_pitches * PITCH]

    # Memory die, placed so bank k lands over lane k plus the offset.  Banks
    # keep the nominal tile spacing when lanes are made wider.
    dx, dy = (p * PITCH for p in offset_pitches)
    bank_x = [lane_x0 + k * TILE for k in range(lane_count)]
    bank_lanes = sorted(banks)
    if bank_lanes != list(range(bank_lanes[0], bank_lanes[-1] + 1)):
        raise ValueError("banks must cover a contiguous run of lanes")
    memory_size = [TILE * len(bank_lanes), height]
    lx = bank_x[bank_lanes[0]] + dx
    ly = dy
    memory_instances = []
    for k in bank_lanes:
        a0 = bank_x[k] + dx
        if top_orient == "MZ_MY":
            ox = lx + memory_size[0] - a0 - TILE
        else:
            ox = a0 - lx
        inst = f"u_bank{k}"
        memory_instances.append({"name": inst, "master": bank_masters.get(k, "bank"),
                                 "origin_nm": [ox, 0],
                                 "orient": orient_override.get(inst, banks[k])})
    memory_instances.sort(key=lambda entry: entry["origin_nm"][0])

    # Bond signals: (name, compute instance, compute pin, memory instance, memory pin, compute direction)
    signals = []
    for k in lane_links:
        for b in range(rd_width):
            signals.append((f"d2d_lane{k}_rd_data[{b}]", f"u_lane{k}", f"rd_data[{b}]",
                            f"u_bank{k}", f"rd_data[{b}]", "input"))
        for b in range(wr_width):
            signals.append((f"d2d_lane{k}_wr_data[{b}]", f"u_lane{k}", f"wr_data[{b}]",
                            f"u_bank{k}", f"wr_data[{b}]", "output"))
    for k in sorted(lsu_links):
        cmd, resp = lsu_links[k]
        for b in range(cmd):
            signals.append((f"d2d_lsu{k}_cmd[{b}]", "u_lsu", f"cmd{k}[{b}]",
                            f"u_bank{k}", f"cmd[{b}]", "output"))
        for b in range(resp):
            signals.append((f"d2d_lsu{k}_resp[{b}]", "u_lsu", f"resp{k}[{b}]",
                            f"u_bank{k}", f"resp[{b}]", "input"))

    flip = {"input": "output", "output": "input"}
    compute_ports = [{"name": "clk", "direction": "input"}]
    memory_ports = [{"name": "clk", "direction": "input"}]
    compute_nets = [{"name": "clk", "port": "clk",
                     "pins": [{"instance": i["name"], "pin": "clk"} for i in compute_instances]}]
    memory_nets = [{"name": "clk", "port": "clk",
                    "pins": [{"instance": i["name"], "pin": "clk"} for i in memory_instances]}]
    for net, c_inst, c_pin, m_inst, m_pin, c_dir in signals:
        compute_ports.append({"name": net, "direction": c_dir})
        memory_ports.append({"name": net, "direction": flip[c_dir]})
        compute_nets.append({"name": net, "port": net, "pins": [{"instance": c_inst, "pin": c_pin}]})
        memory_nets.append({"name": net, "port": net, "pins": [{"instance": m_inst, "pin": m_pin}]})
    unregistered = {}
    if package:
        compute_ports.append({"name": "rst_core_n", "direction": "input"})
        compute_nets.append({"name": "rst_core_n", "port": "rst_core_n",
                             "pins": [{"instance": i["name"], "pin": "rst_n"} for i in compute_instances]})
        for pin in ("host_req[0]", "host_req[1]", "host_ack"):
            compute_ports.append({"name": pin, "direction": "output" if pin == "host_ack" else "input"})
            compute_nets.append({"name": pin, "port": pin, "pins": [{"instance": "u_lsu", "pin": pin}]})
        compute_ports.append({"name": "d2d_rst_mem_n", "direction": "output"})
        compute_nets.append({"name": "d2d_rst_mem_n", "port": "d2d_rst_mem_n", "pins": []})
        memory_ports.append({"name": "d2d_rst_mem_n", "direction": "input"})
        memory_nets.append({"name": "d2d_rst_mem_n", "port": "d2d_rst_mem_n",
                            "pins": [{"instance": i["name"], "pin": "rst_n"} for i in memory_instances]})
        unregistered["d2d_rst_mem_n"] = "reset"

    compute = {
        "format": "d2d-floorplan-1",
        "die": "compute",
        "design": "compute_die",
        "size_nm": compute_size,
        "pin_layer": pin_layer(compute_track_offset),
        "masters": compute_masters,
        "instances": compute_instances,
        "ports": compute_ports,
        "nets": compute_nets,
    }
    memory = {
        "format": "d2d-floorplan-1",
        "die": "memory",
        "design": "memory_die",
        "size_nm": memory_size,
        "pin_layer": pin_layer(memory_track_offset),
        "masters": memory_masters,
        "instances": memory_instances,
        "ports": memory_ports,
        "nets": memory_nets,
    }
    timing = copy.deepcopy(TIMING)
    for clock in timing["clocks"].values():
        clock["period_ps"] = period_ps
    timing["die_skew_ps"] = die_skew_ps
    if hold_corner_ratio is not None:
        timing["hold_corner_ratio"] = hold_corner_ratio

    bumpplan = {
        "format": "d2d-bumpplan-1",
        "name": name,
        "pitch_nm": PITCH,
        "lattice_origin_nm": [PITCH // 2, PITCH // 2],
        "supply_pattern": supply if supply is not None else SUPPLY_SYMMETRIC,
        "bump_cell": "d2d_bump",
        "pad_nm": 1200,
        "bond_port_pattern": "d2d_*",
        "unregistered": unregistered,
        "dies": [
            {"name": "compute", "floorplan": "compute.fp.json", "role": "bottom",
             "orient": bottom_orient, "loc_nm": [0, 0], "z_um": 0.0, "thickness_um": 50.0},
            {"name": "memory", "floorplan": "memory.fp.json", "role": "top",
             "orient": top_orient, "loc_nm": [lx, ly], "z_um": 50.0, "thickness_um": 50.0},
        ],
        "timing": timing,
        "poor_site_margin_nm": 3840,
    }
    return bumpplan, compute, memory


def write(folder, documents):
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    bumpplan, compute, memory = documents
    for file_name, document in (("bumpplan.json", bumpplan), ("compute.fp.json", compute),
                                ("memory.fp.json", memory)):
        (folder / file_name).write_text(json.dumps(document, indent=1) + "\n")
    return folder / "bumpplan.json"


# Named cases
CASES = {
    # arrangement A in small: LSU plus three lanes, banks over the lanes
    "row": {},
    "row_mzmx": {"top_orient": "MZ_MX"},
    # the same with host ports on the LSU and a reset on every partition
    "package": {"package": True},
    # arrangement B in small: memory die three pitches toward the LSU
    "offset_x": {"offset_pitches": (-3, 0), "supply": SUPPLY_ROWS,
                 "lsu_links": {0: (2, 1), 1: (2, 1), 2: (2, 1)}},
    "offset_x_mzmx": {"top_orient": "MZ_MX", "offset_pitches": (-3, 0), "supply": SUPPLY_ROWS,
                      "lsu_links": {0: (2, 1), 1: (2, 1), 2: (2, 1)}},
    # LSU link fed through three lanes to the only bank, over lane 3
    "chain": {"lanes": ("R0", "MX", "R0", "MX"), "banks": {3: "MX"},
              "lane_links": [], "lsu_links": {3: (3, 2)}},
    # lanes meet master-east to master-east; the middle bank is another
    # master, so a memory-die detour exists.  Track offset 32 keeps MY
    # copies on the M7 tracks.
    "selfface_detour": {"lanes": ("R0", "MY", "R0"), "banks": {0: "R0", 1: "R0", 2: "R0"},
                        "bank_masters": {1: "bank_mid"}, "lane_links": [0],
                        "lsu_links": {2: (2, 2)}, "compute_track_offset": 32},
    # the same rows on the ASAP7 track offset, where MY copies fall off track
    "selfface_tracks": {"lanes": ("R0", "MY", "R0"), "banks": {0: "R0", 1: "R0", 2: "R0"},
                        "bank_masters": {1: "bank_mid"}, "lane_links": [0],
                        "lsu_links": {2: (2, 2)}},
    # same rows of R0/MY on both dies: no legal route to bank 2
    "selfface_blocked": {"lanes": ("R0", "MY", "R0"), "lane_links": [0],
                         "lsu_links": {2: (2, 2)}, "compute_track_offset": 32,
                         "memory_track_offset": 32},
    # refusals
    "top_mz": {"top_orient": "MZ"},
    "top_r0": {"top_orient": "R0"},
    "bottom_mzmy": {"bottom_orient": "MZ_MY"},
    "lane_r90": {"orient_override": {"u_lane1": "R90"}},
    "lane_r180": {"orient_override": {"u_lane1": "R180"}},
    "origin_off_lattice": {"lane_nudge": {"u_lane2": 640}},
    "width_off_pitch": {"lane_extra_width": 640, "with_sram": False},
    "supply_not_mirrored": {"supply": {"period": [2, 2],
                                       "sites": [{"offset": [0, 0], "net": "VDD"}]}},
    "pair_maps_differ": {"offset_pitches": (0, 2), "compute_margin_pitches": 4,
                         "supply": SUPPLY_COLUMNS},
    "no_site_supply": {"lanes": ("R0",), "supply": {
        "period": [1, 1], "sites": [{"offset": [0, 0], "net": "VDD"}]}},
    "no_site_outside": {"lsu_gap_tiles": 1, "lsu_links": {0: (3, 2)}},
    # LSU link fed through a lane of its own master to the bank over lane 1,
    # so every copy of a wrapped master uses all its channel ports
    "channels_all_used": {"lanes": ("R0", "MX"), "lane_masters": {0: "lane_west"}, "banks": {1: "MX"},
                          "lane_links": [1], "lsu_links": {1: (3, 2)}},
    # short periods and large skews, where the hold bounds bind or refuse
    "row_480ps": {"period_ps": 480, "die_skew_ps": 100},
    "chain_380ps": {"lanes": ("R0", "MX", "R0", "MX"), "banks": {3: "MX"},
                    "lane_links": [], "lsu_links": {3: (3, 2)}, "period_ps": 380},
    "row_380ps": {"period_ps": 380, "die_skew_ps": 100},
    "row_350ps": {"period_ps": 350, "die_skew_ps": 100},
    # hold bounds scaled by the corner ratio, which bind only once scaled
    "row_700ps_ratio": {"period_ps": 700, "die_skew_ps": 100, "hold_corner_ratio": 0.43},
    "row_800ps_ratio": {"period_ps": 800, "die_skew_ps": 100, "hold_corner_ratio": 0.58},
    # one lane with its read bus alone, whose register centroid lies over the
    # middle of the bond, at the period the route check asks for
    "lane_corners": {"lanes": ("R0",), "lane_bits": (4, 0), "lsu_links": {}, "corner_registers": True,
                     "period_ps": 150, "die_skew_ps": 20},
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
        path = write(pathlib.Path(args.out) / name, case(name))
        print(path)


if __name__ == "__main__":
    main()
