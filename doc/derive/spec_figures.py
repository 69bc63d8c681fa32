#!/usr/bin/env python3
"""Recompute the derived figures of doc/specification.rst and compare them."""

import argparse
import json
import math
import os
import re
import sys
import tempfile
from decimal import Decimal

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPO, "flow", "stack"))
import clock_estimate  # noqa: E402

# Kit figures, typed in from the ASAP7 platform as installed
M7_PITCH_NM = 64
M8_M9_PITCH_NM = 80
M9_SPACING_SHORT_NM = 40           # parallel run below 1.8 um
M9_WIDTH_NM = 40
M9_TRACK_OFFSET_NM = 40            # M9 tracks lie 40 nm either side of a column gap centre
STRAP_SIGNAL_TRACKS = 20           # M9 tracks a supply period kept for die-top signals
M9_WIDE_WIDTH_NM = 1000            # from this width up, 1.0 um spacing ...
M9_WIDE_RUN_NM = 1800              # ... once the parallel run reaches 1.8 um
VDD_NOMINAL_MV = 700
M9_OHM_PER_UM_40NM = 8.89465       # rcx_patterns.rules, RESOVER at 40 nm width
V7_OHM = 8.2                       # setRC.tcl, per cut
V8_OHM = 6.3
BUF_SS_INTRINSIC_PS = 27.5         # BUFx4 RVT SS, 5 ps slew, extrapolated to no load
BUF_SS_DRIVE_KOHM = 1.66           # BUFx4 RVT SS, slope from 11.52 to 23.04 fF
BUF_INPUT_FF = 0.51
WIRE_KOHM_PER_UM = 0.0323151       # setRC.tcl, set_wire_rc -signal
WIRE_FF_PER_UM = 0.173323
DFF_SS_CLK_Q_PS = 95.8             # DFFHQNx1 RVT SS, 20 ps clock slew, 2.88 fF
DFF_SS_SETUP_PS = 16.2
DFF_FF_HOLD_PS = 12.3
DFF_FF_CLK_Q_PS = 45.8

# Specification's own choices
UTILIZATION = 0.65
SPARE = 0.20
IR_LIMIT_PERCENT = 5
DERATE = 1.05
POWER_W_PER_MM2 = 3.6              # design figure for the drop estimate
BOND_OHM = 1.0                     # pad interface, assumed
VIA_CUTS = 4
PERIOD_PS = 1250
LANE_SLACK_1000_PS = -118.5        # lane after placement at 1000 ps, ABC delay script
SUPPLY_PERIOD = 4
SUPPLY_SITES = {(0, 0): "VDD", (0, 3): "VDD", (2, 1): "VSS", (2, 2): "VSS"}
WORKING_PITCH_NM = 2560
# The CI stack is a reduced case outside the pitch rule and keeps 1920 nm.
CI_PITCH_NM = 1920
PAD_NM = 1200
WORKING_OFFSET_PITCHES = 8
COMPARED_PITCHES_NM = (1920, 2560, 2880)
EDGE_POSITION_NM = 192             # "Edge pins" table of the specification
EDGE_CORNER_NM = 256
EDGE_GAP_NM = 316
SHARES_MV = {"compute die grid": 10, "bond": 1, "memory die grid": 4,
             "partition grid": 20}

# Package interface, assumed: no host or package exists for the test stack
HOST_CLOCK_TO_PIN_PS = (40, 200)   # min, max, at the host's package pin
HOST_SETUP_PS = 60
HOST_HOLD_PS = 20
HOST_SKEW_PS = 60                  # host registers against the die registers' mean arrival
PACKAGE_TRACE_PS = (20, 40)        # min, max, host pin to die pin
CLOCK_TRANSITION_PS = 20           # at a partition clock pin, ideal clock

# Test stack. Cell counts are the stock synthesis of "Test stack", section
# "Synthesis". Areas are the block flow synthesis at 1250 ps (lane mapped with
# ABC_AREA = 1) of the "Stack A" and "CI stack" tile tables, with the macros at
# their Liberty area, which we swap for their LEF footprint.
MACRO_LIB_UM2 = {"fakeram7_256x32": 343.985, "fakeram7_64x21": 56.435}
SRAM_NM = {"fakeram7_256x32": (8360, 42000), "fakeram7_64x21": (5510, 11200)}
CONFIGS = {
    "full": {
        "masters": {
            "lsu":  {"cells": 16702, "chip_um2": 3596.6, "srams": ["fakeram7_256x32"] * 4},
            "lane": {"cells": 14512, "chip_um2": 3249.4, "srams": ["fakeram7_256x32"] * 2},
            "bank": {"cells": 12325, "chip_um2": 2991.1, "srams": ["fakeram7_256x32"] * 4},
        },
        "links": {"lane link": {"bits": 162, "check": 17},
                  "LSU link": {"bits": 76, "check": 0}},
        "lanes": {"A": 4, "B": 5},
        "lsu_cells_b": 20255,
        # block flow synthesis of stack B's lsu (NUM_LANES 5), macros at Liberty area
        "lsu_chip_um2_b": 4132.0,
    },
    "reduced": {
        "masters": {
            "lsu":  {"cells": 2506, "chip_um2": 512.1, "srams": ["fakeram7_64x21"] * 3},
            "lane": {"cells": 1611, "chip_um2": 320.4, "srams": ["fakeram7_64x21"]},
            "bank": {"cells": 1759, "chip_um2": 301.3, "srams": ["fakeram7_64x21"]},
        },
        "links": {"lane link": {"bits": 42, "check": 12},
                  "LSU link": {"bits": 32, "check": 0}},
        "lanes": {"CI": 2},
    },
}
UNREGISTERED_BITS = 2
PITCHES = {"full": WORKING_PITCH_NM, "reduced": CI_PITCH_NM}
STACK_CONFIGS = {"stack_a": "full", "stack_ci": "reduced"}


def round_up(value, step):
    return int(math.ceil(value / step) * step)


def lcm(a, b):
    return a * b // math.gcd(a, b)


def master_area(config, name):
    master = CONFIGS[config]["masters"][name]
    chip = master["chip_um2"]
    macros = master["srams"]
    return (chip - sum(MACRO_LIB_UM2[m] for m in macros)
            + sum(SRAM_NM[m][0] * SRAM_NM[m][1] for m in macros) / 1e6)


def supply_fraction():
    return len(SUPPLY_SITES) / SUPPLY_PERIOD ** 2


def lattice_span(length, pitch, best):
    # Lattice points inside an open interval of the length, at its worst or
    # best position
    if not best:
        return math.ceil(length / pitch)
    return length // pitch - (1 if length % pitch == 0 else 0)


def sram_signal_sites(config, pitch, pad, best=False):
    # Worst lattice phase: the pad squares that overlap a macro fill a window
    # of ceil((w + pad) / p) columns and rows, and the window may start at any
    # column and row of the supply period. Lane and bank columns are stacked,
    # so the master that loses more sets the count. The best phase is the one
    # a slot placed for the fewest lost sites reaches.
    phase = min if best else max
    worst = 0
    for name in ("lane", "bank"):
        lost = 0
        for sram in CONFIGS[config]["masters"][name]["srams"]:
            width, height = SRAM_NM[sram]
            columns = lattice_span(width + pad, pitch, best)
            rows = lattice_span(height + pad, pitch, best)
            lost += phase(sum(1 for i in range(column, column + columns)
                            for j in range(row, row + rows)
                            if (i % SUPPLY_PERIOD, j % SUPPLY_PERIOD) not in SUPPLY_SITES)
                        for column in range(SUPPLY_PERIOD) for row in range(SUPPLY_PERIOD))
        worst = max(worst, lost)
    return worst


def slot_signal_sites(folder, side, pitch):
    # Stack A region: lane frame, bank slots brought over by (W - u, v)
    rects = []
    for master, mirrored in (("lane", False), ("bank", True)):
        with open(os.path.join(folder, master + ".macros")) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    x, y = (round(float(v) * 1000) for v in line.split()[:2])
                    width, height = SRAM_NM["fakeram7_256x32"]
                    if mirrored:
                        x = side - x - width
                    rects.append((x, y, x + width, y + height))
    half = PAD_NM // 2
    lost = 0
    for i in range(side // pitch):
        for j in range(side // pitch):
            if (i % SUPPLY_PERIOD, j % SUPPLY_PERIOD) in SUPPLY_SITES:
                continue
            cx = pitch // 2 + i * pitch
            cy = pitch // 2 + j * pitch
            if any(cx + half > r[0] and cx - half < r[2] and cy + half > r[1] and cy - half < r[3]
                   for r in rects):
                lost += 1
    return lost


def read_slots(folder, master):
    rects = []
    with open(os.path.join(folder, master + ".macros")) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                x, y = (round(float(v) * 1000) for v in line.split()[:2])
                rects.append((x, y))
    return rects


def strip_sites_b(folder, side, pitch, offset_nm):
    # Stack B strips in the lane frame. Bank k brings its slots over lane k by
    # u = W - d - p and bank k + 1 over lane k's east strip by u = 2W - d - p.
    # The lsu's east strip takes bank 0's LSU strip the same way.
    width, height = SRAM_NM["fakeram7_256x32"]
    half = PAD_NM // 2
    n = side // pitch
    east = offset_nm // pitch
    bank = read_slots(folder, "bank")
    lane = [(x, y, x + width, y + height) for x, y in read_slots(folder, "lane")]
    lsu = [(x, y, x + width, y + height) for x, y in read_slots(folder, "lsu")]
    over = [(shift - x - width, y, shift - x, y + height)
            for shift in (side - offset_nm, 2 * side - offset_nm) for x, y in bank]

    def count(rects, columns):
        signal = lost = 0
        for i in columns:
            for j in range(n):
                if (i % SUPPLY_PERIOD, j % SUPPLY_PERIOD) in SUPPLY_SITES:
                    continue
                signal += 1
                cx = pitch // 2 + i * pitch
                cy = pitch // 2 + j * pitch
                if any(cx + half > r[0] and cx - half < r[2] and cy + half > r[1] and cy - half < r[3]
                       for r in rects):
                    lost += 1
        return signal, lost

    lane_strip = count(lane + over, range(0, n - east))
    lsu_strip = count(lane + over, range(n - east, n))
    lsu_east = count(lsu + over, range(n - east, n))
    return {"lane link": lane_strip, "LSU link": (lsu_strip[0], max(lsu_strip[1], lsu_east[1]))}


def bits_needed(config, with_check=True):
    total = UNREGISTERED_BITS
    for link in CONFIGS[config]["links"].values():
        total += link["bits"] + (link["check"] if with_check else 0)
    return total


def clear_sites(config, side, pitch):
    signal = int((side // pitch) ** 2 * (1 - supply_fraction()))
    return signal, signal - sram_signal_sites(config, pitch, PAD_NM)


def tile_sizes(config, pitch):
    step = SUPPLY_PERIOD * pitch
    areas = {name: master_area(config, name) for name in CONFIGS[config]["masters"]}
    by_area = round_up(math.sqrt(max(areas["lane"], areas["bank"]) / UTILIZATION) * 1000, step)
    need = math.ceil(bits_needed(config) * (1 + SPARE))
    by_sites = step
    while clear_sites(config, by_sites, pitch)[1] < need:
        by_sites += step
    side = max(by_area, by_sites)
    lsu_width = round_up(areas["lsu"] / UTILIZATION / (side / 1000) * 1000, step)
    sizes = {"areas": areas, "by_area": by_area, "by_sites": by_sites, "side": side,
             "lsu_width": lsu_width, "need": need}
    if "lsu_chip_um2_b" in CONFIGS[config]:
        srams = CONFIGS[config]["masters"]["lsu"]["srams"]
        area_b = CONFIGS[config]["lsu_chip_um2_b"] + sum(SRAM_NM[r][0] * SRAM_NM[r][1] / 1e6 - MACRO_LIB_UM2[r]
                                                          for r in srams)
        sizes["lsu_area_b"] = area_b
        sizes["lsu_width_b"] = round_up(area_b / UTILIZATION / (side / 1000) * 1000, step)
    return sizes


def strip_signal_sites(rows, columns):
    # Tile columns of a strip, with whole supply periods in every column
    return sum(rows - rows * sum(1 for i, _ in SUPPLY_SITES if i == column % SUPPLY_PERIOD)
               // SUPPLY_PERIOD for column in columns)


def offsets(pitch, side):
    # Offsets in pitches at which the lane link strip (lane frame x from 0 to
    # W - d, with the SRAMs) and the LSU link strip (W - d to W) both fit
    links = CONFIGS["full"]["links"]
    lane = links["lane link"]
    lane_need = math.ceil((lane["bits"] + lane["check"] + UNREGISTERED_BITS) * (1 + SPARE))
    lsu = links["LSU link"]
    lsu_need = math.ceil((lsu["bits"] + lsu["check"]) * (1 + SPARE))
    # Stack B's slots are placed clear of its strips' pads where they can
    # be, so the strips count each SRAM at its best phase
    blocked = sram_signal_sites("full", pitch, PAD_NM, best=True)
    n = side // pitch
    return [m for m in range(1, n)
            if strip_signal_sites(n, range(0, n - m)) >= lane_need + blocked
            and strip_signal_sites(n, range(n - m, n)) >= lsu_need]


def pitch_scan():
    rows = []
    need = math.ceil(bits_needed("full") * (1 + SPARE))
    for pitch in range(320, 6401, 320):
        pad_ok = PAD_NM + M9_SPACING_SHORT_NM <= pitch and PAD_NM < M9_WIDE_RUN_NM
        side = tile_sizes("full", pitch)["by_area"]
        sites = (side // pitch) ** 2
        signal, clear = clear_sites("full", side, pitch)
        fits_b = any(m % SUPPLY_PERIOD == 0 for m in offsets(pitch, side))
        rows.append((pitch, side, sites, signal, clear, need,
                     pad_ok and clear >= need and fits_b))
    return rows


def smallest_tile(config):
    # Smallest tile on the pitch step that holds the larger of lane and bank
    # at the utilization, whatever the pitch
    step = SUPPLY_PERIOD * lcm(M7_PITCH_NM, M8_M9_PITCH_NM)
    areas = [master_area(config, name) for name in ("lane", "bank")]
    return round_up(math.sqrt(max(areas) / UTILIZATION) * 1000, step)


def rule_pitch(scan, tile):
    # Largest admissible pitch whose supply period divides the tile
    fitting = [row[0] for row in scan if row[6] and tile % (SUPPLY_PERIOD * row[0]) == 0
               and row[1] == tile]
    return fitting[-1] if fitting else 0


def edge_positions(pitch, side):
    # West or east side, positions counted from the middle, less those near
    # the die top's M8 stripes, which lie on every second gap between rows
    middle = side // 2
    reach = (middle - EDGE_CORNER_NM) // EDGE_POSITION_NM
    positions = [middle + EDGE_POSITION_NM * k for k in range(-reach, reach + 1)]
    gaps = [2 * pitch * g for g in range(1, side // (2 * pitch))]
    return sum(1 for y in positions if all(abs(y - gap) >= EDGE_GAP_NM for gap in gaps))


def pitch_case(pitch):
    tiles = tile_sizes("full", pitch)
    side = tiles["side"]
    offset = WORKING_OFFSET_PITCHES
    return {
        "lane and bank tile (nm)": side,
        "sites in a tile": (side // pitch) ** 2,
        "clear sites, busiest region": clear_sites("full", side, pitch)[1],
        "lane utilization (%)": round(100 * tiles["areas"]["lane"] * 1e6 / side ** 2, 1),
        "lattice origin (nm)": pitch // 2,
        "supply period (nm)": SUPPLY_PERIOD * pitch,
        "lsu width (nm)": tiles["lsu_width"],
        "stack A compute die width (nm)": tiles["lsu_width"] + CONFIGS["full"]["lanes"]["A"] * side,
        "stack B offset, 8 pitches (nm)": offset * pitch if offset in offsets(pitch, side) else None,
        "edge positions left on a side": edge_positions(pitch, side),
        "CI tile (nm)": tile_sizes("reduced", pitch)["side"],
        "compute die M9 strap width (nm)": strap_width(pitch),
        "compute die grid estimate (mV)": round(ir_drop(pitch, side)["compute_grid_mv"], 1),
    }


def strap_width(pitch):
    # The die top's rule: the gaps without a strap count first, and the rest
    # of the signal tracks are left free on both sides of each strap.
    clear = M9_WIDTH_NM // 2 + M9_SPACING_SHORT_NM
    half = (pitch - PAD_NM) // 2
    gap_tracks = 2 * ((half - clear - M9_TRACK_OFFSET_NM) // M8_M9_PITCH_NM + 1)
    strap_gaps = len({column for column, row in SUPPLY_SITES})
    short = max(0, STRAP_SIGNAL_TRACKS - (SUPPLY_PERIOD - strap_gaps) * gap_tracks)
    free = -(-short // (2 * strap_gaps))
    if free == 0:
        return pitch - PAD_NM - 2 * M9_SPACING_SHORT_NM
    outer = M9_TRACK_OFFSET_NM + (gap_tracks // 2 - 1) * M8_M9_PITCH_NM
    width = 2 * (outer - (free - 1) * M8_M9_PITCH_NM - clear)
    if width < M9_WIDTH_NM:
        raise ValueError("no room for an M9 strap at a %d nm pitch" % pitch)
    return width


def ir_drop(pitch, height_nm):
    current_ua_per_um2 = POWER_W_PER_MM2 / (VDD_NOMINAL_MV / 1000) * 1e6 / 1e6
    strap_width_nm = strap_width(pitch)
    strap_pitch_nm = SUPPLY_PERIOD * pitch
    sheet = M9_OHM_PER_UM_40NM * 0.040
    effective = sheet * strap_pitch_nm / strap_width_nm
    span_um = height_nm / 1000
    both_dies = 2 * current_ua_per_um2 * 1e-6
    compute_grid_mv = both_dies * effective * span_um ** 2 / 8 * 1000
    vdd_sites = sum(1 for net in SUPPLY_SITES.values() if net == "VDD")
    area_per_pad = SUPPLY_PERIOD ** 2 / vdd_sites * (pitch / 1000) ** 2
    pad_ua = current_ua_per_um2 * area_per_pad
    bond_mv = pad_ua * BOND_OHM / 1000
    memory_grid_mv = pad_ua * (V7_OHM + V8_OHM) / VIA_CUTS / 1000
    sparsest = SHARES_MV["memory die grid"] * 1000 / (
        current_ua_per_um2 * (pitch / 1000) ** 2 * (V7_OHM + V8_OHM) / VIA_CUTS)
    return {
        "current_ua_per_um2": current_ua_per_um2, "strap_width_nm": strap_width_nm,
        "effective_ohm_sq": effective, "compute_grid_mv": compute_grid_mv,
        "area_per_pad_um2": area_per_pad, "pad_ua": pad_ua, "bond_mv": bond_mv,
        "memory_grid_mv": memory_grid_mv, "sparsest_sites_per_vdd": sparsest,
    }


def wire_delay():
    t0 = BUF_SS_INTRINSIC_PS + BUF_SS_DRIVE_KOHM * BUF_INPUT_FF
    rc = WIRE_KOHM_PER_UM * WIRE_FF_PER_UM
    per_um = (2 * math.sqrt(t0 * rc / 2) + BUF_SS_DRIVE_KOHM * WIRE_FF_PER_UM
              + WIRE_KOHM_PER_UM * BUF_INPUT_FF)
    segment = math.sqrt(2 * t0 / rc)
    return per_um, per_um * DERATE, segment


def timing():
    per_um, derated, segment = wire_delay()
    return {
        "wire_ps_per_um": math.ceil(derated * 10) / 10 if derated > 0.9 else 1.0,
        "wire_raw": per_um, "wire_derated": derated, "segment_um": segment,
        "register_ps": round_up(DFF_SS_CLK_Q_PS, 10),
        "feedthrough_ps": round_up(BUF_SS_INTRINSIC_PS, 5),
        "bond_ps": 10,
        "hold_margin_ps": round_up(DFF_FF_HOLD_PS * DERATE, 10),
    }


# Clock arrival and skew

def run_estimate(bumpplan, bottom, top, trees):
    with tempfile.TemporaryDirectory() as folder:
        out = os.path.join(folder, "clocks.json")
        status = clock_estimate.main(["--bumpplan", bumpplan, "--placements", bottom, top,
                                      "--trees", trees, "--out", out])
        if status != 0:
            raise ValueError("clock_estimate.py refused %s" % bumpplan)
        with open(out) as handle:
            return json.load(handle)


def stack_b_inputs(folder, cases, side, lsu_width, offset_nm, lanes):
    """Stack B bump plan and placements, laid out as stack A with five lanes."""
    with open(os.path.join(cases, "stack_a", "bumpplan.json")) as handle:
        plan = json.load(handle)
    memory_width = lanes * side
    top = next(d for d in plan["dies"] if d["role"] == "top")
    top["loc_nm"] = [lsu_width - offset_nm, 0]
    if top["orient"] != "MZ_MY":
        raise ValueError("stack A top die is %s, stack B is laid out for MZ_MY" % top["orient"])
    orient = ["R0" if k % 2 == 0 else "MX" for k in range(lanes)]
    compute = {"format": "d2d-placement-1", "die": "compute", "design": "compute_die",
               "size_nm": [lsu_width + lanes * side, side],
               "instances": [{"name": "u_lsu", "master": "lsu", "origin_nm": [0, 0], "orient": "R0"}]
               + [{"name": "u_lane%d" % k, "master": "lane", "origin_nm": [lsu_width + k * side, 0],
                   "orient": orient[k]} for k in range(lanes)]}

    # MZ_MY flips x, which puts bank 0 at the east end of the memory frame
    memory = {"format": "d2d-placement-1", "die": "memory", "design": "memory_die",
              "size_nm": [memory_width, side],
              "instances": [{"name": "u_bank%d" % k, "master": "bank",
                             "origin_nm": [memory_width - (k + 1) * side, 0], "orient": orient[k]}
                            for k in range(lanes)]}

    paths = []
    for name, document in (("bumpplan.json", plan), ("compute.placement.json", compute),
                           ("memory.placement.json", memory)):
        paths.append(os.path.join(folder, name))
        with open(paths[-1], "w") as handle:
            json.dump(document, handle)
    return paths


def skew_allowance(arrivals, bottom, launch, capture):
    """Worst |r_L - r_C| over both dies' corners, rounded up to a whole ps."""
    dies = arrivals["dies"]
    owner = {inst: die for die in dies for inst in dies[die]["instances"]}

    def arrival(inst, bottom_corner, top_corner):
        die = dies[owner[inst]]
        own = bottom_corner if owner[inst] == bottom else top_corner
        return Decimal(str(die["entry"][bottom_corner])) + Decimal(str(die["instances"][inst][own]))

    corners = arrivals["corners"]
    worst = max(abs(arrival(launch, b, t) - arrival(capture, b, t)) for b in corners for t in corners)
    return math.ceil(worst + Decimal(str(arrivals.get("uncertainty_ps", 0))))


def clock_figures(cases, tiles, offset_nm):
    """Floorplan clock estimate of stacks A, B and CI and the skew of every link."""
    arrivals = {}
    for stack, folder in (("A", "stack_a"), ("CI", "stack_ci")):
        base = os.path.join(cases, folder)
        arrivals[stack] = run_estimate(os.path.join(base, "bumpplan.json"),
                                       os.path.join(base, "compute.placement.json"),
                                       os.path.join(base, "memory.placement.json"),
                                       os.path.join(base, "clock_trees.json"))

    arrivals["B"] = run_estimate(os.path.join(cases, "stack_b", "bumpplan.json"),
                                 os.path.join(cases, "stack_b", "compute.placement.json"),
                                 os.path.join(cases, "stack_b", "memory.placement.json"),
                                 os.path.join(cases, "stack_b", "clock_trees.json"))

    lanes = dict(CONFIGS["full"]["lanes"], **CONFIGS["reduced"]["lanes"])
    skews = {}
    for stack, data in arrivals.items():
        skews[stack + ", LSU link"] = [skew_allowance(data, "compute", "u_lsu", "u_bank%d" % k)
                                       for k in range(lanes[stack])]
        skews[stack + ", lane link"] = [skew_allowance(data, "compute", "u_bank%d" % k, "u_lane%d" % k)
                                        for k in range(lanes[stack])]
    return arrivals, skews


def split(launch, capture, period, bond, skew, hold_margin, register):
    """Setup shares by the estimates, hold shares by the data-path estimates,
    which leave out the capture register's term (its setup time)."""
    available = period - bond - skew
    launch_share = available * launch // (launch + capture)
    hold = skew + hold_margin
    launch_path, capture_path = launch, capture - register
    launch_hold = -(-hold * launch_path // (launch_path + capture_path))
    return available, launch_share, available - launch_share, launch_hold, hold - launch_hold


def path_examples(height, lsu_widths, offset_nm, t, skews):
    tile = height / 1000
    examples = []

    # far LSU links: lsu centre to its east edge, three lanes crossed, then to
    # the bond site in the fourth lane (its middle in A, its east strip in B)
    strip = offset_nm / 1000
    for stack, bank, last_lane, lsu_width in (("A", 3, tile / 2, lsu_widths[0]),
                                              ("B", 4, tile - strip / 2, lsu_widths[1])):
        length = lsu_width / 1000 / 2 + 3 * tile + last_lane + tile / 4
        # three lanes crossed and the pass-through from the bond pin to the
        # edge of the fourth
        launch = t["register_ps"] + round(length * t["wire_ps_per_um"]) + 4 * t["feedthrough_ps"]
        capture = t["register_ps"] + round(tile / 2 * t["wire_ps_per_um"])
        skew = skews[stack + ", LSU link"][bank]
        examples.append(("%s, LSU to bank %d" % (stack, bank), round(length), launch, capture, skew))

    # lane links: register and bump a quarter tile apart in x and y on each
    # die, taken at the bank with the largest skew
    lane = t["register_ps"] + round(tile / 2 * t["wire_ps_per_um"])
    for stack in ("A", "B"):
        row = skews[stack + ", lane link"]
        bank = row.index(max(row))
        examples.append(("%s, bank %d to lane %d" % (stack, bank, bank), round(tile / 2), lane, lane,
                         row[bank]))
    return examples


def offset_bound(pitch, side):
    rows = side // pitch
    links = CONFIGS["full"]["links"]
    lane = links["lane link"]
    lane_need = math.ceil((lane["bits"] + lane["check"] + UNREGISTERED_BITS) * (1 + SPARE))
    lsu = links["LSU link"]
    lsu_need = math.ceil((lsu["bits"] + lsu["check"]) * (1 + SPARE))
    blocked = sram_signal_sites("full", pitch, PAD_NM, best=True)
    signal_per_column = rows * (1 - supply_fraction())
    # Whole columns from the west end for the lane link strip, from the east
    # end for the LSU link strip, each column with its own supply sites
    lane_columns = next(c for c in range(1, rows + 1)
                        if strip_signal_sites(rows, range(0, c)) >= lane_need + blocked)
    lsu_columns = next(m for m in range(1, rows + 1)
                       if strip_signal_sites(rows, range(rows - m, rows)) >= lsu_need)
    return {"lane_need": lane_need, "lsu_need": lsu_need, "blocked": blocked,
            "signal_per_column": signal_per_column, "columns": rows,
            "lane_columns": lane_columns, "min_columns": lsu_columns,
            "max_columns": rows - lane_columns}


def package_figures(period, skew):
    """Port delays at the package, counted from the die registers' mean clock
    arrival, with the host's registers within the die skew allowance of it."""
    trace_min, trace_max = PACKAGE_TRACE_PS
    host_min, host_max = HOST_CLOCK_TO_PIN_PS
    return {
        "input max": host_max + trace_max + skew,
        "input min": host_min + trace_min - skew,
        "output max": trace_max + HOST_SETUP_PS + skew,
        "output min": trace_min - HOST_HOLD_PS - skew,
        "reset max delay": period,
        "clock transition": CLOCK_TRANSITION_PS,
        "clock source latency": 0,
    }


def figures(cases):
    f = {}
    scan = pitch_scan()
    feasible = [row for row in scan if row[6]]
    f["pitch_lcm_nm"] = lcm(M7_PITCH_NM, M8_M9_PITCH_NM)
    f["largest_pitch_nm"] = feasible[-1][0] if feasible else 0
    f["smallest_tile_nm"] = smallest_tile("full")
    f["rule_pitch_nm"] = rule_pitch(scan, f["smallest_tile_nm"])
    f["scan"] = scan
    f["tiles"] = {config: tile_sizes(config, PITCHES[config]) for config in CONFIGS}
    full = f["tiles"]["full"]
    f["bits_with_check"] = bits_needed("full", True)
    f["bits_without_check"] = bits_needed("full", False)
    f["ir"] = ir_drop(WORKING_PITCH_NM, full["side"])
    f["ir_limit_mv"] = VDD_NOMINAL_MV * IR_LIMIT_PERCENT // 100
    f["timing"] = timing()
    f["offset"] = offset_bound(WORKING_PITCH_NM, full["side"])
    f["offset_nm"] = WORKING_OFFSET_PITCHES * WORKING_PITCH_NM
    f["arrivals"], f["skews"] = clock_figures(cases, f["tiles"], f["offset_nm"])
    f["paths"] = path_examples(full["side"], (full["lsu_width"], full["lsu_width_b"]), f["offset_nm"],
                               f["timing"], f["skews"])
    f["cases"] = {pitch: pitch_case(pitch) for pitch in COMPARED_PITCHES_NM}
    f["package"] = package_figures(PERIOD_PS, HOST_SKEW_PS)
    return f


def report(f):
    print("pitch step: lcm(%d, %d) = %d nm" % (M7_PITCH_NM, M8_M9_PITCH_NM, f["pitch_lcm_nm"]))
    print("bits in the busiest region: %d with check bits, %d without" %
          (f["bits_with_check"], f["bits_without_check"]))
    print("pitch  tile   sites signal clear need fits")
    for row in f["scan"]:
        if 1280 <= row[0] <= 3200:
            print("%5d %6d %6d %6d %5d %4d %s" % row)
    print("largest pitch that fits at its own tile: %d nm" % f["largest_pitch_nm"])
    print("smallest tile at %d%%: %d nm, largest pitch that fits it: %d nm" % (
        round(100 * UTILIZATION), f["smallest_tile_nm"], f["rule_pitch_nm"]))
    for config, tile in f["tiles"].items():
        for name, value in tile["areas"].items():
            print("%s area %s: %.1f um2, at 65%%: %.1f um2, side %.2f um" % (
                config, name, value, value / UTILIZATION, math.sqrt(value / UTILIZATION)))
        print("%s tile: by area %d, by sites %d (need %d, clear %d), side %d, lsu width %d" % (
            config, tile["by_area"], tile["by_sites"], tile["need"],
            clear_sites(config, tile["side"], PITCHES[config])[1], tile["side"],
            tile["lsu_width"]))
    for key, value in f["ir"].items():
        print("ir %s: %.3f" % (key, value))
    for key, value in f["timing"].items():
        print("timing %s: %.2f" % (key, value))
    t = f["timing"]
    for stack, data in f["arrivals"].items():
        for die, entry in data["dies"].items():
            print("clock %s %s entry %s" % (stack, die, entry["entry"]))
            for inst, times in entry["instances"].items():
                print("clock %s %s %s %s" % (stack, die, inst, times))
    for name, row in f["skews"].items():
        print("skew %s: %s" % (name, row))
    for name, length, launch, capture, skew in f["paths"]:
        shares = split(launch, capture, PERIOD_PS, t["bond_ps"], skew, t["hold_margin_ps"],
                       t["register_ps"])
        print("path %s: %d um, e %d / %d, skew %d, shares %s" % (name, length, launch, capture, skew, shares))
    print("offset", f["offset"])
    print("exact offsets (pitches) at the working pitch:", offsets(WORKING_PITCH_NM, f["tiles"]["full"]["side"]))
    for pitch, case in f["cases"].items():
        print("at %d nm: %s" % (pitch, case))
    shortest = 1000 - LANE_SLACK_1000_PS
    print("clock: shortest %.1f ps, period %d ps, lane slack left %.1f ps" % (
        shortest, PERIOD_PS, PERIOD_PS - shortest))


# Tables of the specification

def parse_tables(text):
    tables = {}
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        match = re.match(r"\.\. table:: (.+)$", lines[index])
        index += 1
        if not match:
            continue
        title = match.group(1).strip()
        while index < len(lines) and not lines[index].strip().startswith("="):
            index += 1
        if index >= len(lines):
            raise ValueError("table %r has no border" % title)
        border = lines[index]
        spans = [(m.start(), m.end()) for m in re.finditer(r"=+", border)]
        borders = 0
        rows = []
        while index < len(lines) and borders < 3:
            line = lines[index]
            index += 1
            if line.strip() and set(line.strip()) <= set("= "):
                borders += 1
                continue
            if not line.strip():
                raise ValueError("table %r: blank line inside" % title)
            cells = []
            for number, (start, end) in enumerate(spans):
                stop = spans[number + 1][0] if number + 1 < len(spans) else len(line)
                cells.append(line[start:stop].strip())
            if cells[0] == "" and rows:
                rows[-1] = [(a + " " + b).strip() for a, b in zip(rows[-1], cells)]
            else:
                rows.append(cells)
        tables[title] = {"header": rows[0], "rows": {r[0]: r for r in rows[1:]}}
    return tables


def number(cell):
    match = re.search(r"-?\d[\d,]*(?:\.\d+)?", cell)
    if not match:
        raise ValueError("no number in %r" % cell)
    return float(match.group(0).replace(",", ""))


def numbers(cell):
    return [int(v.replace(",", "")) for v in re.findall(r"\d[\d,]*", cell)]


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, name, got, want, tolerance=0.0):
        if got is not None and abs(got - want) <= tolerance:
            self.passed += 1
            print("PASS %s: %s" % (name, want))
        else:
            self.failed += 1
            print("FAIL %s: document or file gives %s, derived %s" % (name, got, want))

    def same(self, name, got, want):
        if got == want:
            self.passed += 1
            print("PASS %s: %s" % (name, want))
        else:
            self.fail(name, "document or file gives %s, derived %s" % (got, want))

    def fail(self, name, why):
        self.failed += 1
        print("FAIL %s: %s" % (name, why))


def cell(tables, title, row, column):
    table = tables.get(title)
    if table is None:
        raise KeyError("table %r missing" % title)
    if row not in table["rows"]:
        raise KeyError("table %r has no row %r" % (title, row))
    if column not in table["header"]:
        raise KeyError("table %r has no column %r" % (title, column))
    return number(table["rows"][row][table["header"].index(column)])


def check_document(path, f, checker):
    with open(path) as handle:
        tables = parse_tables(handle.read())
    t = f["timing"]
    ir = f["ir"]
    wanted = [
        ("Pitch", "step", "value", f["pitch_lcm_nm"], 0),
        ("Pitch", "smallest tile at 65%", "value", f["smallest_tile_nm"], 0),
        ("Pitch", "largest pitch in that tile", "value", f["rule_pitch_nm"], 0),
        ("Pitch", "largest pitch at its own tile", "value", f["largest_pitch_nm"], 0),
        ("Pitch", "working pitch", "value", WORKING_PITCH_NM, 0),
        ("Pitch", "CI stack pitch", "value", CI_PITCH_NM, 0),
        ("Pitch", "bits in the busiest region", "value", f["bits_with_check"], 0),
        ("Pitch", "sites needed with spare", "value",
         math.ceil(f["bits_with_check"] * (1 + SPARE)), 0),
        ("Tile sizes", "A and B, lane and bank", "nm", f["tiles"]["full"]["side"], 0),
        ("Tile sizes", "A, lsu width", "nm", f["tiles"]["full"]["lsu_width"], 0),
        ("Tile sizes", "B, lsu width", "nm", f["tiles"]["full"]["lsu_width_b"], 0),
        ("Tile sizes", "CI, lane and bank", "nm", f["tiles"]["reduced"]["side"], 0),
        ("Tile sizes", "CI, lsu width", "nm", f["tiles"]["reduced"]["lsu_width"], 0),
        ("IR drop shares", "limit", "share (mV)", f["ir_limit_mv"], 0),
        ("IR drop shares", "compute die grid", "estimate (mV)", ir["compute_grid_mv"], 0.05),
        ("IR drop shares", "bond", "estimate (mV)", ir["bond_mv"], 0.005),
        ("IR drop shares", "memory die grid", "estimate (mV)", ir["memory_grid_mv"], 0.005),
        ("Timing figures", "wire_delay_ps_per_um", "value", t["wire_ps_per_um"], 0),
        ("Timing figures", "register_delay_ps", "value", t["register_ps"], 0),
        ("Timing figures", "feedthrough_delay_ps", "value", t["feedthrough_ps"], 0),
        ("Timing figures", "bond_delay_ps", "value", t["bond_ps"], 0),
        ("Timing figures", "hold_margin_ps", "value", t["hold_margin_ps"], 0),
        ("Stack B offset", "smallest offset", "pitches", f["offset"]["min_columns"], 0),
        ("Stack B offset", "largest offset", "pitches", f["offset"]["max_columns"], 0),
        ("Stack B offset", "working offset", "pitches", WORKING_OFFSET_PITCHES, 0),
    ]
    for pitch, tile, sites, signal, clear, _, fits in f["scan"]:
        if 1280 <= pitch <= 3200:
            for column, value in (("tile (nm)", tile), ("sites", sites), ("signal", signal),
                                  ("clear", clear)):
                wanted.append(("Pitch scan", str(pitch), column, value, 0))
            label = "Pitch scan / %d / fits" % pitch
            try:
                text = tables["Pitch scan"]["rows"][str(pitch)][-1]
                checker.expect(label, text == ("yes" if fits else "no"), True)
            except KeyError as error:
                checker.fail(label, "missing %s" % error)
    for pitch, case in f["cases"].items():
        for row, value in case.items():
            if value is not None:
                wanted.append(("Pitch against the rule", row, "%d nm" % pitch, value, 0))
                continue
            # a stack B offset that does not fit reads "none"
            label = "Pitch against the rule / %s / %d nm" % (row, pitch)
            try:
                table = tables["Pitch against the rule"]
                checker.same(label, table["rows"][row][table["header"].index("%d nm" % pitch)], "none")
            except (KeyError, ValueError) as error:
                checker.fail(label, "missing %s" % error)
    for name, master in CONFIGS["full"]["masters"].items():
        wanted.append(("Masters", name, "cells A", master["cells"], 0))
    for name, master in CONFIGS["reduced"]["masters"].items():
        wanted.append(("Masters", name, "cells CI", master["cells"], 0))
    for config, suffix in (("full", ""), ("reduced", ", CI")):
        for name, link in CONFIGS[config]["links"].items():
            for column, value in (("without check", link["bits"]),
                                  ("check bits", link["check"]),
                                  ("with check", link["bits"] + link["check"])):
                wanted.append(("Link widths", name + suffix, column, value, 0))
    for name, level in (("compute die grid", "compute die grid"), ("bond", "bond"),
                        ("memory die grid", "memory die grid"),
                        ("partition grid", "partition grid")):
        wanted.append(("IR drop shares", level, "share (mV)", SHARES_MV[name], 0))
    for title, row, column, value, tolerance in wanted:
        name = "%s / %s / %s" % (title, row, column)
        try:
            checker.expect(name, cell(tables, title, row, column), value, tolerance)
        except (KeyError, ValueError) as error:
            checker.fail(name, error)
    shortest = 1000 - LANE_SLACK_1000_PS
    for row, value in (("lane slack, 1000 ps", LANE_SLACK_1000_PS),
                       ("shortest period", shortest),
                       ("period", PERIOD_PS),
                       ("lane slack left", PERIOD_PS - shortest)):
        name = "Clock period / %s / ps" % row
        try:
            checker.expect(name, cell(tables, "Clock period", row, "ps"), value, 0.05)
        except (KeyError, ValueError) as error:
            checker.fail(name, error)
    checker.expect("period covers the lane's shortest period", PERIOD_PS > shortest, True)

    full = CONFIGS["full"]["masters"]
    totals = {"A": full["lsu"]["cells"] + 4 * (full["lane"]["cells"] + full["bank"]["cells"]),
              "B": CONFIGS["full"]["lsu_cells_b"]
              + 5 * (full["lane"]["cells"] + full["bank"]["cells"]),
              "CI": sum(m["cells"] * (1 if name == "lsu" else 2)
                        for name, m in CONFIGS["reduced"]["masters"].items())}
    with open(path) as handle:
        text = " ".join(handle.read().split())
    for stack, total in totals.items():
        match = re.search(r"(?:[Ss]tack %s|the %s stack) (?:comes )?to [^.]*?= ([\d,]+)"
                          % (stack, stack), text)
        checker.expect("cell total, stack %s" % stack,
                       int(match.group(1).replace(",", "")) if match else None, total)

    side = f["tiles"]["full"]["side"]
    lsu_width = f["tiles"]["full"]["lsu_width"]
    lsu_width_b = f["tiles"]["full"]["lsu_width_b"]
    small = f["tiles"]["reduced"]["side"]
    small_lsu = f["tiles"]["reduced"]["lsu_width"]
    floorplans = {
        "A": ([lsu_width + 4 * side, side], [4 * side, side], [lsu_width, 0]),
        "B": ([lsu_width_b + 5 * side, side], [5 * side, side], [lsu_width_b - f["offset_nm"], 0]),
        "CI": ([small_lsu + 2 * small, small], [2 * small, small], [small_lsu, 0]),
    }
    for stack, (compute, memory, loc) in floorplans.items():
        for column, value in (("compute die (nm)", compute), ("memory die (nm)", memory),
                              ("memory die loc (nm)", loc)):
            name = "Floorplans / %s / %s" % (stack, column)
            try:
                row = tables["Floorplans"]["rows"][stack]
                got = numbers(row[tables["Floorplans"]["header"].index(column)])[:2]
                checker.same(name, got, value)
            except (KeyError, ValueError) as error:
                checker.fail(name, "missing %s" % error)

    for row, value in f["package"].items():
        name = "Package interface / %s / ps" % row
        try:
            checker.expect(name, cell(tables, "Package interface", row, "ps"), value)
        except (KeyError, ValueError) as error:
            checker.fail(name, error)

    offset = f["offset"]
    checker.expect("working offset inside its bounds",
                   offset["min_columns"] <= WORKING_OFFSET_PITCHES <= offset["max_columns"]
                   and WORKING_OFFSET_PITCHES % SUPPLY_PERIOD == 0, True)
    total = sum(SHARES_MV.values())
    checker.expect("IR shares add up to the limit", total, f["ir_limit_mv"])
    for name, row in f["skews"].items():
        for bank, value in enumerate(row):
            label = "Skew allowances / %s / bank %d" % (name, bank)
            try:
                checker.expect(label, cell(tables, "Skew allowances", name, "bank %d" % bank), value)
            except (KeyError, ValueError) as error:
                checker.fail(label, error)
    estimate = f["arrivals"]["A"]["dies"]
    rows = [("%s entry" % die, times["entry"]) for die, times in estimate.items()]
    rows += [(inst, times) for die in estimate.values() for inst, times in die["instances"].items()]
    for row, times in rows:
        for corner, value in times.items():
            label = "Clock arrival estimate / %s / %s" % (row, corner)
            try:
                checker.expect(label, cell(tables, "Clock arrival estimate", row, "%s (ps)" % corner),
                               value, 0.05)
            except (KeyError, ValueError) as error:
                checker.fail(label, error)
    for name, length, launch, capture, skew in f["paths"]:
        _, dl, dc, hl, hc = split(launch, capture, PERIOD_PS, t["bond_ps"], skew,
                                  t["hold_margin_ps"], t["register_ps"])
        for column, value in (("launch e", launch), ("capture e", capture), ("skew", skew),
                              ("launch share", dl), ("capture share", dc),
                              ("launch hold", hl), ("capture hold", hc)):
            label = "Transfer budgets / %s / %s" % (name, column)
            try:
                checker.expect(label, cell(tables, "Transfer budgets", name, column), value)
            except (KeyError, ValueError) as error:
                checker.fail(label, error)


def check_cases(root, f, checker, spec_path):
    t = f["timing"]
    tiles = f["tiles"]
    label = "Pitch / clear sites, stack A slots / value"
    try:
        with open(spec_path) as handle:
            tables = parse_tables(handle.read())
        side = tiles["full"]["side"]
        signal, _ = clear_sites("full", side, WORKING_PITCH_NM)
        lost = slot_signal_sites(os.path.join(root, "stack_a"), side, WORKING_PITCH_NM)
        checker.expect(label, cell(tables, "Pitch", "clear sites, stack A slots",
                                   "value"), signal - lost)
    except (OSError, KeyError, ValueError) as error:
        checker.fail(label, error)

    links = CONFIGS["full"]["links"]
    needs = {"lane link": math.ceil((links["lane link"]["bits"] + links["lane link"]["check"]
                                     + UNREGISTERED_BITS) * (1 + SPARE)),
             "LSU link": math.ceil((links["LSU link"]["bits"] + links["LSU link"]["check"]) * (1 + SPARE))}
    try:
        strips = strip_sites_b(os.path.join(root, "stack_b"), tiles["full"]["side"], WORKING_PITCH_NM,
                               f["offset_nm"])
        for strip, (signal, lost) in strips.items():
            for column, value in (("signal", signal), ("lost", lost), ("clear", signal - lost),
                                  ("needed", needs[strip])):
                label = "Stack B strips / %s / %s" % (strip, column)
                checker.expect(label, cell(tables, "Stack B strips", strip, column), value)
            checker.expect("stack B %s strip holds its bits" % strip, signal - lost >= needs[strip], True)
    except (OSError, KeyError, ValueError, NameError) as error:
        checker.fail("Stack B strips", error)

    for stack, config, lanes in (("stack_a", "full", 4), ("stack_b", "full", 5), ("stack_ci", "reduced", 2)):
        side = tiles[config]["side"]
        lsu_width = tiles[config]["lsu_width_b" if stack == "stack_b" else "lsu_width"]
        sizes = {"compute": [lsu_width + lanes * side, side], "memory": [lanes * side, side]}
        loc = [lsu_width - (f["offset_nm"] if stack == "stack_b" else 0), 0]
        folder = os.path.join(root, stack)
        try:
            with open(os.path.join(folder, "bumpplan.json")) as handle:
                plan = json.load(handle)
        except (OSError, ValueError) as error:
            checker.fail("%s bump plan" % stack, error)
            continue
        pitch = plan.get("pitch_nm")
        top = [d for d in plan.get("dies", []) if d.get("role") == "top"]
        checker.same("%s memory die loc" % stack, top[0].get("loc_nm") if top else None, loc)
        checker.expect("%s pitch_nm" % stack, pitch, PITCHES[config])
        checker.same("%s lattice_origin_nm" % stack, plan.get("lattice_origin_nm"),
                     [PITCHES[config] // 2] * 2)
        checker.expect("%s pad_nm" % stack, plan.get("pad_nm"), PAD_NM)
        pattern = plan.get("supply_pattern", {})
        sites = {tuple(s["offset"]): s["net"] for s in pattern.get("sites", [])}
        if pattern.get("period") == [SUPPLY_PERIOD, SUPPLY_PERIOD] and sites == SUPPLY_SITES:
            checker.expect("%s supply pattern" % stack, 1, 1)
        else:
            checker.fail("%s supply pattern" % stack, "differs from the working pattern")
        timing_block = plan.get("timing", {})
        for key, value in (("bond_delay_ps", t["bond_ps"]),
                           ("hold_margin_ps", t["hold_margin_ps"]),
                           ("wire_delay_ps_per_um", t["wire_ps_per_um"]),
                           ("feedthrough_delay_ps", t["feedthrough_ps"]),
                           ("register_delay_ps", t["register_ps"])):
            checker.expect("%s timing.%s" % (stack, key), timing_block.get(key), value)
        if "die_skew_ps" in timing_block:
            checker.fail("%s timing.die_skew_ps" % stack,
                         "present, but the test stacks take their skew from clock_trees.json")
        else:
            checker.expect("%s timing.die_skew_ps absent" % stack, 1, 1)
        # The planner's tree file, and the baseline's where the stack has one
        tree_files = ["clock_trees.json"]
        if os.path.exists(os.path.join(folder, "clock_trees.baseline.json")):
            tree_files.append("clock_trees.baseline.json")
        for tree_file in tree_files:
            label = tree_file[:-len(".json")]
            try:
                with open(os.path.join(folder, tree_file)) as handle:
                    trees = json.load(handle)
                if trees.get("format") != "d2d-trees-1":
                    raise ValueError("format is %r" % trees.get("format"))
                for master, entry in trees["masters"].items():
                    size = [lsu_width, side] if master == "lsu" else [side, side]
                    checker.same("%s %s %s tile_nm" % (stack, label, master), entry["tile_nm"], size)
            except (OSError, ValueError, KeyError) as error:
                checker.fail("%s %s" % (stack, tree_file), error)
        package = timing_block.get("package", {})
        wanted = f["package"]
        for key, value in (("input_delay_ps", {"max": wanted["input max"], "min": wanted["input min"]}),
                           ("output_delay_ps", {"max": wanted["output max"], "min": wanted["output min"]}),
                           ("reset_ports", ["rst_core_n", "rst_mem_n"]),
                           ("reset_max_delay_ps", wanted["reset max delay"]),
                           ("clock_transition_ps", wanted["clock transition"]),
                           ("clock_source_latency_ps", wanted["clock source latency"])):
            checker.same("%s timing.package.%s" % (stack, key), package.get(key), value)
        for clock in timing_block.get("clocks", {}).values():
            checker.expect("%s %s period" % (stack, clock.get("name")),
                           clock.get("period_ps"), PERIOD_PS)
        step = SUPPLY_PERIOD * PITCHES[config]
        for die in ("compute", "memory"):
            try:
                with open(os.path.join(folder, die + ".placement.json")) as handle:
                    placement = json.load(handle)
            except (OSError, ValueError) as error:
                checker.fail("%s %s placement" % (stack, die), error)
                continue
            checker.same("%s %s die size" % (stack, die), placement.get("size_nm"), sizes[die])
            bad = [i["name"] for i in placement.get("instances", [])
                   if i["origin_nm"][0] % step or i["origin_nm"][1] % step
                   or i["orient"] not in ("R0", "MX")]
            if bad or not placement.get("instances"):
                checker.fail("%s %s origins" % (stack, die),
                             "off the %d nm grid or not R0/MX: %s" % (step, bad))
            else:
                checker.expect("%s %s origins on %d nm, R0 or MX" % (stack, die, step), 1, 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", metavar="SPEC")
    parser.add_argument("--cases", metavar="DIR")
    args = parser.parse_args()
    try:
        f = figures(args.cases or os.path.join(REPO, "tests", "cases"))
    except (OSError, ValueError, KeyError) as error:
        print("FAIL derived figures: %s" % error)
        return 1
    if not args.check:
        report(f)
        return 0
    checker = Checker()
    try:
        check_document(args.check, f, checker)
    except (OSError, ValueError) as error:
        checker.fail("specification", error)
    if args.cases:
        check_cases(args.cases, f, checker, args.check)
    print("%d passed, %d failed" % (checker.passed, checker.failed))
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
