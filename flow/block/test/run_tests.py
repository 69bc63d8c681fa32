#!/usr/bin/env python3
"""Tests of the stack rule check, the block check and the block flow's own scripts, good inputs and bad ones."""

import json
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
CHECK_STACK = ROOT / "flow/common/check_stack.py"
CHECK_BLOCK = ROOT / "flow/block/check_block.tcl"
GRID_PINS = ROOT / "flow/block/test/grid_pins.tcl"
WRITE_SDC = ROOT / "flow/block/test/write_sdc.tcl"
BLOCK_SDC = ROOT / "flow/block/block.sdc"
BUILD = Path(os.environ.get("FLOW_BLOCK_TEST_BUILD", ROOT / "build/flow/test"))

results = []


def record(name, ok, detail=""):
    ok = bool(ok)
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail and not ok else ''}", flush=True)


def run(command, env=None, timeout=600, unset=()):
    merged = {key: value for key, value in dict(os.environ, **(env or {})).items() if key not in unset}
    try:
        done = subprocess.run(command, cwd=ROOT, env=merged, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return 124, "time-out"
    except FileNotFoundError as error:
        return 127, str(error)
    return done.returncode, done.stdout + done.stderr


# Stack rules

def stack_copy(stack, scratch):
    target = Path(scratch) / stack
    shutil.copytree(ROOT / "tests/cases" / stack, target)
    return target


def edit_json(path, change):
    data = json.loads(path.read_text())
    change(data)
    path.write_text(json.dumps(data))


def edit_text(path, old, new):
    text = path.read_text()
    if old not in text:
        raise AssertionError(f"{path.name} has no '{old}'")
    path.write_text(text.replace(old, new, 1))


def set_orient(name, orient):
    def change(data):
        for inst in data["instances"]:
            if inst["name"] == name:
                inst["orient"] = orient
    return change


def pitch_of(stack):
    return json.loads((ROOT / "tests/cases" / stack / "bumpplan.json").read_text())["pitch_nm"]


def move_die(pitches):
    def change(data):
        data["dies"][1]["loc_nm"][0] += pitches * data["pitch_nm"]
    return change


BAD_STACKS = [
    ("bank 1 R0 under lane 1 MX", "stack_a", "memory.placement.json", set_orient("u_bank1", "R0")),
    ("lane 1 MY", "stack_a", "compute.placement.json", set_orient("u_lane1", "MY")),
    ("memory die moved one pitch", "stack_a", "bumpplan.json", move_die(1)),
    ("memory die as MZ", "stack_ci", "bumpplan.json", lambda d: d["dies"][1].update(orient="MZ")),
    ("pad of 1800 nm", "stack_ci", "bumpplan.json", lambda d: d.update(pad_nm=1800)),
    ("pitch of 2000 nm", "stack_ci", "bumpplan.json", lambda d: d.update(pitch_nm=2000)),
    ("supply pattern not MX symmetric", "stack_ci", "bumpplan.json",
     lambda d: d["supply_pattern"]["sites"][1].update(offset=[0, 2])),
    ("lane tile off the supply period", "stack_ci", "flow.mk", ("lane_TILE_UM = 30.72 30.72", "lane_TILE_UM = 28.8 30.72")),
    ("bank straps at the lane columns", "stack_a", "flow.mk", ("bank_VDD_COLUMN = 3", "bank_VDD_COLUMN = 0")),
    ("bank strap setting missing", "stack_ci", "flow.mk", ("bank_VSS_COLUMN = 1", "")),
]


def test_stacks():
    for stack in ("stack_a", "stack_ci"):
        code, output = run([sys.executable, str(CHECK_STACK), f"tests/cases/{stack}"])
        record(f"check_stack accepts {stack}", code == 0, output.strip())
    with tempfile.TemporaryDirectory() as scratch:
        for name, stack, file, change in BAD_STACKS:
            folder = stack_copy(stack, Path(scratch) / re.sub(r"\W+", "_", name))
            if isinstance(change, tuple):
                edit_text(folder / file, *change)
            else:
                edit_json(folder / file, change)
            code, output = run([sys.executable, str(CHECK_STACK), str(folder)])
            record(f"check_stack refuses {name}", code == 1 and "FAIL" in output, output.strip())
        # A pitch that does not tile the masters, refused for its supply period
        for stack, pitch in (("stack_ci", 2880), ("stack_a", 1920)):
            folder = stack_copy(stack, Path(scratch) / f"{stack}_at_{pitch}")
            edit_json(folder / "bumpplan.json", lambda d: d.update(pitch_nm=pitch, lattice_origin_nm=[pitch // 2] * 2))
            code, output = run([sys.executable, str(CHECK_STACK), str(folder)])
            record(f"check_stack refuses {stack} at a {pitch} nm pitch", code == 1
                   and re.search(rf"FAIL: .*not a multiple of {4 * pitch} nm", output), output.strip())
        code, output = run([sys.executable, str(CHECK_STACK), str(Path(scratch) / "missing")])
        record("check_stack refuses a missing folder", code == 1, output.strip())


# Block check on the CI lane floorplan

def openroad(script, env):
    return run(["openroad", "-exit", "-no_init", str(script)], env=env)


def test_block():
    work = BUILD / "stack_ci"
    # ORFS judges stages by date, so a changed flow setting would not rebuild
    # an earlier floorplan. Start from nothing.
    shutil.rmtree(work / "lane", ignore_errors=True)
    code, output = run(["make", "--no-print-directory", "block-floorplan", "STACK=stack_ci", "MASTER=lane",
                        f"FLOW_BLOCK_BUILD={BUILD}", "FLOW_BLOCK_CORES=" + os.environ.get("FLOW_BLOCK_CORES", "2")],
                       timeout=1200)
    database = work / "lane/results/asap7/lane/floorplan/2_floorplan.odb"
    record("CI lane floorplan builds", code == 0 and database.exists(), output[-2000:])
    if not database.exists():
        return

    base = {"BLOCK_TILE_UM": "30.72 30.72", "BLOCK_VDD_COLUMN": "0", "BLOCK_VSS_COLUMN": "2",
            "BLOCK_PITCH_NM": str(pitch_of("stack_ci")),
            "BLOCK_MACROS": str(ROOT / "tests/cases/stack_ci/lane.macros")}
    code, output = openroad(CHECK_BLOCK, dict(base, BLOCK_DB=str(database)))
    record("check_block accepts the floorplan", code == 0 and "0 failed" in output, output[-1500:])

    pins = work / "lane.grid_pins.tcl"
    code, output = openroad(GRID_PINS, dict(base, BLOCK_DB=str(database), PIN_FILE=str(pins)))
    record("grid pins are written", code == 0 and pins.exists(), output[-1500:])
    # 16 x 16 sites, 64 of them supply sites, and 14 signal sites under the SRAM
    free = re.search(r"on (\d+) free sites", output)
    record("the CI lane has 178 free sites", free and free.group(1) == "178", free.group(0) if free else output[-800:])
    if not pins.exists():
        return

    def with_pins(pin_file, tag):
        placed = work / f"lane.{tag}.odb"
        script = work / f"place_{tag}.tcl"
        script.write_text(f"read_db {database}\nsource {pin_file}\nwrite_db {placed}\n")
        code, output = openroad(script, {})
        return placed if code == 0 else None, output

    placed, output = with_pins(pins, "good")
    record("grid pins place", placed is not None, output[-1500:])
    if placed:
        code, output = openroad(CHECK_BLOCK, dict(base, BLOCK_DB=str(placed), BLOCK_PINS=str(pins)))
        record("check_block accepts the grid pins", code == 0 and "0 failed" in output, output[-1500:])

    lines = pins.read_text().splitlines()
    # The first grid pin sits at column 0, row 1, beside the VDD strap.
    bad_cases = {
        "off track": (5, lambda x, y: (x + 0.032, y)),
        "outside its pad": (5, lambda x, y: (x + 0.64, y)),
        "on a supply strap": (0, lambda x, y: (x - 0.32, y)),
    }
    for tag, (index, move) in bad_cases.items():
        words = lines[index].split("-location {")
        x, y = (float(v) for v in words[1].split("}")[0].split())
        nx, ny = move(x, y)
        moved = lines[:index] + [f"{words[0]}-location {{{nx:.3f} {ny:.3f}}}{words[1].split('}', 1)[1]}"] + lines[index + 1:]
        bad_file = work / f"lane.{tag.replace(' ', '_')}.tcl"
        bad_file.write_text("\n".join(moved) + "\n")
        placed, output = with_pins(bad_file, tag.replace(" ", "_"))
        if placed is None:
            record(f"check_block refuses a pin {tag}", False, "the pin could not be placed: " + output[-800:])
            continue
        code, output = openroad(CHECK_BLOCK, dict(base, BLOCK_DB=str(placed), BLOCK_PINS=str(bad_file)))
        record(f"check_block refuses a pin {tag}", code == 1, output[-1500:])

    code, output = openroad(CHECK_BLOCK, dict(base, BLOCK_DB=str(placed or database), BLOCK_PINS=str(work / "lane.missing.tcl")))
    record("check_block refuses a missing pin file", code != 0, output[-800:])
    for tag, change in (("the lane straps read as bank columns", {"BLOCK_VDD_COLUMN": "3", "BLOCK_VSS_COLUMN": "1"}),
                        ("a tile of another size", {"BLOCK_TILE_UM": "38.4 30.72"}),
                        ("the stack A pitch on the CI lane", {"BLOCK_PITCH_NM": str(pitch_of("stack_a"))}),
                        ("a 2560 nm pitch, which tiles the CI lane", {"BLOCK_PITCH_NM": "2560"}),
                        ("a pitch off the 320 nm step", {"BLOCK_PITCH_NM": "2000"}),
                        ("a missing pitch", {"BLOCK_PITCH_NM": ""}),
                        ("an SRAM off its slot", {"BLOCK_MACROS": str(ROOT / "tests/cases/stack_ci/bank.macros")}),
                        ("a missing database", {"BLOCK_DB": str(work / "missing.odb")})):
        env = dict(base, BLOCK_DB=str(database))
        env.update(change)
        code, output = openroad(CHECK_BLOCK, env)
        record(f"check_block refuses {tag}", code == 1, output[-800:])


# Pins and straps at a 2880 nm pitch, on a blank block

BLANK_BLOCK = ROOT / "flow/block/test/blank_block.tcl"


def site_pins(pin_file):
    pins = {}
    for line in pin_file.read_text().splitlines():
        match = re.fullmatch(r"place_pin -pin_name \{?(\S+?)\}? -layer M7 -location \{(\S+) (\S+)\} "
                             r"-pin_size \{0\.032 0\.672\}", line)
        if not match:
            raise AssertionError(f"pin file line not read: {line}")
        pins[match.group(1)] = (round(float(match.group(2)) * 1000), round(float(match.group(3)) * 1000))
    return pins


def track_problems(pins, pitch, tile):
    """Every pin on the M7 track nearest its bump centre, on a signal site."""
    half = pitch // 2
    problems = []
    for name, (x, y) in pins.items():
        column, row = round((x - half) / pitch), round((y - half) / pitch)
        centre = half + column * pitch
        track = min((16 + 64 * k for k in range(tile // 64)), key=lambda t: abs(t - centre))
        if x != track or y != half + row * pitch:
            problems.append(f"{name} at ({x}, {y}), site ({column}, {row}) wants ({track}, {half + row * pitch})")
        if (column % 4 == 0 and row % 4 in (0, 3)) or (column % 4 == 2 and row % 4 in (1, 2)):
            problems.append(f"{name} on supply site ({column}, {row})")
    return problems


def test_pitch_2880():
    work = BUILD / "blank_2880"
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    database = work / "blank.odb"
    code, output = openroad(BLANK_BLOCK, {"BLOCK_OUT": str(database)})
    record("blank 2880 nm block builds", code == 0 and database.exists(), output[-1500:])
    if not database.exists():
        return

    base = {"BLOCK_DB": str(database), "BLOCK_TILE_UM": "46.08 46.08", "BLOCK_VDD_COLUMN": "0",
            "BLOCK_VSS_COLUMN": "2", "BLOCK_PITCH_NM": "2880",
            "BLOCK_MACROS": str(ROOT / "tests/cases/block_pitch/none.macros")}
    code, output = openroad(CHECK_BLOCK, base)
    record("check_block accepts the stack A straps at 2880 nm", code == 0 and "0 failed" in output, output[-1500:])

    pins = work / "blank.grid_pins.tcl"
    code, output = openroad(GRID_PINS, dict(base, PIN_FILE=str(pins)))
    record("grid pins at 2880 nm: 52 ports on the 192 signal sites of 16 x 16",
           code == 0 and "52 ports on 192 free sites" in output, output[-800:])
    if not pins.exists():
        return
    placed = site_pins(pins)
    problems = track_problems(placed, 2880, 46080)
    record("every 2880 nm grid pin is on the M7 track nearest its bump centre", len(placed) == 52 and not problems,
           "; ".join(problems[:4]))
    supply_column = sorted({x for x, y in placed.values() if x < 2880})
    record("a pin in the VDD column spans 1408 to 1440 nm", supply_column == [1424], str(supply_column))

    def check_with(pin_file, tag):
        moved = work / f"blank.{tag}.odb"
        script = work / f"place_{tag}.tcl"
        script.write_text(f"read_db {database}\nsource {pin_file}\nwrite_db {moved}\n")
        code, output = openroad(script, {})
        if code:
            return None, output
        return openroad(CHECK_BLOCK, dict(base, BLOCK_DB=str(moved), BLOCK_PINS=str(pin_file)))

    code, output = check_with(pins, "good")
    record("check_block accepts the 2880 nm grid pins", code == 0 and "0 failed" in output, (output or "")[-1500:])

    # The 1920 nm habit, the track 16 nm east of the bump centre
    east = work / "blank.east.tcl"
    east.write_text("".join(re.sub(r"-location \{(\S+) ", lambda m: f"-location {{{float(m.group(1)) + 0.032:.3f} ", line)
                            + "\n" for line in pins.read_text().splitlines()))
    code, output = check_with(east, "east")
    record("check_block refuses 2880 nm pins on the track east of the centre", code == 1, (output or "")[-800:])

    for tag, pitch in (("the 1920 nm pitch on the 2880 nm block", "1920"),
                       ("a 5760 nm pitch on the 2880 nm block", "5760")):
        code, output = openroad(CHECK_BLOCK, dict(base, BLOCK_PITCH_NM=pitch))
        record(f"check_block refuses {tag} at its straps", code == 1
               and re.search(r"^FAIL (VDD|VSS) ", output, re.M) and "PASS die area" in output, output[-800:])
    for tag, pitch in (("a missing pitch", None), ("an empty pitch", ""), ("a pitch off the 320 nm step", "2000"),
                       ("a pitch that is not a whole nm", "2880.5")):
        env = dict(base, BLOCK_PITCH_NM=pitch)
        if pitch is None:
            del env["BLOCK_PITCH_NM"]
        code, output = run(["openroad", "-exit", "-no_init", str(CHECK_BLOCK)], env=env,
                           unset=() if pitch is not None else ("BLOCK_PITCH_NM",))
        record(f"check_block refuses {tag} and names BLOCK_PITCH_NM",
               code == 1 and re.search(r"^FAIL .*BLOCK_PITCH_NM", output, re.M), output[-800:])

    missing = work / "blank.no_pitch.tcl"
    env = {k: v for k, v in base.items() if k != "BLOCK_PITCH_NM"}
    code, output = run(["openroad", "-exit", "-no_init", str(GRID_PINS)],
                       env=dict(env, PIN_FILE=str(missing)), unset=("BLOCK_PITCH_NM",))
    record("grid pins without a pitch stop and write no pin file", code != 0 and not missing.exists(), output[-800:])


# Block SDC as OpenSTA reads it

EXPECTED_SDC = [
    "create_clock -name clk_core -period 1000.0000 [get_ports {clk}]",
    "set_clock_uncertainty -setup 20.0000 clk_core",
    "set_clock_uncertainty -hold 10.0000 clk_core",
    "set_clock_transition 20.0000 [get_clocks {clk_core}]",
    "set_timing_derate -early 0.9500",
    "set_timing_derate -late 1.0500",
    "set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram7_64x21/fakeram7_64x21}]",
    "set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_64x21/fakeram7_64x21}]",
    "set_max_transition 120.0000 [current_design]",
    "set_max_fanout 32.0000 [current_design]",
]


def port_delays(text):
    delays = {}
    for match in re.finditer(r"^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] "
                             r"(?:-rise |-fall )?(-min|-max) -add_delay \[get_ports \{(\S+)\}\]", text, re.M):
        kind, value, clock, side, port = match.groups()
        delays[(kind, side, port)] = (float(value), clock)
    return delays


def read_sdc(database, out, budget=""):
    env = {"BLOCK_DB": str(database), "BLOCK_SDC": str(BLOCK_SDC), "BLOCK_SRAMS": "fakeram7_64x21",
           "BLOCK_CLOCK": "clk_core", "BLOCK_CLOCK_PORT": "clk", "BLOCK_PERIOD_PS": "1000",
           "BLOCK_BUDGET": budget, "SDC_OUT": str(out)}
    if out.exists():
        out.unlink()
    code, output = openroad(WRITE_SDC, env)
    return out.read_text() if code == 0 and out.exists() else None, output


def test_sdc():
    work = BUILD / "stack_ci"
    database = work / "lane/results/asap7/lane/floorplan/2_floorplan.odb"
    text, output = read_sdc(database, work / "lane.written.sdc")
    record("block SDC reads on the CI lane", text is not None, output[-1500:])
    if text is None:
        return
    missing = [line for line in EXPECTED_SDC if line not in text.splitlines()]
    record("block SDC sets clock, uncertainty, derates and limits", not missing, f"missing {missing}")

    delays = port_delays(text)
    inputs = {port for kind, side, port in delays if kind == "set_input_delay"}
    outputs = {port for kind, side, port in delays if kind == "set_output_delay"}
    wrong = [key for key, (value, clock) in delays.items()
             if clock != "clk_core" or value != (500.0 if key[1] == "-max" else 0.0)]
    record("default budget is half a period on every port", len(inputs) > 20 and len(outputs) > 10 and not wrong
           and "clk" not in inputs, f"{len(inputs)} inputs, {len(outputs)} outputs, wrong {wrong[:4]}")
    drivers = re.findall(r"^set_driving_cell -lib_cell BUFx4_ASAP7_75t_R .*\[get_ports \{(\S+)\}\]", text, re.M)
    record("every input and the clock have a driving cell", set(drivers) == inputs | {"clk"},
           f"{len(drivers)} drivers")
    loads = re.findall(r"^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", text, re.M)
    record("every output has a 2 fF load", loads and all(value == "2.0000" for value, port in loads)
           and {port for value, port in loads} >= {"wr_valid", "lane_ready"}, f"loads {loads[:4]}")

    budget = work / "lane.budget.sdc"
    budget.write_text("# budget test\n"
                      "set_input_delay -max 640 -clock clk_core [get_ports {rd_valid}]\n"
                      "set_input_delay -min -35 -clock clk_core [get_ports {rd_valid}]\n"
                      "set_output_delay -max 720 -clock clk_core [get_ports {wr_valid}]\n")
    text, output = read_sdc(database, work / "lane.budget.written.sdc", str(budget))
    delays = port_delays(text or "")
    record("planner budget is read, and ports it leaves out keep the default",
           delays.get(("set_input_delay", "-max", "rd_valid")) == (640.0, "clk_core")
           and delays.get(("set_input_delay", "-min", "rd_valid")) == (-35.0, "clk_core")
           and delays.get(("set_output_delay", "-max", "wr_valid")) == (720.0, "clk_core")
           and delays.get(("set_input_delay", "-max", "rd_data[0]")) == (500.0, "clk_core")
           and delays.get(("set_input_delay", "-min", "rst_n")) == (0.0, "clk_core"), output[-800:])

    budget.write_text("set_input_delay -max 640 -clock [get_clocks clk_core] [get_ports {rd_valid}]\n")
    text, output = read_sdc(database, work / "lane.bad_budget.written.sdc", str(budget))
    record("a budget that names its clock another way is refused",
           text is None and "do not name -clock clk_core" in output, output[-800:])

    reset = ("set_input_delay -max 300 -clock clk_core [get_ports {rst_n}]\n"
             "set_input_delay -min 0 -clock clk_core [get_ports {rst_n}]\n"
             "set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n}]\n"
             "set_false_path -hold -from [get_ports {rst_n}]\n")
    budget.write_text(reset)
    text, output = read_sdc(database, work / "lane.reset_budget.written.sdc", str(budget))
    joined = re.sub(r"\\\n\s*", " ", text or "")
    record("a reset that reaches only the reset synchronizer may drop its hold check",
           re.search(r"^set_false_path -hold -from \[get_ports \{rst_n\}\]$", joined, re.M)
           and re.search(r"^set_max_delay -ignore_clock_latency -from \[get_ports \{rst_n\}\] 1000\.0000$",
                         joined, re.M), output[-800:])

    budget.write_text(reset + "set_false_path -hold -from [get_ports {rd_valid}]\n")
    text, output = read_sdc(database, work / "lane.cut_budget.written.sdc", str(budget))
    record("a hold cut on a port that is no reset is refused",
           text is None and "not only the reset synchronizer" in output, output[-800:])


# Feedthrough buffers kept through buffer removal

KEEP_NAMES = ROOT / "flow/block/test/keep_names.tcl"


def test_keep_feedthroughs():
    code, output = openroad(KEEP_NAMES, {})
    marks = dict(re.findall(r"^dont_touch (\S+) ([01])$", output, re.M))
    kept = {name for name, mark in marks.items() if mark == "1"}
    wanted = {"u_ft_0", "u_ft_1", "u_ft_12"}
    record("keep_feedthroughs marks exactly the u_ft_<number> instances",
           code == 0 and len(marks) == 27 and kept == wanted,
           f"{len(marks)} instances, marked {sorted(kept)}\n{output[-800:]}")
    count = re.search(r"^keep_feedthroughs: (\d+) feedthrough buffers kept$", output, re.M)
    record("keep_feedthroughs prints the number it marked", count and int(count.group(1)) == len(kept),
           count.group(0) if count else output[-800:])
    buffers = {name for name, master in re.findall(r"^left (\S+) (\S+)$", output, re.M) if master.startswith("BUF")}
    record("buffer removal keeps the marked buffers and takes the others", code == 0 and buffers == wanted,
           f"buffers left {sorted(buffers)}")
    other = re.search(r"^other (\S+)$", output, re.M)
    after = dict(re.findall(r"^freed (\S+) ([01])$", output, re.M))
    still = {name for name, mark in after.items() if mark == "1"}
    record("free_feedthroughs clears the feedthrough marks and no other",
           code == 0 and other is not None and after and still == {other.group(1)},
           f"marked after freeing {sorted(still)}\n{output[-800:]}")
    count = re.search(r"^free_feedthroughs: (\d+) feedthrough buffers freed$", output, re.M)
    record("free_feedthroughs prints the number it freed", count and int(count.group(1)) == len(wanted),
           count.group(0) if count else output[-800:])



# Port buffers at the feedthrough ports, after global placement

PORT_BUFFERS = ROOT / "flow/block/test/port_buffers.tcl"
PORT_CELL = "BUFx2_ASAP7_75t_L"
# Port, feedthrough buffer and its pin on the port's net
FEEDTHROUGH_PORTS = {"a_in": ("u_ft_0", "A"), "b_out": ("u_ft_1", "Y"), "f_in": ("u_ft_14", "A"),
                     "f_out": ("u_ft_14", "Y"), "g_in": ("u_ft_20", "A"), "g_out": ("u_ft_20", "Y")}
# Feedthrough buffers with a port buffer on both pins, and the two ports of each
PASS_THROUGHS = {"u_ft_14": ("f_in", "f_out"), "u_ft_20": ("g_in", "g_out")}
ROW_UM = 0.27


def port_buffer_run(env, unset=()):
    code, output = run(["openroad", "-exit", "-no_init", str(PORT_BUFFERS)], env=env,
                       unset=tuple(unset) + ("PORT_BUFFER_REACH_UM",), timeout=120)
    insts = {"before": {}, "after": {}}
    for stage, name, master, status, mark, x, y, pins in re.findall(
            r"^(before|after) inst (\S+) (\S+) (\S+) ([01]) (\S+) (\S+) ?(.*)$", output, re.M):
        insts[stage][name] = {"master": master, "status": status, "dont_touch": mark == "1",
                              "at": (float(x), float(y)), "pins": dict(pin.split("=", 1) for pin in pins.split())}
    ports = {"before": {}, "after": {}}
    for stage, name, net, x, y in re.findall(r"^(before|after) port (\S+) (\S+) (\S+) (\S+)$", output, re.M):
        ports[stage][name] = {"net": net, "at": (float(x), float(y))}
    count = re.search(r"^free_feedthroughs: (\d+) feedthrough ports buffered$", output, re.M)
    removed = re.search(r"^free_feedthroughs: (\d+) feedthrough buffers between port buffers removed$", output, re.M)
    return {"code": code, "output": output, "insts": insts, "ports": ports,
            "count": int(count.group(1)) if count else None, "removed": int(removed.group(1)) if removed else None}


def net_pins(insts, net):
    return sorted((name, pin) for name, inst in insts.items() for pin, other in inst["pins"].items() if other == net)


def net_ports(ports, net):
    return sorted(name for name, port in ports.items() if port["net"] == net)


def placement(insts):
    return {name: (inst["master"], inst["status"], inst["at"], inst["pins"]) for name, inst in insts.items()}


def test_port_buffers():
    runs = {"0": ({"DONT_BUFFER_PORTS": "0"}, ()), "1": ({"DONT_BUFFER_PORTS": "1"}, ()),
            "unset": ({}, ("DONT_BUFFER_PORTS",))}
    with ThreadPoolExecutor(max_workers=2) as pool:
        done = dict(zip(runs, pool.map(lambda item: port_buffer_run(*item), runs.values())))
    complete = {}
    for name, result in done.items():
        complete[name] = bool(result["code"] == 0 and len(result["insts"]["before"]) == 13
                              and result["insts"]["after"] and len(result["ports"]["after"]) == 15)
        record(f"port buffer run with DONT_BUFFER_PORTS {name} completes", complete[name], result["output"][-1500:])

    for name in ("1", "unset"):
        other = done[name]
        if complete[name]:
            record(f"DONT_BUFFER_PORTS {name} adds no buffer and changes no net",
                   placement(other["insts"]["after"]) == placement(other["insts"]["before"])
                   and other["ports"]["after"] == other["ports"]["before"] and other["count"] is None,
                   f"printed {other['count']}, "
                   f"new {sorted(set(other['insts']['after']) - set(other['insts']['before']))}")
    still = {name: sorted(inst for inst, data in done[name]["insts"]["after"].items() if data["dont_touch"])
             for name in done if complete[name]}
    record("free_feedthroughs frees every u_ft_N mark with DONT_BUFFER_PORTS 0, 1 and unset",
           all(complete.values()) and not any(still.values()), f"still dont_touch {still}")
    if not complete["0"]:
        return

    result = done["0"]
    before, after = result["insts"]["before"], result["insts"]["after"]
    ports_before, ports_after = result["ports"]["before"], result["ports"]["after"]
    feedthroughs = {name for name in before if re.fullmatch(r"u_ft_\d+", name)}
    record("port buffer case: the six u_ft_N buffers are dont_touch as after global placement, the others not, "
           "and every cell and port is placed",
           {name for name, inst in before.items() if inst["dont_touch"]} == feedthroughs and len(feedthroughs) == 6
           and all(inst["status"] == "PLACED" for inst in before.values())
           and all(0 < x < 10.8 and 0 < y < 12.15 for port in ports_before.values() for x, y in [port["at"]]),
           str(before))

    # Each new instance, with the ports its nets reach
    new = {name: inst for name, inst in after.items() if name not in before}
    reached = {name: sorted({port for net in inst["pins"].values() for port in net_ports(ports_after, net)})
               for name, inst in new.items()}
    record(f"the ports straight on a u_ft_N input or output get one {PORT_CELL} each, and no other port does",
           sorted(port for ports in reached.values() for port in ports) == sorted(FEEDTHROUGH_PORTS)
           and all(len(ports) == 1 for ports in reached.values())
           and all(inst["master"] == PORT_CELL for inst in new.values()),
           f"new {sorted((name, inst['master'], reached[name]) for name, inst in new.items())}")

    far = []
    for name, ports in reached.items():
        if len(ports) != 1:
            continue
        (x, y), (px, py) = new[name]["at"], ports_after[ports[0]]["at"]
        if new[name]["status"] != "PLACED" or abs(x - px) > ROW_UM or abs(y - py) > ROW_UM:
            far.append(f"{name} {new[name]['status']} at ({x}, {y}), {ports[0]} at ({px}, {py})")
    record(f"every port buffer is placed within a row ({ROW_UM} um) of its port pin", new and not far, "; ".join(far))

    gone = sorted(set(before) - set(after))
    lost = sorted(name for name in feedthroughs - set(PASS_THROUGHS)
                  if after.get(name, {}).get("master") != before[name]["master"])
    record("the u_ft_N with a port buffer on both pins (u_ft_14, u_ft_20) are removed, and every other cell stays",
           gone == sorted(PASS_THROUGHS) and not lost, f"removed {gone}, u_ft_N lost or changed {lost}")

    # Port, port buffer, one net, port buffer, port
    broken = []
    for feedthrough, (input_port, output_port) in PASS_THROUGHS.items():
        input_net, output_net = ports_after[input_port]["net"], ports_after[output_port]["net"]
        loads, drivers = net_pins(after, input_net), net_pins(after, output_net)
        first = loads[0][0] if len(loads) == 1 and loads[0][1] == "A" and loads[0][0] in new else None
        last = drivers[0][0] if len(drivers) == 1 and drivers[0][1] == "Y" and drivers[0][0] in new else None
        middle = new[first]["pins"].get("Y") if first else None
        if (first is None or last is None or first == last or middle is None
                or net_ports(ports_after, input_net) != [input_port]
                or net_ports(ports_after, output_net) != [output_port]
                or net_pins(after, middle) != sorted([(first, "Y"), (last, "A")]) or net_ports(ports_after, middle)):
            broken.append(f"{feedthrough}: {loads} on {input_net}, {drivers} on {output_net}, "
                          f"{net_pins(after, middle) if middle else None} on {middle}")
    record("f_in reaches f_out and g_in reaches g_out through two port buffers and the one net between them", not broken,
           "; ".join(broken))

    # Port, then the new buffer, then the u_ft_N pin
    broken = []
    for port, (feedthrough, pin) in FEEDTHROUGH_PORTS.items():
        if feedthrough in PASS_THROUGHS:
            continue
        port_net = ports_after[port]["net"]
        inner = after.get(feedthrough, {"pins": {}})["pins"].get(pin)
        buffers = [name for name in new if port_net in new[name]["pins"].values()]
        if len(buffers) != 1:
            broken.append(f"{port}: buffers {buffers}")
            continue
        buffer = buffers[0]
        outer_pin, inner_pin = ("A", "Y") if pin == "A" else ("Y", "A")
        if (new[buffer]["pins"].get(outer_pin) != port_net or net_pins(after, port_net) != [(buffer, outer_pin)]
                or new[buffer]["pins"].get(inner_pin) != inner
                or net_pins(after, inner) != sorted([(buffer, inner_pin), (feedthrough, pin)])
                or net_ports(ports_after, inner)):
            broken.append(f"{port}: {net_pins(after, port_net)} on {port_net}, {net_pins(after, inner)} on {inner}")
    record("each port of a kept u_ft_N (a_in, b_out) reaches its pin through the new buffer alone", not broken,
           "; ".join(broken))

    changed = sorted(f"{name}/{pin}" for name, inst in before.items() if name in after
                     for pin, net in inst["pins"].items() if after[name]["pins"].get(pin) != net)
    moved = sorted(port for port in ports_before if port not in FEEDTHROUGH_PORTS
                   and ports_after.get(port, {}).get("net") != ports_before[port]["net"])
    record("no buffer behind the repair buffer output7, on d_in with its second load or around u_ft_5a, "
           "and no other pin changes net",
           changed == sorted(f"{feedthrough}/{pin}" for feedthrough, pin in FEEDTHROUGH_PORTS.values()
                             if feedthrough not in PASS_THROUGHS) and not moved
           and all(net_pins(after, ports_after[port]["net"]) == net_pins(before, ports_before[port]["net"])
                   for port in ("c_out", "d_in", "e_in", "e_out")),
           f"changed {changed}, ports on other nets {moved}")

    record("free_feedthroughs prints the number of port buffers it added",
           result["count"] == len(new) == len(FEEDTHROUGH_PORTS), f"printed {result['count']}, {len(new)} added")
    record("free_feedthroughs prints the number of feedthrough buffers it removed",
           result["removed"] == len(gone) == len(PASS_THROUGHS), f"printed {result['removed']}, {len(gone)} removed")


# Buffers at the pins of port cells far from them, after global placement

PORT_REACH = ROOT / "flow/block/test/port_reach.tcl"
# Ports whose only cell is a buffer more than 20 um from the pin, with that cell
REACH_FAR = {"far_in": "u_far_in", "diag_in": "u_diag_in", "pass_out": "u_pass", "far_out": "u_far_out",
             "diag_out": "u_diag_out", "hb_out": "u_hb_out"}
# Of those, the ones more than 28 um away
REACH_FARTHEST = {"far_in", "far_out", "hb_out"}
# Ports that keep their net: the clock, buffers within the reach, a flop, gates, an inverter, two loads
REACH_BARE = {"clk", "near_in", "short_in", "pass_in", "flop_in", "gate_in", "two_in", "inv_out", "gate_out"}


def reach_run(env, unset=()):
    code, output = run(["openroad", "-exit", "-no_init", str(PORT_REACH)],
                       env=dict(env, BLOCK_CLOCK_PORT="clk"), unset=tuple(unset) + ("DONT_BUFFER_PORTS",), timeout=120)
    insts = {"before": {}, "after": {}}
    for stage, name, master, status, x, y, pins in re.findall(
            r"^(before|after) inst (\S+) (\S+) (\S+) (\S+) (\S+) ?(.*)$", output, re.M):
        insts[stage][name] = {"master": master, "status": status, "at": (float(x), float(y)),
                              "pins": dict(pin.split("=", 1) for pin in pins.split())}
    ports = {"before": {}, "after": {}}
    for stage, name, net, x, y in re.findall(r"^(before|after) port (\S+) (\S+) (\S+) (\S+)$", output, re.M):
        ports[stage][name] = {"net": net, "at": (float(x), float(y))}
    count = re.search(r"^free_feedthroughs: (\d+) ports with their buffer over (\S+) um from the pin buffered at the pin$",
                      output, re.M)
    return {"code": code, "output": output, "insts": insts, "ports": ports,
            "count": (int(count.group(1)), count.group(2)) if count else None}


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def reach_distances(result):
    """Each port's cells on its net, with their distance from origin to the pin centre."""
    before, ports = result["insts"]["before"], result["ports"]["before"]
    return {port: {name: manhattan(before[name]["at"], data["at"]) for name, pin in net_pins(before, data["net"])}
            for port, data in ports.items()}


def reach_problems(result, wanted):
    """Where the buffers added differ from one BUFx2_ASAP7_75t_L at the pin of each wanted port."""
    before, after = result["insts"]["before"], result["insts"]["after"]
    ports_before, ports_after = result["ports"]["before"], result["ports"]["after"]
    new = {name: inst for name, inst in after.items() if name not in before}
    problems = []
    claimed = set()
    for port in sorted(wanted):
        net = ports_after[port]["net"]
        on_net = net_pins(after, net)
        cell = REACH_FAR[port]
        if len(on_net) != 1 or on_net[0][0] not in new or net_ports(ports_after, net) != [port]:
            problems.append(f"{port}: {on_net} on its net {net}")
            continue
        buffer, outer = on_net[0]
        claimed.add(buffer)
        inner_pin = "Y" if outer == "A" else "A"
        cell_pin = "A" if port.endswith("_in") else "Y"
        inner = new[buffer]["pins"].get(inner_pin)
        if (new[buffer]["master"] != PORT_CELL or new[buffer]["status"] != "PLACED"
                or (outer, inner_pin) != (("A", "Y") if port.endswith("_in") else ("Y", "A"))
                or net_pins(after, inner) != sorted([(buffer, inner_pin), (cell, cell_pin)]) or net_ports(ports_after, inner)):
            problems.append(f"{port}: {buffer} {new[buffer]['master']} {new[buffer]['status']}, "
                            f"{net_pins(after, inner)} on {inner}")
        (x, y), (px, py) = new[buffer]["at"], ports_after[port]["at"]
        if abs(x - px) > ROW_UM or abs(y - py) > ROW_UM:
            problems.append(f"{port}: {buffer} at ({x}, {y}), the pin at ({px}, {py})")
    extra = sorted(set(new) - claimed)
    if extra:
        problems.append(f"buffers on no wanted port: {extra}")
    buffered_cells = {(REACH_FAR[port], "A" if port.endswith("_in") else "Y") for port in wanted}
    for name, inst in before.items():
        for pin, net in inst["pins"].items():
            if (name, pin) not in buffered_cells and after.get(name, {"pins": {}})["pins"].get(pin) != net:
                problems.append(f"{name}/{pin} moved from {net}")
    for port, data in ports_before.items():
        if port not in wanted and (ports_after.get(port, {}).get("net") != data["net"]
                                   or net_pins(after, data["net"]) != net_pins(before, data["net"])):
            problems.append(f"{port} changed")
    return problems


def test_port_reach():
    runs = {"20": ({"PORT_BUFFER_REACH_UM": "20"}, ()), "28": ({"PORT_BUFFER_REACH_UM": "28"}, ()),
            "empty": ({"PORT_BUFFER_REACH_UM": ""}, ()), "unset": ({}, ("PORT_BUFFER_REACH_UM",))}
    with ThreadPoolExecutor(max_workers=2) as pool:
        done = dict(zip(runs, pool.map(lambda item: reach_run(*item), runs.values())))
    for name, result in done.items():
        if not (result["code"] == 0 and len(result["insts"]["before"]) == 16 and result["insts"]["after"]
                and len(result["ports"]["after"]) == 15):
            record(f"port reach run with PORT_BUFFER_REACH_UM {name} completes", False, result["output"][-1500:])
            return

    result = done["20"]
    distance = reach_distances(result)
    single = {port: next(iter(cells.values())) for port, cells in distance.items() if len(cells) == 1}
    far = lambda port: single.get(port, math.nan)
    straight = {port: math.dist(result["insts"]["before"][REACH_FAR[port]]["at"], result["ports"]["before"][port]["at"])
                for port in ("diag_in", "diag_out")}
    record("port reach case: one cell on each port net but two_in's, over 28 um, 20 to 28 um (the diagonal ports "
           "under 20 um straight) or under 20 um from the pin as the reach.v table gives them",
           set(single) == (set(REACH_FAR) | REACH_BARE) - {"two_in"}
           and len(distance["two_in"]) == 2 and min(distance["two_in"].values()) > 29
           and all(far(port) > 29 for port in REACH_FARTHEST | {"clk", "flop_in", "gate_in", "inv_out", "gate_out"})
           and all(20.5 < far(port) < 27.5 for port in ("pass_out", "diag_in", "diag_out"))
           and all(value < 19 for value in straight.values())
           and all(far(port) < 19 for port in ("near_in", "short_in", "pass_in")), f"{distance}")

    problems = reach_problems(result, REACH_FAR)
    record(f"every port whose only cell is a buffer over 20 um from its pin gets one {PORT_CELL} at the pin, "
           "and no other port or net changes", not problems, "; ".join(problems[:6]))
    new = len(result["insts"]["after"]) - len(result["insts"]["before"])
    record("free_feedthroughs prints the number of ports buffered at the pin and the reach",
           result["count"] == (new, "20") and new == len(REACH_FAR), f"printed {result['count']}, {new} added")

    result = done["28"]
    problems = reach_problems(result, REACH_FARTHEST)
    new = len(result["insts"]["after"]) - len(result["insts"]["before"])
    record("with a reach of 28 um only the ports over 28 um from their buffer get one",
           not problems and result["count"] == (new, "28") and new == len(REACH_FARTHEST),
           f"printed {result['count']}, {new} added; " + "; ".join(problems[:6]))

    for name in ("empty", "unset"):
        other = done[name]
        record(f"PORT_BUFFER_REACH_UM {name} adds no buffer and changes no net",
               placement(other["insts"]["after"]) == placement(other["insts"]["before"])
               and other["ports"]["after"] == other["ports"]["before"],
               f"new {sorted(set(other['insts']['after']) - set(other['insts']['before']))}")


# Hold ECO on a small placed design

HOLD_CASE = ROOT / "flow/block/test/hold_case.tcl"
HOLD_CASES = ROOT / "tests/cases/hold_eco"
ECO_CELL = "BUFx2_ASAP7_75t_R"


def hold_eco(sdc, design="hold", env=None):
    """The hold ECO's log, slacks and instances before and after, and the buffers or swaps it reports."""
    code, output = openroad(HOLD_CASE, dict(env or {}, HOLD_DESIGN=design, HOLD_SDC=str(HOLD_CASES / sdc)))
    slacks = {(stage, pin): (float(hold), float(setup)) for stage, pin, hold, setup
              in re.findall(r"^(\S+) slack (\S+) (\S+) (\S+)$", output, re.M)}
    for key in [(stage, pin) for stage in ("before", "left", "after")
                for pin in ("ff_a/D", "ff_b/D", "ff_c/D", "ff_d/D", "ff_e/D", "ff_g/D", "ff_t/D")]:
        slacks.setdefault(key, (math.nan, math.nan))
    insts = {"before": {}, "after": {}}
    for stage, name, master, pins in re.findall(r"^(before|after) inst (\S+) (\S+) ?(.*)$", output, re.M):
        insts[stage][name] = (master, dict(pin.split("=", 1) for pin in pins.split()))
    added = re.search(r"^(?:buffers|swaps) (\d+)$", output, re.M)
    return code, output, slacks, insts, int(added.group(1)) if added else None


def chain(insts, load, pin, source_net):
    """The hold ECO buffers from source_net down to the load pin, or None where another cell sits between."""
    load_net = insts.get(load, (None, {}))[1].get(pin)
    drivers = {pins["Y"]: name for name, (master, pins) in insts.items() if "Y" in pins}
    passed = []
    net = load_net
    while net != source_net:
        if net is None:
            return None
        name = drivers.get(net)
        if name is None or not name.startswith("hold_eco_") or insts[name][0] != ECO_CELL:
            return None
        passed.append(name)
        net = insts[name][1]["A"]
    return passed


def changed_pins(insts):
    before, after = insts["before"], insts["after"]
    return sorted(f"{name}/{pin}" for name, (master, pins) in before.items()
                  for pin, net in pins.items() if after.get(name, (None, {}))[1].get(pin) != net)


def test_hold_eco():
    code, output, slacks, insts, added = hold_eco("under_margin.sdc")
    if code or added is None:
        record("hold ECO runs on the small design", False, output[-1500:])
        return
    b_hold, b_setup = slacks[("before", "ff_b/D")]
    d_hold, d_setup = slacks[("before", "ff_d/D")]
    record("hold ECO case: ff_b/D a few ps under the 20 ps margin with setup to spare, ff_d/D under it "
           "with less setup slack than the 15 ps margin plus the 30 ps cost",
           10 < b_hold < 20 and b_setup > 100 and d_hold < 20 and 15 <= d_setup < 45, str(slacks))

    new = sorted(set(insts["after"]) - set(insts["before"]))
    path = chain(insts["after"], "ff_b", "D", "a_q")
    record("hold ECO puts one BUFx2 in front of ff_b/D alone, and its hold slack rises",
           added == 1 and len(new) == 1 and path == new and changed_pins(insts) == ["ff_b/D"]
           and insts["after"].get("u_near", (None, {}))[1].get("A") == "a_q" and slacks[("after", "ff_b/D")][0] > b_hold,
           f"{added} added, new {new}, path {path}, changed {changed_pins(insts)}, slacks {slacks}")
    record("hold ECO gives ff_d/D no buffer and names it as left without one",
           chain(insts["after"], "ff_d", "D", "d_late") == []
           and re.search(r"^hold ECO: no buffer fits before ff_d/D$", output, re.M)
           and not re.search(r"^hold ECO: no buffer fits before ff_b/D$", output, re.M), output[-1500:])
    rounds = re.findall(r"^hold ECO round (\d+): (\d+) endpoints under 20 ps, (\d+) buffers added", output, re.M)
    record("hold ECO stops after the first round that adds no buffer",
           rounds == [("1", "2", "1"), ("2", "1", "0")], str(rounds))

    code, output, slacks, insts, added = hold_eco("setup_room.sdc")
    path = chain(insts["after"], "ff_d", "D", "d_late")
    record("hold ECO buffers ff_d/D once its setup slack pays for the buffer",
           code == 0 and 45 <= slacks[("before", "ff_d/D")][1] and path and len(path) == 1 and added == 2
           and slacks[("after", "ff_d/D")][0] > slacks[("before", "ff_d/D")][0], f"path {path}\n{output[-1500:]}")

    code, output, slacks, insts, added = hold_eco("two_rounds.sdc")
    path = chain(insts["after"], "ff_d", "D", "d_late")
    rounds = re.findall(r"^hold ECO round (\d+): (\d+) endpoints under 20 ps, (\d+) buffers added", output, re.M)
    record("hold ECO gives an endpoint one buffer a round",
           code == 0 and path and len(path) == 2 and rounds == [("1", "2", "2"), ("2", "1", "1"), ("3", "0", "0")],
           f"path {path}, rounds {rounds}\n{output[-1500:]}")

    # Past the startpoint a path runs through the launch clock pin and the
    # clock tree, whose pins carry about the setup slack of ff_a's paths.
    code, output, slacks, insts, added = hold_eco("shared_gate.sdc", design="shared")
    ends = ("ff_b/D", "ff_e/D")
    record("hold ECO case: ff_b/D and ff_e/D under the margin, each with less setup slack than the margin plus the cost",
           code == 0 and all(slacks[("before", end)][0] < 20 and slacks[("before", end)][1] < 45 for end in ends),
           str(slacks))
    path = chain(insts["after"], "u_g", "A", "a_q")
    record("hold ECO keeps its buffers off the clock network, in front of the AND gate's input",
           code == 0 and changed_pins(insts) == ["u_g/A"] and path and len(path) == added
           and all(slacks[("after", end)][0] >= 20 for end in ends),
           f"changed {changed_pins(insts)}, path {path}, {added} added, slacks {slacks}")

    code, output, slacks, insts, added = hold_eco("hold_met.sdc")
    record("hold ECO adds nothing where every endpoint meets the hold margin",
           code == 0 and all(slacks[(stage, pin)][0] >= 20 for stage in ("before", "after") for pin in ("ff_b/D", "ff_d/D"))
           and added == 0 and insts["after"] == insts["before"] and len(insts["before"]) == 7,
           f"{added} added, slacks {slacks}\n{output[-800:]}")


# Threshold voltage swaps on the same kind of design, with LVT and SLVT cells

SWAP_VT = {"HOLD_VT": "LVT SLVT"}


def swap_run(sdc, env):
    code, output, slacks, insts, count = hold_eco(sdc, "swap", dict(SWAP_VT, **env))
    setups = {(stage, cell): float(value) for stage, cell, value
              in re.findall(r"^(\S+) setup (\S+) (\S+)$", output, re.M) if value != "INF"}
    masters = {stage: {name: master for name, (master, pins) in insts[stage].items()} for stage in insts}
    return {"code": code, "output": output, "slacks": slacks, "setups": setups, "masters": masters,
            "count": count, "insts": insts}


def remastered(run):
    before, after = run["masters"]["before"], run["masters"]["after"]
    return {name: (before[name], after.get(name)) for name in before if after.get(name) != before[name]}


def swap_summary(output):
    found = re.search(r"^hold ECO: (\d+) endpoints under 20 ps, (\d+) cells swapped to RVT, (\d+) still under$",
                      output, re.M)
    return tuple(int(value) for value in found.groups()) if found else None


def eco_lines(run):
    return "\n".join(re.findall(r"^hold ECO.*$", run["output"], re.M))


def named(output):
    return {pin: float(slack) for pin, slack
            in re.findall(r"^hold ECO: no buffer or swap mends (\S+) \((\S+) ps\)$", output, re.M)}


def gain(run, group, pin):
    return run["slacks"].get((f"trial:{group}", pin), (math.nan,))[0] - run["slacks"][("before", pin)][0]


def test_vt_swaps():
    routed = {"HOLD_ROUTE": "1", "HOLD_PASS": "swaps"}
    runs = {
        "path": ("swap_path.sdc", {"HOLD_PASS": "swaps", "HOLD_TRIALS": "ff_a u_buf ff_a+u_buf"}),
        "setup": ("swap_setup.sdc", {"HOLD_TRIALS": "u_tight"}),
        "met": ("swap_met.sdc", {"HOLD_PASS": "swaps"}),
        "met named": ("swap_met.sdc", {"HOLD_PASS": "swaps", "HOLD_ENDPOINTS": "ff_b/D ff_c/D ff_g/D ff_t/D"}),
        "greedy": ("swap_greedy.sdc", {"HOLD_TRIALS": "u_first u_second u_first+u_second"}),
        "bond": ("swap_bond.sdc", {"HOLD_PASS": "swaps", "HOLD_TRIALS": "ff_c"}),
        "path routed": ("swap_path.sdc", dict(routed, HOLD_TRIALS="ff_a u_buf ff_a+u_buf")),
        "greedy routed": ("swap_greedy.sdc", dict(routed, HOLD_TRIALS="u_first u_second u_first+u_second")),
        "bond routed": ("swap_bond.sdc", dict(routed, HOLD_TRIALS="ff_c")),
    }
    with ThreadPoolExecutor(max_workers=2) as pool:
        done = dict(zip(runs, pool.map(lambda item: swap_run(*item), runs.values())))
    for name, run in done.items():
        if run["code"] or run["count"] is None or swap_summary(run["output"]) is None:
            record(f"VT swap run {name} completes", False, run["output"][-1500:])
            return

    for suffix in ("", " routed"):
        where = " on global routes" if suffix else ""

        # An LVT launching register and an LVT buffer on the path
        run = done["path" + suffix]
        before = run["slacks"][("before", "ff_b/D")][0]
        record(f"VT swap case{where}: ff_b/D 5 to 10 ps under the margin, over it with ff_a and u_buf as RVT "
               "and not with ff_a alone",
               10 <= before <= 15 and before + gain(run, "ff_a", "ff_b/D") < 20 <= before + gain(run, "ff_a+u_buf", "ff_b/D")
               and gain(run, "u_buf", "ff_b/D") < gain(run, "ff_a", "ff_b/D"), str(run["slacks"]))
        after = run["slacks"][("after", "ff_b/D")][0]
        record(f"VT swaps{where} take ff_a and u_buf to RVT, raise ff_b/D to the margin and change no other cell",
               remastered(run) == {"ff_a": ("DFFHQNx1_ASAP7_75t_L", "DFFHQNx1_ASAP7_75t_R"),
                                   "u_buf": ("BUFx2_ASAP7_75t_L", "BUFx2_ASAP7_75t_R")}
               and run["masters"]["after"].get("u_clk") == "BUFx2_ASAP7_75t_L" and changed_pins(run["insts"]) == []
               and after >= 20 and after > before and run["count"] == 2 and swap_summary(run["output"]) == (1, 2, 0),
               f"changed {remastered(run)}, ff_b/D {before} -> {after}\n{eco_lines(run)}")

        # Two candidates: the first by name gains less, and the setup slack pays for one swap
        run = done["greedy" + suffix]
        hold, setup = run["slacks"][("before", "ff_g/D")]
        small, large = gain(run, "u_first", "ff_g/D"), gain(run, "u_second", "ff_g/D")
        record(f"VT swap case{where}: ff_g/D under the margin, over it with u_second as RVT and not with u_first, "
               "and the setup margin kept by either swap alone but not by both",
               0 < small < large and hold + small < 20 <= hold + large and setup < 45
               and run["setups"][("trial:u_first", "u_first")] >= 15
               and run["setups"][("trial:u_second", "u_second")] >= 15
               and run["setups"][("trial:u_first+u_second", "u_second")] < 15, f"{run['slacks']}\n{run['setups']}")
        record(f"VT swaps{where} take the larger gain first, u_second, and keep the setup margin",
               remastered(run) == {"u_second": ("HB1xp67_ASAP7_75t_SL", "HB1xp67_ASAP7_75t_R")}
               and run["slacks"][("after", "ff_g/D")][0] >= 20 and run["setups"][("after", "u_first")] >= 15
               and swap_summary(run["output"]) == (1, 1, 0),
               f"changed {remastered(run)}, after {run['slacks'][('after', 'ff_g/D')]}\n{eco_lines(run)}")

        # A capturing register whose RVT twin needs more hold time
        run = done["bond" + suffix]
        hold = run["slacks"][("before", "ff_c/D")][0]
        record(f"VT swap case{where}: ff_c/D under the margin, and lower with ff_c as RVT",
               hold < 20 and gain(run, "ff_c", "ff_c/D") < 0, str(run["slacks"]))
        record(f"VT swaps{where} keep ff_c, whose swap lowers the hold slack, and name ff_c/D",
               remastered(run) == {} and swap_summary(run["output"]) == (1, 0, 1)
               and abs(named(run["output"]).get("ff_c/D", math.nan) - hold) < 0.1,
               f"changed {remastered(run)}, after {run['slacks'][('after', 'ff_c/D')]}\n{eco_lines(run)}")

    # The swap would mend hold but take its cell under the setup margin
    run = done["setup"]
    hold, setup = run["slacks"][("before", "ff_t/D")]
    record("VT swap case: ff_t/D under the margin and over it with u_tight as RVT, "
           "which takes u_tight under the setup margin",
           hold < 20 <= hold + gain(run, "u_tight", "ff_t/D") and 15 <= run["setups"][("before", "u_tight")] < 45
           and run["setups"][("trial:u_tight", "u_tight")] < 15, f"{run['slacks']}\n{run['setups']}")
    left = named(run["output"])
    record("VT swaps keep u_tight, whose setup slack does not pay for the swap, and name ff_t/D",
           remastered(run) == {} and swap_summary(run["output"]) == (1, 0, 1)
           and re.search(r"^hold ECO: no buffer fits before ff_t/D$", run["output"], re.M)
           and abs(left.get("ff_t/D", math.nan) - run["slacks"][("after", "ff_t/D")][0]) < 0.1,
           f"changed {remastered(run)}, named {left}, after {run['slacks'][('after', 'ff_t/D')]}\n{eco_lines(run)}")

    # Nothing to mend
    run, listed = done["met"], done["met named"]
    record("VT swaps change nothing where every endpoint meets the hold margin, named or not",
           all(run["slacks"][("before", pin)][0] >= 20 for pin in ("ff_b/D", "ff_c/D", "ff_g/D", "ff_t/D"))
           and remastered(run) == {} and run["count"] == 0 and swap_summary(run["output"]) == (0, 0, 0)
           and remastered(listed) == {} and listed["count"] == 0 and swap_summary(listed["output"])[1:] == (0, 0),
           f"changed {remastered(run)} and {remastered(listed)}\n{eco_lines(run)}\n{eco_lines(listed)}")

    # Trials and undos must leave the parasitics as a fresh estimate makes them
    apart = sorted((abs(run["slacks"][("left", pin)][index] - value[index]), name, pin)
                   for name, run in done.items() for (stage, pin), value in run["slacks"].items()
                   if stage == "after" and math.isfinite(value[0]) for index in (0, 1))
    record("VT swaps leave every slack as freshly estimated parasitics give it (0.05 ps)",
           apart and apart[-1][0] < 0.05, f"largest differences {apart[-3:]}")


# Hold buffers beyond the need taken out after repair, on the same kind of design

TRIM_SUMMARY = r"^hold trim: (\d+) hold buffers under (\S+) ps of setup, (\d+) taken out, (\d+) put back$"
TRIM_CHAIN = [f"hold{number}" for number in range(1, 7)]


def is_buffer(master):
    return re.fullmatch(r"(BUFx\d+f?|HB\dxp67)_ASAP7_75t_\w+", master) is not None


def trim_run(design, sdc, env):
    code, output, slacks, insts, _ = hold_eco(sdc, design, env)
    result = {"code": code, "output": output, "slacks": slacks, "insts": insts,
              "at": {"before": {}, "after": {}}, "outputs": {"before": {}, "after": {}}, "ports": {"before": {}, "after": {}}}
    for stage, name, x, y in re.findall(r"^(before|after) at (\S+) (\S+) (\S+)$", output, re.M):
        result["at"][stage][name] = (float(x), float(y))
    for stage, name, hold, setup in re.findall(r"^(before|after) output (\S+) (\S+) (\S+)$", output, re.M):
        result["outputs"][stage][name] = (float(hold), float(setup))
    for stage, name, net in re.findall(r"^(before|after) port (\S+) (\S+)$", output, re.M):
        result["ports"][stage][name] = net
    summary = re.search(TRIM_SUMMARY, output, re.M)
    result["summary"] = (int(summary.group(1)), float(summary.group(2)), int(summary.group(3)),
                         int(summary.group(4))) if summary else None
    trimmed = re.search(r"^trimmed (\d+)$", output, re.M)
    result["trimmed"] = int(trimmed.group(1)) if trimmed else None
    return result


def loads(run, stage, name):
    """The input pins and ports on a cell's output net."""
    insts = run["insts"][stage]
    net = insts[name][1].get("Y")
    pins = [f"{other}/{pin}" for other, (master, nets) in insts.items()
            for pin, on in nets.items() if on == net and pin not in ("Y", "QN")]
    return sorted(pins + [port for port, on in run["ports"][stage].items() if on == net])


def trace(run, stage, endpoint):
    """The cells from an endpoint back to its launching cell, through buffers and inverters."""
    insts = run["insts"][stage]
    drivers = {net: name for name, (master, nets) in insts.items() for pin, net in nets.items() if pin in ("Y", "QN")}
    if "/" in endpoint:
        name, pin = endpoint.split("/")
        net = insts.get(name, (None, {}))[1].get(pin)
    else:
        net = run["ports"][stage].get(endpoint)
    passed = []
    while net in drivers and len(passed) < len(insts):
        name = drivers[net]
        passed.append(name)
        if not (is_buffer(insts[name][0]) or insts[name][0].startswith("INVx")):
            break
        net = insts[name][1].get("A")
    return passed


def logic(run, stage, endpoint):
    """An endpoint's trace without its hold buffers."""
    insts = run["insts"][stage]
    return [name for name in trace(run, stage, endpoint) if not (name.startswith("hold") and is_buffer(insts[name][0]))]


def endpoints(run):
    return sorted(pin for (stage, pin), (hold, setup) in run["slacks"].items() if stage == "before" and math.isfinite(hold))


def put_back_problems(run):
    """Each hold_trim_back_N at the place of a buffer taken out, with its cell and in front of its loads."""
    before, after = run["insts"]["before"], run["insts"]["after"]
    gone = set(before) - set(after)
    new = sorted(set(after) - set(before))
    twins = {name: [old for old in gone if before[old][0] == after[name][0]
                    and math.dist(run["at"]["before"][old], run["at"]["after"][name]) < 0.06] for name in new}
    back = {olds[0]: name for name, olds in twins.items() if len(olds) == 1}

    # A former load on a buffer put back is now on its twin, and one on a
    # buffer taken out is on that buffer's own loads
    def expected(old):
        pins = []
        for pin in loads(run, "before", old):
            cell = pin.split("/")[0]
            if cell in back:
                pins.append(back[cell] + pin[len(cell):])
            elif cell in gone:
                pins.extend(expected(cell))
            else:
                pins.append(pin)
        return sorted(pins)

    problems = []
    for name in new:
        if (not re.fullmatch(r"hold_trim_back_\d+", name) or len(twins[name]) != 1
                or loads(run, "after", name) != expected(twins[name][0])):
            problems.append(f"{name} {after[name][0]} at {run['at']['after'][name]} before "
                            f"{loads(run, 'after', name)}, in place of {twins[name]}")
    return problems


def trim_checks(run, where):
    """Logic, hold and parasitics as the trim leaves them, on any run."""
    changed = [f"{end}: {trace(run, 'before', end)} -> {trace(run, 'after', end)}" for end in endpoints(run)
               if logic(run, "before", end) != logic(run, "after", end)]
    record(f"hold trim{where} keeps every endpoint on its launching cell and its other cells, with only hold "
           "buffers taken out or put back", not changed, "; ".join(changed[:4]))
    slack = lambda stage, end, index: run["slacks"].get((stage, end), (math.nan, math.nan))[index]
    lost = [f"{end} {slack('before', end, 0):.1f} -> {slack('after', end, 0):.1f}"
            for end in endpoints(run) if slack("before", end, 0) >= 20 and not slack("after", end, 0) >= 20]
    record(f"hold trim{where} takes no endpoint under the 20 ps hold margin", not lost, "; ".join(lost))
    apart = [(abs(slack("left", end, index) - slack("after", end, index)), end)
             for end in endpoints(run) for index in (0, 1) if slack("left", end, index) != slack("after", end, index)]
    record(f"hold trim{where} leaves every slack as freshly estimated parasitics give it (0.05 ps)",
           endpoints(run) and all(difference < 0.05 for difference, end in apart),
           f"differences {sorted(apart, key=str)[-3:]}")


def test_hold_trim():
    trim = {"HOLD_PASS": "trim", "HOLD_TRIM": "20 10 100"}
    runs = {
        "flow": ("trim", "trim.sdc", trim),
        "bound": ("trim", "trim.sdc", dict(trim, HOLD_TRIM="20 10 55")),
        "none": ("trim_none", "trim_none.sdc", trim),
    }
    for removed in ("hold7", "hold8", "hold7 hold8", "hold10 hold11", "hold14", "hold15"):
        runs[f"without {removed}"] = ("trim", "trim.sdc", {"HOLD_PASS": "remove", "HOLD_REMOVE": removed})
    with ThreadPoolExecutor(max_workers=2) as pool:
        done = dict(zip(runs, pool.map(lambda item: trim_run(*item), runs.values())))
    for name, run in done.items():
        trimmed = run["summary"] is not None and run["trimmed"] is not None
        if run["code"] or not run["insts"]["after"] or not (trimmed or name.startswith("without")):
            record(f"hold trim run {name} completes", False, run["output"][-1500:])
            return

    flow = done["flow"]
    out = flow["outputs"]["before"]
    hold = lambda name: out.get(name, (math.nan,))[0]
    setup = lambda name: out.get(name, (math.nan, math.nan))[1]
    without = lambda removed, port: done[f"without {removed}"]["slacks"].get(("after", port), (math.nan,))[0]
    record("hold trim case: the six chain buffers 40 ps over the hold margin plus the guard, under 100 ps of setup",
           all(hold(name) >= 70 and setup(name) < 100 for name in TRIM_CHAIN), str({n: out.get(n) for n in TRIM_CHAIN}))
    record("hold trim case: hold7 and hold8 each fit with the other taken out, and not both, and hold7 is worse "
           "in setup", 30 <= min(hold("hold7"), hold("hold8")) and setup("hold7") < setup("hold8") < 100
           and 20 <= without("hold7", "q_d") < 30 and 20 <= without("hold8", "q_d") < 30
           and without("hold7 hold8", "q_d") < 20, f"{out.get('hold7')} {out.get('hold8')}")
    record("hold trim case: hold9 between the margin and the margin plus the guard",
           20 <= hold("hold9") < 30 and setup("hold9") < 100, str(out.get("hold9")))
    record("hold trim case: q_h and q_n keep the margin without hold10 and hold11, and q_m without hold15, "
           "so only their ports keep hold11 and hold15",
           min(hold("hold10"), hold("hold11"), hold("hold15")) >= 30
           and max(setup("hold10"), setup("hold11"), setup("hold15")) < 100
           and min(without("hold10 hold11", "q_h"), without("hold10 hold11", "q_n"), without("hold15", "q_m")) >= 20,
           f"{out.get('hold10')} {out.get('hold11')} {out.get('hold15')}")
    record("hold trim case: the inverters hold12 and hold13 over the guard and under 100 ps of setup",
           all(hold(name) >= 30 and setup(name) < 100 and not is_buffer(flow["insts"]["before"][name][0])
               for name in ("hold12", "hold13")), f"{out.get('hold12')} {out.get('hold13')}")
    record("hold trim case: hold14 over the guard, and q_k under the margin without it",
           hold("hold14") >= 30 and setup("hold14") < 100 and without("hold14", "q_k") < 20,
           f"{out.get('hold14')}, q_k without it {without('hold14', 'q_k')}")

    before, after = flow["insts"]["before"], flow["insts"]["after"]
    candidates = [name for name, (master, pins) in before.items()
                  if name.startswith("hold") and is_buffer(master) and setup(name) < 100]
    count, bound, taken, back = flow["summary"]
    gone = sorted(set(before) - set(after))
    new = sorted(set(after) - set(before))
    record("hold trim counts the 13 hold buffers under 100 ps of setup slack and returns the number taken out",
           count == len(candidates) == 13 and bound == 100 and flow["trimmed"] == taken,
           f"printed {flow['summary']}, returned {flow['trimmed']}, candidates {sorted(candidates)}")
    record("hold trim takes out hold buffers alone, as many as it prints, and puts back as many as it prints",
           set(gone) <= set(candidates) and len(gone) == taken + back and len(new) == back,
           f"printed {flow['summary']}, gone {gone}, new {new}")
    problems = put_back_problems(flow)
    record("each buffer put back is a hold_trim_back_N of the cell taken out, at its place and before its loads",
           not problems, "; ".join(problems))

    left = [name for name in TRIM_CHAIN if name in after]
    chain_hold = flow["slacks"][("after", "ff_b/D")][0]
    chain_left = [flow["outputs"]["after"].get(name, (math.nan,))[0] for name in left]
    record("hold trim takes chain buffers out down to the margin plus the guard and leaves ff_b/D over the margin",
           0 < len(left) < len(TRIM_CHAIN) and 20 <= chain_hold
           and all(value < 30 for value in chain_left),
           f"left {left}, ff_b/D at {chain_hold}")
    record("hold trim takes the worse setup first: hold7 out, hold8 kept",
           "hold7" in gone and "hold8" in after, f"gone {gone}")
    record("hold trim keeps hold9, under the margin plus the guard, as it was",
           after.get("hold9") == before["hold9"], str(after.get("hold9")))
    record("hold trim keeps hold11 and hold15, which drive ports, and takes out hold10",
           all(name in after and flow["ports"]["after"].get(port) == after[name][1].get("Y")
               for name, port in (("hold11", "q_h"), ("hold15", "q_m"))) and "hold10" in gone,
           f"gone {gone}, q_h on {flow['ports']['after'].get('q_h')}, q_m on {flow['ports']['after'].get('q_m')}")
    record("hold trim keeps the inverters hold12 and hold13",
           all(after.get(name) == before[name] for name in ("hold12", "hold13")), f"gone {gone}")
    returned = [name for name in new if after[name][0] == before["hold14"][0]
                and math.dist(flow["at"]["after"][name], flow["at"]["before"]["hold14"]) < 0.06
                and loads(flow, "after", name) == loads(flow, "before", "hold14") == ["u_k/A"]]
    record("hold trim puts hold14 back, as the load u_k/A went under the margin without it",
           "hold14" in gone and len(returned) == 1 and back >= 1
           and flow["slacks"].get(("after", "q_k"), (math.nan,))[0] >= 20,
           f"gone {gone}, new {new}, matching {returned}")
    trim_checks(flow, "")

    run = done["bound"]
    below = sorted(name for name in candidates if setup(name) < 55)
    count, bound, taken, back = run["summary"]
    kept = [name for name in TRIM_CHAIN + ["hold8", "hold9"]
            if run["insts"]["after"].get(name, (None,))[0] != before[name][0]]
    record("with a setup bound of 55 ps the chain, hold8 and hold9 are no candidates and stay",
           below == ["hold10", "hold11", "hold14", "hold7"] and count == len(below) and bound == 55 and not kept
           and run["trimmed"] == taken, f"printed {run['summary']}, changed {kept}")
    trim_checks(run, " with a setup bound of 55 ps")

    run = done["none"]
    out = run["outputs"]["before"]
    chain = [name for name, (master, pins) in run["insts"]["before"].items() if is_buffer(master) and name != "u_clk"]
    record("hold trim case: six buffers without the hold prefix, 40 ps over the margin plus the guard and under "
           "100 ps of setup", len(chain) == 6
           and all(out.get(name, (math.nan,))[0] >= 70 and out.get(name, (0, math.nan))[1] < 100 for name in chain),
           str({name: out.get(name) for name in chain}))
    record("hold trim changes nothing on a design without hold buffers and returns 0",
           run["summary"] == (0, 100, 0, 0) and run["trimmed"] == 0
           and run["insts"]["after"] == run["insts"]["before"] and run["at"]["after"] == run["at"]["before"],
           f"printed {run['summary']}, returned {run['trimmed']}")


def main():
    test_stacks()
    test_keep_feedthroughs()
    test_port_buffers()
    test_hold_eco()
    test_vt_swaps()
    test_hold_trim()
    test_port_reach()
    if "--stacks-only" not in sys.argv:
        test_block()
        test_sdc()
        test_pitch_2880()
    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and results else 1


if __name__ == "__main__":
    sys.exit(main())
