import json
import re
import subprocess

import pytest

from conftest import refusal

PREFIX = "d2dplan: error: "
LINK = r"d2d_\w+"

# case, the text after the prefix (a regular expression matched in full)
REFUSALS = [
    ("top_mz", r"top die memory: orientation MZ refused, the top die must be MZ_MY or MZ_MX"),
    ("top_r0", r"top die memory: orientation R0 refused, the top die must be MZ_MY or MZ_MX"),
    ("bottom_mzmy", r"bottom die compute: orientation MZ_MY refused, the bottom die must be R0"),
    ("lane_r90", r"instance u_lane1 on die compute: orientation R90 refused, "
                 r"instances are mirrored, never turned"),
    ("lane_r180", r"instance u_lane1 on die compute: orientation R180 refused, "
                  r"instances are mirrored, never turned"),
    ("origin_off_lattice", r"instance u_lane2 on die compute: off the bump lattice, residue \(640, 0\) nm"),
    ("width_off_pitch", r"master lane: size 16000 x 15360 nm is not a multiple of 15360 x 15360 nm, "
                        r"residue \(640, 0\) nm"),
    ("supply_not_mirrored", r"instance (u_lane1 on die compute: supply sites differ from u_lane0"
                            r"|u_bank1 on die memory: supply sites differ from u_bank0), "
                            r"residue \(0, 1\) sites"),
    ("pair_maps_differ", rf"link {LINK}: pairs u_lane\d/u_bank\d and u_lane\d/u_bank\d map differently, "
                         r"residue \(0, -?7680\) nm"),
    ("no_site_supply", rf"link {LINK}: (no route from \w+ to \w+"
                       r"|\d+ of \d+ bits find no site in region \w+/\w+)"),
    ("no_site_outside", r"link d2d_lsu0_(cmd: no route from u_lsu to u_bank0"
                        r"|resp: no route from u_bank0 to u_lsu)"),
    ("selfface_blocked", r"link d2d_lsu2_(cmd: no route from u_lsu to u_bank2"
                         r"|resp: no route from u_bank2 to u_lsu)"),
    ("selfface_tracks", r"instance u_lane1 on die compute: pin tracks differ from u_lane0, residue 32 nm"),
]


def message(line):
    assert line.startswith(PREFIX)
    return line[len(PREFIX):]


@pytest.mark.parametrize("name, expected", REFUSALS, ids=[r[0] for r in REFUSALS])
def test_refused(planner, make_case, name, expected):
    text = message(refusal(planner, make_case(name)))
    assert re.fullmatch(expected, text), f"message differs from the specification:\n  {text}\n  {expected}"


def edit(path, change):
    document = json.loads(path.read_text())
    change(document)
    path.write_text(json.dumps(document, indent=1) + "\n")


def test_pitch_not_multiple_of_320(planner, make_case):
    folder = make_case("row")
    edit(folder / "bumpplan.json", lambda d: d.update(pitch_nm=2000))
    assert message(refusal(planner, folder)) == "pitch 2000 nm is not a multiple of 320 nm"


def test_bond_port_on_one_die(planner, make_case):
    folder = make_case("row")

    def drop(document):
        document["ports"] = [p for p in document["ports"] if p["name"] != "d2d_lane0_rd_data[0]"]
        document["nets"] = [n for n in document["nets"] if n["name"] != "d2d_lane0_rd_data[0]"]
    edit(folder / "memory.fp.json", drop)
    text = message(refusal(planner, folder))
    assert text == "bond port d2d_lane0_rd_data[0] is on die compute only"


def test_bond_port_inout(planner, make_case):
    folder = make_case("row")

    def inout(document):
        for port in document["ports"]:
            if port["name"] == "d2d_lane0_wr_data[1]":
                port["direction"] = "inout"
    edit(folder / "compute.fp.json", inout)
    assert message(refusal(planner, folder)) == "bond port d2d_lane0_wr_data[1] is inout"


def test_instances_overlap(planner, make_case):
    folder = make_case("row", lane_nudge={"u_lane1": -1920})
    text = message(refusal(planner, folder))
    assert re.fullmatch(r"instances (u_lane0 and u_lane1|u_lane1 and u_lane0) on die compute overlap", text)


def test_clock_periods_differ(planner, make_case):
    folder = make_case("row")
    edit(folder / "bumpplan.json", lambda d: d["timing"]["clocks"]["memory"].update(period_ps=800))
    text = message(refusal(planner, folder))
    assert re.fullmatch(r"clocks (clk_core and clk_mem have different periods \(1000 and 800 ps\)"
                        r"|clk_mem and clk_core have different periods \(800 and 1000 ps\))", text)


# Refusals of the transfer budget

def test_every_route_misses_the_period(planner, make_case):
    text = message(refusal(planner, make_case("row_350ps")))
    found = re.fullmatch(r"link d2d_lsu2_(cmd|resp): no route from (\w+) to (\w+) fits the transfer period, "
                         r"the fastest needs (\d+) of 350 ps", text)
    assert found, f"message differs from the specification:\n  {text}"
    ends = ("u_lsu", "u_bank2") if found[1] == "cmd" else ("u_bank2", "u_lsu")
    assert found.group(2, 3) == ends, text
    assert int(found[4]) > 350, text


def register_ports(folder, signal):
    """(master, port, instance) of a bond signal's register on the launch die and on the capture die."""
    ends = {}
    for die in ("compute", "memory"):
        export = json.loads((folder / f"{die}.fp.json").read_text())
        pin, = next(net["pins"] for net in export["nets"] if net["port"] == signal)
        master = next(i["master"] for i in export["instances"] if i["name"] == pin["instance"])
        direction = next(p["direction"] for p in export["ports"] if p["name"] == signal)
        ends[direction] = (master, pin["pin"], pin["instance"])
    return ends["output"], ends["input"]


def test_hold_need_beyond_the_bounds(planner, make_case):
    folder = make_case("row_380ps")
    timing = json.loads((folder / "bumpplan.json").read_text())["timing"]
    text = message(refusal(planner, folder))
    found = re.fullmatch(r"signal (d2d_\w+\[\d+\]): hold need (\d+) ps exceeds the (\d+) ps that its stages can "
                         r"take within their bounds, from (\w+)\.(\S+) in (\w+) to (\w+)\.(\S+) in (\w+)", text)
    assert found, f"message differs from the specification:\n  {text}"
    assert int(found[2]) == timing["die_skew_ps"] + timing["hold_margin_ps"], text
    assert int(found[3]) < int(found[2]), text
    launch, capture = register_ports(folder, found[1])
    assert found.group(4, 5, 6) == launch and found.group(7, 8, 9) == capture, (text, launch, capture)


def test_setup_share_below_register_delay(planner, make_case):
    """A read bus whose registers sit at opposite corners passes the route check at the period it asks
    for, and its bits' own estimates leave a register port less than register_delay."""
    text = message(refusal(planner, make_case("lane_corners", period_ps=149)))
    found = re.fullmatch(r"link d2d_lane0_rd_data: no route from u_bank0 to u_lane0 fits the transfer period, "
                         r"the fastest needs (\d+) of 149 ps", text)
    assert found, f"message differs from the specification:\n  {text}"
    fastest = int(found[1])

    folder = make_case("lane_corners", period_ps=fastest)
    register_delay = json.loads((folder / "bumpplan.json").read_text())["timing"]["register_delay_ps"]
    text = message(refusal(planner, folder))
    found = re.fullmatch(r"port (lane|bank)\.rd_data\[\d\]: setup share (\d+) ps in u_(lane|bank)0 is below "
                         rf"register_delay \({register_delay} ps\), so no hold share fits", text)
    assert found, f"message differs from the specification at {fastest} ps:\n  {text}"
    assert found[1] == found[3] and int(found[2]) < register_delay, text


RATIOS = [(0, "zero"), (0.0, "zero_decimal"), (-0.43, "negative"), (1.01, "above_one"), ("0.43", "string"),
          (True, "boolean")]


@pytest.mark.parametrize("value", [r[0] for r in RATIOS], ids=[r[1] for r in RATIOS])
def test_hold_corner_ratio_refused(planner, make_case, value):
    text = message(refusal(planner, make_case("row", hold_corner_ratio=value)))
    assert re.fullmatch(r'\S*bumpplan\.json: key "timing\.hold_corner_ratio": .+', text), text


def test_unknown_key_refused(planner, make_case):
    folder = make_case("row")
    path = folder / "compute.fp.json"
    path.write_text(path.read_text().replace('"design":', '"flavour": 1, "design":', 1))
    text = message(refusal(planner, folder))
    assert re.fullmatch(r'\S*compute\.fp\.json: unknown key "flavour"', text), text


def test_unknown_format_refused(planner, make_case):
    folder = make_case("row")
    edit(folder / "bumpplan.json", lambda d: d.update(format="d2d-bumpplan-9"))
    text = message(refusal(planner, folder))
    assert re.fullmatch(r'\S*bumpplan\.json: unknown format "d2d-bumpplan-9"', text), text


def test_missing_bumpplan_refused(planner, make_case):
    folder = make_case("row")
    (folder / "bumpplan.json").unlink()
    assert "bumpplan.json" in message(refusal(planner, folder))


@pytest.mark.parametrize("arguments", [["frobnicate"], ["frobnicate", "--out", "result"]])
def test_unknown_command_refused(planner, tmp_path, arguments):
    result = subprocess.run([str(planner), *arguments], capture_output=True, text=True, cwd=tmp_path, timeout=60)
    errors = [line for line in result.stderr.splitlines() if line.startswith(PREFIX)]
    assert result.returncode == 2 and len(errors) == 1, result.stderr
    assert "frobnicate" in errors[0], errors[0]
    assert list(tmp_path.iterdir()) == []
