#!/usr/bin/env python3
"""Tests of the IR feed points, loads and judging on the committed stack A files, good inputs and bad ones."""

import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
FLOW = ROOT / "flow/ir"
STACK = ROOT / "tests/cases/stack_a"
BUILD = Path(os.environ.get("IR_TEST_BUILD", ROOT / "build/ir/test"))
LIMITS = ["--total-mv", "35", "--partition-mv", "20", "--bottom-die-mv", "10", "--bond-mv", "1",
          "--top-die-mv", "4", "--bond-ohm", "1.0", "--design-w-per-mm2", "1.0"]
# Lattice and tile of the committed stack
PLAN = json.loads((STACK / "bumpplan.json").read_text())
PITCH = PLAN["pitch_nm"]
HALF = PITCH // 2
PERIOD = 4 * PITCH
COMPUTE = json.loads((STACK / "compute.placement.json").read_text())
TILE = COMPUTE["size_nm"][1]
SITES = TILE // PITCH
# 1 W/mm2 over one tile
DESIGN_W = (TILE * 1e-6) ** 2
# M9 strap feed, the column gap less 40 nm of spacing on either side
FEED = PITCH - PLAN["pad_nm"] - 80


def um(nm):
    return round(nm / 1000, 3)

results = []


def record(name, ok, detail=""):
    results.append(bool(ok))
    print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail and not ok else ''}", flush=True)


def run(command):
    done = subprocess.run([sys.executable] + [str(part) for part in command], cwd=ROOT,
                          capture_output=True, text=True, timeout=300)
    return done.returncode, done.stdout + done.stderr


def placements(folder=STACK):
    return ["--placement", f"compute={folder / 'compute.placement.json'}",
            "--placement", f"memory={folder / 'memory.placement.json'}"]


def read_vsrc(path):
    return [tuple(float(value) for value in line.split(",")) for line in Path(path).read_text().splitlines()]


# Partition feed points

def partition(master, out, folder=STACK, density=None):
    return run([FLOW / "ir_inputs.py", "partition", "--bumpplan", folder / "bumpplan.json"] + placements(folder)
               + ["--master", master, "--size-um", str(TILE / 1000), str(TILE / 1000), "--out", out]
               + (["--design-w-per-mm2", density] if density else []))


def test_partition_sites():
    per_net = SITES * SITES // 8
    for master, vdd_x, vss_x in (("lane", um(HALF), um(HALF + 2 * PITCH)), ("lsu", um(HALF), um(HALF + 2 * PITCH)),
                                 ("bank", um(HALF + 3 * PITCH), um(HALF + PITCH))):
        out = BUILD / "sites" / master
        status, text = partition(master, out)
        if status:
            record(f"{master} feed points", False, text)
            continue
        vdd, vss = read_vsrc(out / "VDD.vsrc"), read_vsrc(out / "VSS.vsrc")
        columns_vdd = {round(x % (PERIOD / 1000), 3) for x, y, size, volts in vdd}
        columns_vss = {round(x % (PERIOD / 1000), 3) for x, y, size, volts in vss}
        rows_vdd = {round((y - HALF / 1000) / (PITCH / 1000)) % 4 for x, y, size, volts in vdd}
        info = json.loads((out / "partition.json").read_text())
        record(f"{master} VDD sites in column {vdd_x} um, rows 0 and 3 of each period",
               columns_vdd == {vdd_x} and rows_vdd == {0, 3} and len(vdd) == per_net
               and all(volts == 0.7 and size == 1.2 for x, y, size, volts in vdd), f"{columns_vdd} {rows_vdd} {len(vdd)}")
        record(f"{master} VSS sites in column {vss_x} um", columns_vss == {vss_x} and len(vss) == per_net
               and all(volts == 0.0 for x, y, size, volts in vss), f"{columns_vss} {len(vss)}")
        record(f"{master} design figure 1 W/mm2", abs(info["design_power_w"] - DESIGN_W) < 1e-9,
               str(info["design_power_w"]))

    out = BUILD / "sites" / "lane_dense"
    status, text = partition("lane", out, density="2.5")
    info = json.loads((out / "partition.json").read_text()) if status == 0 else {}
    record("lane design figure 2.5 W/mm2", status == 0 and abs(info.get("design_power_w", 0) - 2.5 * DESIGN_W) < 1e-9,
           text or str(info))


def broken_stack(name, change):
    folder = BUILD / "stacks" / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    for item in ("bumpplan.json", "compute.placement.json", "memory.placement.json"):
        shutil.copy(STACK / item, folder / item)
    path = folder / "compute.placement.json"
    data = json.loads(path.read_text())
    change(data)
    path.write_text(json.dumps(data))
    return folder


def test_partition_refusals():
    def shift_lane(data):
        data["instances"][2]["origin_nm"][1] += PITCH
    folder = broken_stack("lane_shifted", shift_lane)
    status, text = partition("lane", BUILD / "refused" / "shifted", folder)
    record("a lane one pitch off the supply phase is refused", status == 2 and "differ from" in text, text)

    def off_lattice(data):
        data["instances"][1]["origin_nm"][0] += 100
    folder = broken_stack("lane_off_lattice", off_lattice)
    status, text = partition("lane", BUILD / "refused" / "off", folder)
    record("a lane off the bump lattice is refused", status == 2 and "not on the bump lattice" in text, text)


# Die feed points and loads

def write_bumpmaps(folder, drop=None):
    """Supply pads on every supply site of the bond area, in each die's own frame."""
    plan = json.loads((STACK / "bumpplan.json").read_text())
    loc_x = next(die["loc_nm"][0] for die in plan["dies"] if die["name"] == "memory")
    memory_width = json.loads((STACK / "memory.placement.json").read_text())["size_nm"][0]
    pattern = {tuple(site["offset"]): site["net"] for site in plan["supply_pattern"]["sites"]}
    lines = {"compute": [], "memory": []}
    for i in range(loc_x // PITCH, (loc_x + memory_width) // PITCH):
        for j in range(TILE // PITCH):
            net = pattern.get((i % 4, j % 4))
            if not net:
                continue
            x, y = HALF + PITCH * i, HALF + PITCH * j
            name = f"bump_{i}_{j}"
            if name != drop:
                lines["compute"].append(f"{name} d2d_bump {x / 1000:.3f} {y / 1000:.3f} {net} {net}")
            lines["memory"].append(f"{name} d2d_bump {(loc_x + memory_width - x) / 1000:.3f} {y / 1000:.3f} {net} {net}")
    folder.mkdir(parents=True, exist_ok=True)
    for die, entries in lines.items():
        (folder / f"{die}.bmap").write_text(f"# test bump map, die {die}\n" + "\n".join(entries) + "\n")


def write_partitions(folder, powers):
    for master, power in powers.items():
        target = folder / master / "design"
        target.mkdir(parents=True, exist_ok=True)
        (target / "power.json").write_text(json.dumps({"power_w": power, "size_nm": [TILE, TILE]}))


def die_inputs(name, drop=None, extra=()):
    base = BUILD / "die" / name
    shutil.rmtree(base, ignore_errors=True)
    write_bumpmaps(base / "bumpmaps", drop)
    write_partitions(base / "partition", {"lsu": 0.004, "lane_ft": 0.006, "bank": 0.002})
    (base / "harden.txt").write_text("lsu lsu -\nlane lane_ft wrappers/lane_ft.v\nbank bank -\n")
    status, text = run([FLOW / "ir_inputs.py", "die", "--bumpplan", STACK / "bumpplan.json"] + placements()
                       + ["--bumpmap", f"compute={base / 'bumpmaps/compute.bmap'}",
                          "--bumpmap", f"memory={base / 'bumpmaps/memory.bmap'}",
                          "--harden", base / "harden.txt", "--partitions", base / "partition",
                          "--loading", "design", "--out", base / "inputs"] + list(extra))
    return status, text, base / "inputs"


def read_loads(path):
    rows = Path(path).read_text().splitlines()[1:]
    return [dict(zip(["kind", "instance", "net", "x", "y", "power", "source"], row.split("\t"))) for row in rows]


def test_die_inputs():
    status, text, inputs = die_inputs("pad_rows")
    if status:
        record("die inputs of stack A without straps", False, text)
    else:
        feeds = read_vsrc(inputs / "compute" / "VDD.vsrc")
        rows = sorted({y for x, y, size, volts in feeds})
        record("without straps the compute die is fed at its outermost VDD pad rows",
               rows == [um(HALF), um(TILE - HALF)] and {size for x, y, size, volts in feeds} == {PLAN["pad_nm"] / 1000},
               f"{rows} {len(feeds)}")

    status, text, inputs = die_inputs("good", extra=["--strap-feed"])
    if status:
        record("die inputs of stack A", False, text)
        return
    dies = json.loads((inputs / "dies.json").read_text())
    compute = dies["dies"]["compute"]
    expected = 0.004 + 4 * 0.006 + 4 * 0.002
    record("compute die carries its partitions and the memory die", all(
        abs(compute["expected_power_w"][net] - expected) < 1e-12 for net in ("VDD", "VSS")),
        str(compute["expected_power_w"]))
    feeds = read_vsrc(inputs / "compute" / "VDD.vsrc")
    rows = sorted({y for x, y, size, volts in feeds})
    columns = {round(x % (PERIOD / 1000), 3) for x, y, size, volts in feeds}
    width = COMPUTE["size_nm"][0]
    straps = len(range(PITCH, width - FEED // 2 + 1, PERIOD))
    record(f"compute die fed at both ends of its {straps} VDD straps, the lsu's too",
           rows == [um(FEED // 2), um(TILE - FEED // 2)] and columns == {um(PITCH)} and len(feeds) == 2 * straps
           and min(x for x, y, size, volts in feeds) < TILE / 1000
           and {size for x, y, size, volts in feeds} == {FEED / 1000},
           f"{rows} {columns} {len(feeds)}")
    feeds = read_vsrc(inputs / "compute" / "VSS.vsrc")
    record("compute die VSS straps in the gap east of the VSS columns",
           {round(x % (PERIOD / 1000), 3) for x, y, size, volts in feeds} == {um(3 * PITCH)}
           and len(feeds) == 2 * straps, str(len(feeds)))
    memory_width = json.loads((STACK / "memory.placement.json").read_text())["size_nm"][0]
    record("memory die fed at every supply pad",
           len(read_vsrc(inputs / "memory" / "VSS.vsrc")) == memory_width // PITCH * SITES // 8)
    loads = read_loads(inputs / "compute" / "loads.tsv")
    lane3 = next(inst["origin_nm"][0] for inst in COMPUTE["instances"] if inst["name"] == "u_lane3")
    bond = [load for load in loads if load["kind"] == "bond" and load["source"] == "u_bank3"]
    record("bank 3 current enters the compute die over lane 3", bond and all(
        lane3 < int(load["x"]) < lane3 + TILE for load in bond), str(bond[:1]))
    lane = [load for load in loads if load["kind"] == "partition" and load["instance"] == "u_lane1"
            and load["net"] == "VDD"]
    record(f"lane 1 (MX) draws at its {SITES * SITES // 8} VDD sites", len(lane) == SITES * SITES // 8
           and {(int(load["x"]) - HALF) % PERIOD for load in lane} == {0}
           and abs(sum(float(load["power"]) for load in lane) - 0.006) < 1e-9, str(len(lane)))

    status, text, inputs = die_inputs("unmated", drop="bump_100_3")
    record("a memory supply pad with no compute pad under it is refused",
           status == 2 and "has no VDD pad under it" in text, text)


# Judging

def write_run(folder, die_drop=5.0, reach="connected", drop_result=None):
    shutil.rmtree(folder, ignore_errors=True)
    header = "level\tname\tloading\tnet\tworst_drop_mv\tpower_w\tfeeds\n"
    for master in ("lane_ft", "bank"):
        for loading in ("sta", "design"):
            target = folder / "partition" / master / loading
            target.mkdir(parents=True)
            power = 0.01 if loading == "sta" else DESIGN_W
            (target / "power.json").write_text(json.dumps({"power_w": power, "size_nm": [TILE, TILE]}))
            (target / "result.tsv").write_text(header + "".join(
                f"partition\t{master}\t{loading}\t{net}\t3.0\t{power:.2e}\t200\n" for net in ("VDD", "VSS")))
    for loading in ("sta", "design"):
        inputs = folder / "die" / loading / "inputs"
        inputs.mkdir(parents=True)
        (inputs / "dies.json").write_text(json.dumps({
            "loading": loading,
            "bond": {"u_bank0": {"power_w": 0.01, "VDD_pads": 200, "VSS_pads": 200}},
            "dies": {"compute": {"role": "bottom", "expected_power_w": {"VDD": 0.02, "VSS": 0.02},
                                 "partitions": {"u_lane0": "lane_ft"}},
                     "memory": {"role": "top", "expected_power_w": {"VDD": 0.01, "VSS": 0.01},
                                "partitions": {"u_bank0": "bank"}}}}))
        for die, power in (("compute", "2.00e-02"), ("memory", "1.00e-02")):
            target = folder / "die" / loading / die
            target.mkdir(parents=True)
            instance = "u_lane0" if die == "compute" else "u_bank0"
            (target / "reach.tsv").write_text("die\tinstance\tnet\tpin\tpin_net\tgrid\n" + "".join(
                f"{die}\t{instance}\t{net}\t{net}\t{reach if net == 'VDD' else 'connected'}\tconnected\n"
                for net in ("VDD", "VSS")))
            if (die, loading) != drop_result:
                drop = die_drop if die == "compute" else 1.0
                (target / "result.tsv").write_text(header + "".join(
                    f"die\t{die}\t{loading}\t{net}\t{drop}\t{power}\t80\n" for net in ("VDD", "VSS")))
    return folder


def summary(folder, limits=LIMITS):
    return run([FLOW / "ir_summary.py", "--out", folder] + limits)


def test_summary():
    status, text = summary(write_run(BUILD / "judge" / "good"))
    record("a run within every share passes", status == 0 and "0 failed" in text, text)
    path = next((line for line in text.splitlines() if "path" in line and "memory bank sta VDD" in line), "")
    record("memory die path adds compute die, bond, memory die and bank", "9.071" in path, path)

    status, text = summary(write_run(BUILD / "judge" / "die", die_drop=12.0))
    record("a compute die over its 10 mV share fails", status == 1 and "FAIL  die       compute" in text, text)

    status, text = summary(write_run(BUILD / "judge" / "path", die_drop=9.9),
                           [value if value != "35" else "12" for value in LIMITS])
    record("a path over the total fails while every level passes", status == 1
           and all(line.startswith("FAIL  path") for line in text.splitlines() if line.startswith("FAIL")), text)

    status, text = summary(write_run(BUILD / "judge" / "reach", reach="open"))
    record("an open partition pin fails", status == 1 and "pin open" in text, text)

    status, text = summary(write_run(BUILD / "judge" / "missing", drop_result=("memory", "sta")))
    record("a missing die result fails", status == 1 and "cannot read" in text, text)

    folder = write_run(BUILD / "judge" / "power")
    power = folder / "partition" / "bank" / "sta" / "power.json"
    power.write_text(json.dumps({"power_w": 0.02, "size_nm": [TILE, TILE]}))
    status, text = summary(folder)
    record("a partition whose power PSM did not draw fails", status == 1 and "PSM drew" in text, text)

    status, text = summary(write_run(BUILD / "judge" / "density"),
                           [value if value != "1.0" or LIMITS[index - 1] != "--design-w-per-mm2" else "2.0"
                            for index, value in enumerate(LIMITS)])
    record("design figures at another density than the one asked for fail", status == 1
           and "is not 2 W/mm2" in text and "design figure 2 W/mm2" in text, text)

    status, text = summary(BUILD / "judge" / "nothing-here")
    record("a run folder that does not exist fails", status == 2, text)


# Stand-in compute die

def test_standin():
    for pitch, tile, feeds, size in ((1920, 76800, 100, 0.64), (2560, 71680, 70, 1.28), (2880, 80640, 70, 1.6)):
        out = BUILD / "standin" / str(pitch)
        status, text = run([FLOW / "standin_die.py", "--bumpplan", STACK / "bumpplan.json", "--pitch", pitch,
                            "--tile", tile, "--out", out])
        if status:
            record(f"stand-in die at {pitch} nm", False, text)
            continue
        vdd = read_vsrc(out / "inputs" / "VDD.vsrc")
        record(f"stand-in die at {pitch} nm fed at both ends of {feeds // 2} VDD straps",
               len(vdd) == feeds and {size for x, y, size, volts in vdd} == {size}
               and {round(x * 1000) % (4 * pitch) for x, y, size, volts in vdd} == {pitch}, str(len(vdd)))
        loads = read_loads(out / "inputs" / "loads.tsv")
        tile_w = 3.6 * (tile / 1e6) ** 2
        vss = sum(float(load["power"]) for load in loads if load["net"] == "VSS")
        record(f"stand-in die at {pitch} nm carries five tiles and four banks at 3.6 W/mm2",
               abs(vss - 9 * tile_w) < 1e-9 and not [load for load in loads
                                                    if load["kind"] == "bond" and int(load["x"]) < tile],
               f"{vss} {9 * tile_w}")

    status, text = run([FLOW / "standin_die.py", "--bumpplan", STACK / "bumpplan.json", "--pitch", 2880,
                        "--tile", 76800, "--out", BUILD / "standin" / "bad"])
    record("a stand-in tile that is not whole supply periods is refused",
           status != 0 and "not a whole number of supply periods" in text, text)


# M9 straps of the die top, on a stand-in die of one supply period a tile

DIE_FLOORPLAN = ROOT / "flow/die/floorplan.tcl"
LIST_M9 = ROOT / "flow/ir/test/list_m9.tcl"
STRAP_WIDTHS = {1920: 440, 2560: 1280, 2880: 1600}
SUPPLY_COLUMNS = {"VDD": 0, "VSS": 2}


def openroad(script, env):
    merged = {k: v for k, v in os.environ.items() if k not in ("DIE_M9_STRAPS", "DIE_STRAP_SIGNAL_TRACKS")}
    merged.update({k: str(v) for k, v in env.items()})
    try:
        done = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", str(script)], cwd=ROOT,
                              env=merged, capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        return 124, "time-out"
    return done.returncode, done.stdout + done.stderr


def strap_die(name, pitch, settings=None, change_plan=None):
    out = BUILD / "straps" / name
    plan = json.loads((STACK / "bumpplan.json").read_text())
    if change_plan:
        change_plan(plan)
    out.mkdir(parents=True)
    (out / "plan.json").write_text(json.dumps(plan))
    status, text = run([FLOW / "standin_die.py", "--bumpplan", out / "plan.json", "--pitch", pitch,
                        "--tile", 4 * pitch, "--out", out])
    if status:
        return status, text, None
    env = {"PLATFORM_DIR": Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7",
           "DIE_OUT": out / "die", "DIE_DESIGN": "compute_die", "DIE_NETLIST": out / "compute_die.v",
           "DIE_PLACEMENT": out / "compute.placement.json", "DIE_BUMPPLAN": out / "bumpplan.json",
           "DIE_BUMPMAP": out / "compute.bmap", "DIE_BUMP_LEF": ROOT / "flow/common/d2d_bump.lef",
           "DIE_BLOCK_LEFS": out / "tile.lef"}
    status, text = openroad(DIE_FLOORPLAN, dict(env, **(settings or {})))
    database = out / "die/1_floorplan.odb"
    return status, text, database if database.exists() else None


def full_height_m9(database):
    """Supply shapes on M9 that run from the south edge to the north edge."""
    status, text = openroad(LIST_M9, {"M9_DB": database})
    if status:
        raise RuntimeError(text[-800:])
    die = next(line.split()[1:] for line in text.splitlines() if line.startswith("die "))
    south, north = int(die[1]), int(die[3])
    shapes = [line.split()[1:] for line in text.splitlines() if line.startswith("m9 ")]
    return int(die[2]), [(net, int(x0), int(x1)) for net, x0, y0, x1, y1 in shapes
                         if int(y0) == south and int(y1) == north]


def strap_problems(pitch, width, straps):
    pad = PLAN["pad_nm"]
    problems = []
    expected = {(net, column) for net, phase in SUPPLY_COLUMNS.items()
                for column in range(phase, width // pitch, 4) if (column + 1) * pitch + pad // 2 <= width}
    found = set()
    for net, x0, x1 in straps:
        column = (x0 - pitch // 2) // pitch
        west_pad = pitch // 2 + column * pitch + pad // 2
        east_pad = west_pad + pitch - pad
        if x1 - x0 != STRAP_WIDTHS[pitch]:
            problems.append(f"{net} strap at {x0} nm is {x1 - x0} nm wide")
        if x0 < west_pad + 40 or x1 > east_pad - 40:
            problems.append(f"{net} strap {x0} to {x1} nm is not 40 nm clear of the pads at {west_pad} and {east_pad} nm")
        found.add((net, column))
    if found != expected:
        problems.append(f"straps east of columns {sorted(found - expected)} not expected, "
                        f"{sorted(expected - found)} missing")
    return problems


def test_die_straps():
    for pitch, width in STRAP_WIDTHS.items():
        status, text, database = strap_die(str(pitch), pitch)
        if database is None or status:
            record(f"stand-in die top floorplan at {pitch} nm", False, text[-1500:])
            continue
        die_width, straps = full_height_m9(database)
        problems = strap_problems(pitch, die_width, straps)
        record(f"{width} nm M9 straps east of every supply column at {pitch} nm", straps and not problems,
               "; ".join(problems[:6]) or "no straps")
        if pitch == 1920:
            line = "die top: 8 M9 tracks a column gap, 20 of them free for signals a supply period"
            record("the floorplan step reports the gap tracks at 1920 nm", line in text, text[-800:])

    status, text, database = strap_die("off", 1920, {"DIE_M9_STRAPS": 0})
    straps = full_height_m9(database)[1] if database else None
    record("DIE_M9_STRAPS=0 leaves the straps out", status == 0 and straps == [], text[-800:] if status else str(straps))

    status, text, database = strap_die("no_room", 1920, {"DIE_STRAP_SIGNAL_TRACKS": 36})
    record("a strap with no room left stops the floorplan step",
           status != 0 and database is None and re.search(r"no room .*strap|strap.* no room", text), text[-800:])

    def vss_beside_vdd(plan):
        for site in plan["supply_pattern"]["sites"]:
            if site["net"] == "VSS":
                site["offset"][0] = 1
    status, text, database = strap_die("other_net", 1920, change_plan=vss_beside_vdd)
    record("a VSS column east of a VDD strap stops the floorplan step",
           status != 0 and database is None and "strap" in text and "VSS" in text, text[-800:])
    status, text, database = strap_die("other_net_no_straps", 1920, {"DIE_M9_STRAPS": 0}, change_plan=vss_beside_vdd)
    record("the same supply pattern without straps passes the floorplan step",
           status == 0 and database is not None, text[-800:])


def main():
    shutil.rmtree(BUILD, ignore_errors=True)
    BUILD.mkdir(parents=True)
    test_partition_sites()
    test_partition_refusals()
    test_die_inputs()
    test_summary()
    test_standin()
    test_die_straps()
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
