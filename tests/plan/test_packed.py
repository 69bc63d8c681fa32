import pytest

import planlib
from test_budget_split import die_share_problems, sdc_problems
from test_edges import edge_points
from test_mating import check_mating
from test_pins import pad_square

LSU_BUSES = ("cmd_flit", "rsp_flit")
PACKED_CASES = ["packed", "packed_wide"]

# Edge pin rules of "Pins", in nm
POSITION_PITCH = 192
CORNER_MARGIN = 256
GAP_DISTANCE = 316


def lsu_ranges(plan):
    """The lsu's packed bit of every LSU link signal, as {signal: (bank, lsu port)}."""
    export = plan.exports["compute"]
    found = {}
    for net in export["nets"]:
        for pin in net["pins"]:
            if pin["instance"] == "u_lsu" and planlib.bus_of(pin["pin"]) in LSU_BUSES:
                bank = int(net["name"].split("_")[1][len("lsu"):])
                found[net["name"]] = (bank, pin["pin"])
    return found


def range_width(plan):
    counts = {}
    for bank, _ in lsu_ranges(plan).values():
        counts[bank] = counts.get(bank, 0) + 1
    assert len(set(counts.values())) == 1, f"ranges of different widths: {counts}"
    return counts[0]


def lsu_pins(plan):
    pins = {}
    for pin in plan.decisions["pins"]:
        if pin["master"] == "lsu":
            assert pin["port"] not in pins, f"lsu port {pin['port']} has two pins"
            pins[pin["port"]] = pin
    return pins


def east_positions(plan):
    """Edge positions of the lsu's east side left clear of the compute die's M8 supply stripes."""
    height = plan.exports["compute"]["masters"]["lsu"]["size_nm"][1]
    pitch = plan.bumpplan["pitch_nm"]
    supply = planlib.supply_nets(plan.bumpplan)

    # Stripes on the gaps between two rows whose supply pads carry one net
    rows = {}
    for bump in plan.bumps("compute"):
        if bump["net"] in supply:
            rows.setdefault(bump["y"], set()).add(bump["net"])
    gaps = [y + pitch // 2 for y in rows if y + pitch in rows and len(rows[y] | rows[y + pitch]) == 1]
    assert gaps, "the compute die has no M8 supply stripe"

    # The lsu is R0 at the die origin, so its master y is the die y.
    reach = (height // 2 - CORNER_MARGIN) // POSITION_PITCH
    positions = [height // 2 + n * POSITION_PITCH for n in range(-reach, reach + 1)]
    return [y for y in positions if all(abs(y - gap) >= GAP_DISTANCE for gap in gaps)]


@pytest.mark.parametrize("name", PACKED_CASES)
def test_packed_stack_plans(planned_packed, name):
    plan = planned_packed(name)
    plan.check_ok()
    assert "edge of master" not in plan.result.stderr, plan.result.stderr
    ranges = lsu_ranges(plan)
    banks = {bank for bank, _ in ranges.values()}
    assert banks == {0, 1, 2, 3}, f"LSU links to banks {sorted(banks)}"


def test_lsu_east_side_holds_three_wide_ranges_not_four(planned_packed):
    """In packed_wide the three ranges that cross the lsu's east side fit it, and all four would not."""
    plan = planned_packed("packed_wide")
    held = len(east_positions(plan))
    width = range_width(plan)
    assert 3 * width <= held < 4 * width, f"the lsu's east side holds {held} pins, a range is {width} bits"


@pytest.mark.parametrize("name", PACKED_CASES)
def test_bank0_range_bonds_in_the_lsu(planned_packed, name):
    """Bank 0's range of each packed bus gets bond pins inside the lsu under its own bumps."""
    plan = planned_packed(name)
    export = plan.exports["compute"]
    lsu = next(i for i in export["instances"] if i["name"] == "u_lsu")
    size = export["masters"]["lsu"]["size_nm"]
    box = planlib.footprint(lsu, size)
    pins = lsu_pins(plan)
    bumps = {bump["net"]: (bump["x"], bump["y"]) for bump in plan.bumps("compute")}
    pad = plan.bumpplan["pad_nm"]

    checked = 0
    for signal, (bank, port) in sorted(lsu_ranges(plan).items()):
        if bank != 0:
            continue
        pin = pins.get(port)
        assert pin is not None, f"no pin for lsu port {port}"
        assert pin["kind"] == "bond", f"lsu port {port} of bank 0's range is a {pin['kind']} pin"
        rect = planlib.instance_rect(lsu, size, pin["rect_nm"])
        assert planlib.contains(box, rect), f"lsu port {port} at {rect} is outside u_lsu"
        assert signal in bumps, f"{signal} has no bump on the compute die"
        assert planlib.contains(pad_square(bumps[signal], pad), rect), (
            f"lsu port {port} at {rect} is outside the pad of {signal} at {bumps[signal]}")
        checked += 1
    assert checked == range_width(plan), f"{checked} bits of bank 0's range checked"


@pytest.mark.parametrize("name", PACKED_CASES)
def test_other_ranges_leave_by_the_lsu_east_edge(planned_packed, name):
    """Every other range of the same buses gets edge pins on the lsu's east side, facing lane 0."""
    plan = planned_packed(name)
    export = plan.exports["compute"]
    width = export["masters"]["lsu"]["size_nm"][0]
    reach = plan.bumpplan["pitch_nm"]
    pins = lsu_pins(plan)
    links = {link["name"]: link for link in plan.decisions["links"]}
    link_of = {s["name"]: s["link"] for s in plan.decisions["signals"]}

    checked = 0
    for signal, (bank, port) in sorted(lsu_ranges(plan).items()):
        if bank == 0:
            continue
        pin = pins.get(port)
        assert pin is not None, f"no pin for lsu port {port}"
        assert pin["kind"] == "edge", f"lsu port {port} of bank {bank}'s range is a {pin['kind']} pin"
        x0, _, x1, _ = pin["rect_nm"]
        assert width - reach <= x0 and x1 <= width, f"lsu port {port} at x {x0} to {x1} is not on the east side"
        compute = [step["instance"] for step in links[link_of[signal]]["route"] if step["die"] == "compute"]
        from_lsu = compute if compute[0] == "u_lsu" else compute[::-1]
        assert from_lsu[:2] == ["u_lsu", "u_lane0"], f"{signal} runs through {compute}"
        checked += 1
    assert checked == 3 * range_width(plan), f"{checked} bits of the other ranges checked"

    lsu_side = edge_points(plan, "compute", "u_lsu", ("x", width))
    lane_side = edge_points(plan, "compute", "u_lane0", ("x", width))
    assert sum((lsu_side & lane_side).values()) == sum(lsu_side.values()) == checked, (
        f"lsu east pins that face no lane 0 pin: {lsu_side - lane_side}")


@pytest.mark.parametrize("name", PACKED_CASES)
def test_packed_stack_bumps_mate(planned_packed, name):
    check_mating(planned_packed(name))


@pytest.mark.parametrize("name", PACKED_CASES)
def test_packed_stack_budgets(planned_packed, name):
    plan = planned_packed(name)
    problems = die_share_problems(plan) + sdc_problems(plan)
    assert not problems, "\n".join(problems)
