import re

import pytest

import planlib
import stackb
import stackgen
from conftest import refusal
from test_mating import check_mating

PREFIX = "d2dplan: error: "
PITCH = 2560
TILE = 71680

# Lane 2 turned to MY. Site (a, b) of the lane master is centred at
# (1280 + 2560 a, 1280 + 2560 b) in the master frame. u_lane0 (R0 at x 92160)
# puts it on lattice column 36 + a, u_lane2 (MY at x 235520) on
# (235520 + 71680 - 1280 - 2560 a - 1280) / 2560 = 119 - a, and both on row b.
# The first site, (0, 0), is a VDD site in u_lane0 (column 36, 0 mod 4) and a
# signal site in u_lane2 (column 119, 3 mod 4), so the residue is
# (119 - 36, 0) mod 4 = (3, 0). Origins stay on lattice corners (235520 is 92
# pitches) and the size is unchanged, so the supply row is the first of the
# table to fail. The pin tracks, the next row, would differ by 32 nm.
LANE2_MY = "instance u_lane2 on die compute: supply sites differ from u_lane0, residue (3, 0) sites"

# Memory die moved north by one supply period (10240 nm, four pitches).
# Banks stay on lattice corners, and their rows go from b to b + 4 (R0) and to
# (10240 + 71680 - 1280 - 2560 b - 1280) / 2560 = 31 - b, that is 3 - b mod 4
# (MX), which the stack pattern maps onto itself. The supply check passes and
# the map check fails. A lane k / bank k pair maps the lane frame to the bank
# frame by (51200 - u, v - 10240) when both are R0 and (51200 - u, v + 10240)
# when both are MX, so the lane links span two regions with residue
# (0, +-20480) nm, twice the move.
NORTH_NM = 10240
NORTH_RESIDUE = 2 * NORTH_NM

# Memory die moved north by one pitch instead. The R0 bank rows become b + 1
# and the MX rows 28 - b, so the supply sites of u_bank1 and u_bank3 (MX)
# differ from those of u_bank0 (R0) before any map is compared. The first
# differing site, scanning from the master origin, is (1, 0): VSS in u_bank0
# (column 55 - 1 = 54, row 1) and a signal site in u_bank1 (column 83 - 1 = 82,
# row 28). The residue is (82 - 54, 28 - 1) mod 4 = (0, 3), and u_bank3 gives
# the same.
NORTH_PITCH = (r"instance u_bank[13] on die memory: supply sites differ from u_bank0, "
               r"residue \(0, 3\) sites")

# Memory die 1000 nm east of its lattice position, at loc x 72680. MZ_MY puts
# die x at assembly 72680 + 358400 - x = 431080 - x, and lattice cell corners
# lie on multiples of 2560 in the assembly, so in the die frame they lie at
# x = 431080 mod 2560 = 1000 (mod 2560). Every bank origin is a multiple of
# 2560 and lies 0 - 1000 = 1560 (mod 2560) nm east of a corner of its die's
# lattice, with no residue in y. In the assembly frame the same footprints
# start 1000 nm east of a corner, because the die flip reverses x.
OFF_LATTICE = r"instance u_bank[0-4] on die memory: off the bump lattice, residue \(1560, 0\) nm"


@pytest.fixture(scope="session")
def make_stack_b(case_root):
    made = []

    def make(name, **changes):
        made.append(name)
        folder = case_root / f"{name}_b{len(made)}" / "inputs"
        stackgen.write(folder, stackb.build(**dict(stackb.CASES[name], **changes)))
        return folder
    return make


def message(line):
    assert line.startswith(PREFIX)
    return line[len(PREFIX):]


def test_lane_turned_my(planner, make_stack_b):
    text = message(refusal(planner, make_stack_b("stack_b_lane2_my")))
    assert text == LANE2_MY, f"message differs from the specification:\n  {text}\n  {LANE2_MY}"


def master_map(documents, compute_name, memory_name):
    """Translation and signs of the map from a compute master frame to a memory master frame."""
    bumpplan, compute, memory = documents
    dies = {d["name"]: d for d in bumpplan["dies"]}

    def forward(export, name):
        instance = next(i for i in export["instances"] if i["name"] == name)
        size = export["masters"][instance["master"]]["size_nm"]
        die = dies[export["die"]]

        def point(u, v):
            x, y = planlib.instance_point(instance, size, (u, v))
            return planlib.assembly_point(die["orient"], die["loc_nm"], export["size_nm"], (x, y))
        return point, planlib.footprint(instance, size), die, export["size_nm"]

    to_compute, compute_box, compute_die, compute_size = forward(compute, compute_name)
    to_memory, memory_box, memory_die, memory_size = forward(memory, memory_name)
    boxes = [planlib.assembly_rect(compute_die["orient"], compute_die["loc_nm"], compute_size, compute_box),
             planlib.assembly_rect(memory_die["orient"], memory_die["loc_nm"], memory_size, memory_box)]
    assert planlib.overlap(*boxes), f"{compute_name}/{memory_name} is no bond pair"

    # memory master point of an assembly point, the memory map being a pair of mirrors
    ax, ay = to_memory(0, 0)
    mx, my = to_memory(1, 1)[0] - ax, to_memory(1, 1)[1] - ay

    def mapped(u, v):
        x, y = to_compute(u, v)
        return ((x - ax) * mx, (y - ay) * my)
    tx, ty = mapped(0, 0)
    return (mapped(1, 0)[0] - tx, mapped(0, 1)[1] - ty), (tx, ty)


def test_memory_die_north_by_a_period(planner, make_stack_b):
    folder = make_stack_b("stack_b_memory_north")
    text = message(refusal(planner, folder))
    found = re.fullmatch(r"link (d2d_\w+): pairs (\w+)/(\w+) and (\w+)/(\w+) map differently, "
                         r"residue \((-?\d+), (-?\d+)\) nm", text)
    assert found, f"message differs from the specification:\n  {text}"
    link, a, b, c, d = found.groups()[:5]
    residue = (int(found.group(6)), int(found.group(7)))
    documents = (planlib.load_json(folder / "bumpplan.json"), planlib.load_json(folder / "compute.fp.json"),
                 planlib.load_json(folder / "memory.fp.json"))
    buses = {planlib.bus_of(p["name"]) for p in documents[1]["ports"] if p["name"].startswith("d2d_")}
    assert link in buses, f"{link} is no bond bus of the stack"

    signs_first, first = master_map(documents, a, b)
    signs_second, second = master_map(documents, c, d)
    assert signs_first == signs_second, f"{a}/{b} and {c}/{d} have maps of different form"
    assert residue == (second[0] - first[0], second[1] - first[1]), (
        f"residue {residue} is not the second map's translation {second} less the first's {first}")
    assert residue in ((0, NORTH_RESIDUE), (0, -NORTH_RESIDUE)), residue


def test_memory_die_north_by_a_pitch(planner, make_stack_b):
    folder = make_stack_b("stack_b_memory_north", memory_loc=(71680, PITCH))
    text = message(refusal(planner, folder))
    assert re.fullmatch(NORTH_PITCH, text), f"message differs from the specification:\n  {text}\n  {NORTH_PITCH}"


def test_memory_die_off_lattice(planner, make_stack_b):
    text = message(refusal(planner, make_stack_b("stack_b_memory_off_lattice")))
    assert re.fullmatch(OFF_LATTICE, text), f"message differs from the specification:\n  {text}\n  {OFF_LATTICE}"


@pytest.fixture(scope="module")
def stack_b_plan(make_stack_b, plan_case):
    return plan_case(make_stack_b("stack_b"))


def test_stack_b_plans_and_mates(stack_b_plan):
    stack_b_plan.check_ok()
    check_mating(stack_b_plan)


def test_stack_b_bond_strips(stack_b_plan):
    """The lane link of bank k bonds over lane k, the LSU link over lane k - 1 or the lsu."""
    links = {link["name"]: link for link in stack_b_plan.decisions["links"]}
    banks = sorted(i["name"] for i in stack_b_plan.exports["memory"]["instances"])
    assert banks == [f"u_bank{k}" for k in range(5)]
    for k in range(5):
        lane_side = f"u_lane{k}"
        lsu_side = f"u_lane{k - 1}" if k else "u_lsu"
        for name, expected in ((f"d2d_lane{k}_rd_data", lane_side), (f"d2d_lane{k}_wr_data", lane_side),
                               (f"d2d_lsu{k}_cmd", lsu_side), (f"d2d_lsu{k}_resp", lsu_side)):
            route = links[name]["route"]
            crossing = [(a, b) for a, b in zip(route, route[1:]) if a["die"] != b["die"]]
            assert len(crossing) == 1, f"{name} crosses the bond {len(crossing)} times"
            ends = {step["die"]: step["instance"] for step in crossing[0]}
            assert ends == {"compute": expected, "memory": f"u_bank{k}"}, f"{name} bonds at {ends}"
