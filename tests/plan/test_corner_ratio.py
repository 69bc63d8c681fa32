import math
import re
from fractions import Fraction

import pytest

import budgetmodel
from conftest import Plan
from test_budget_split import (die_share_problems, hold_sum_problems, model_of, pass_through_problems,
                               sdc_problems, window_problems, written_sdc)

CASE = "row_700ps_ratio"
UNSCALED = {"absent": None, "1": 1}


@pytest.fixture(scope="module")
def unscaled(make_case, plan_case):
    """The ratio case planned with the key left out or set to 1."""
    cache = {}

    def get(form):
        if form not in cache:
            cache[form] = plan_case(make_case(CASE, hold_corner_ratio=UNSCALED[form]))
        return cache[form]
    return get


def ratio_of(plan):
    return budgetmodel.corner_ratio(plan.bumpplan["timing"])


def bound_report(plan, ratio):
    """Written hold shares above their scaled bound, and the lines exactly at it.

    A budget SDC gives each port or pass-through the smallest setup share and
    the largest hold share over its master's copies, so the bound
    floor(ratio x (setup share - fixed delay)) comes from the file alone.
    """
    plan.check_ok()
    timing = plan.bumpplan["timing"]
    period = next(iter(timing["clocks"].values()))["period_ps"]
    problems, at_bound = [], []
    for cell, (lines, _) in sorted(written_sdc(plan).items()):
        for key, value in sorted(lines.items()):
            if key[0] == "delay" and key[2] == "max":
                low = lines.get(("delay", key[1], "min", key[3]))
                name, fixed, setup = key[3], timing["register_delay_ps"], period - value
                hold = None if low is None else timing["hold_margin_ps"] - low if key[1] == "input" else -low
            elif key[:2] == ("path", "max"):
                low = lines.get(("path", "min") + key[2:])
                name, fixed, setup, hold = f"{key[2]} to {key[3]}", timing["feedthrough_delay_ps"], value, low
            else:
                continue
            if hold is None:
                problems.append(f"{cell}: {name} has no minimum")
                continue
            bound = math.floor(ratio * (setup - fixed))
            if hold > bound:
                problems.append(f"{cell}: {name} holds {hold} ps, above floor({float(ratio):g} x ({setup} - {fixed})) "
                                f"= {bound} ps")
            elif hold == bound:
                at_bound.append((cell, key[0], name))
    return problems, at_bound


def budgets_of(plan):
    return {b["signal"]: b for b in plan.decisions["budgets"]}


def giver_die(transfer, instance):
    """The die of the register stage that gave hold away."""
    side, = [side for side in transfer.sides()
             if any(p["far"] is None and p["instance"] == instance for p in side.parts)]
    return side.die


def move_problems(plan, before):
    """Transfers whose hold the scaled bounds move between dies, checked against the written figures.

    The die that gives hold away keeps exactly its room, the other die takes
    the rest of the hold need, and in the unscaled run before the giving die
    kept its larger share by data path.
    """
    model = model_of(plan)
    written, unscaled = budgets_of(plan), budgets_of(before)
    problems = []
    if not model.moves:
        problems.append("the scaled bounds move no hold between dies")
    for signal, ((instance, port, share, room),) in sorted(model.moves.items()):
        transfer = model.transfers[signal]
        giver = giver_die(transfer, instance)
        other = next(side.die for side in transfer.sides() if side.die != giver)
        hold = written[signal]["hold_min_ps"]
        if not share > room:
            problems.append(f"{signal}: {instance}.{port} moved hold at a share of {share} ps within its room {room}")
        if hold[giver] != room or hold[other] != transfer.hold - room:
            problems.append(f"{signal}: written hold {hold}, expected {room} ps on {giver} and "
                            f"{transfer.hold - room} ps on {other}")
        if unscaled[signal]["hold_min_ps"][giver] != share:
            problems.append(f"{signal}: the unscaled run gave {giver} {unscaled[signal]['hold_min_ps'][giver]} ps, "
                            f"the split by data path {share} ps")
    return problems


def test_written_hold_within_scaled_bounds(planned):
    """Every register port's hold share and every pass-through's set_min_delay is within the scaled bound,
    and both kinds of stage reach it."""
    plan = planned(CASE)
    ratio = ratio_of(plan)
    assert ratio == Fraction("0.43"), ratio
    problems, at_bound = bound_report(plan, ratio)
    assert not problems, "\n".join(problems)
    kinds = {kind for _, kind, _ in at_bound}
    assert kinds == {"delay", "path"}, f"only {sorted(kinds)} lines reach the scaled bound: {at_bound}"


def test_unscaled_bounds_do_not_bind(unscaled):
    """At ratio 1 the case moves and holds no hold share, so every figure the ratio changes is its doing."""
    plan = unscaled("absent")
    model = model_of(plan)
    assert not model.moves and not model.held, f"moves {sorted(model.moves)}, held {sorted(model.held)}"
    _, at_bound = bound_report(plan, 1)
    assert not at_bound, f"lines at the unscaled bound: {at_bound}"


def test_model_agrees_with_planner(planned):
    plan = planned(CASE)
    model = model_of(plan)
    problems = (die_share_problems(plan, model) + sdc_problems(plan, model) + hold_sum_problems(plan)
                + window_problems(plan) + pass_through_problems(plan))
    assert not problems, "\n".join(problems)


def test_hold_handed_to_the_other_die(planned, unscaled):
    problems = move_problems(planned(CASE), unscaled("absent"))
    assert not problems, "\n".join(problems)


def test_bank_read_hold_at_its_scaled_bound(planned):
    """Bank k is the whole memory-side part of lane k's read bits, so it keeps exactly
    floor(0.43 x (setup share - register_delay)) and lane k takes the rest of the hold need."""
    plan = planned(CASE)
    plan.check_ok()
    timing = plan.bumpplan["timing"]
    period = timing["clocks"]["memory"]["period_ps"]
    need = timing["die_skew_ps"] + timing["hold_margin_ps"]
    bank = written_sdc(plan)["bank"][0]
    checked = 0
    for signal, budget in sorted(budgets_of(plan).items()):
        found = re.fullmatch(r"d2d_lane\d_(rd_data\[\d\])", signal)
        if not found:
            continue
        port = found[1]
        setup = period - bank[("delay", "output", "max", port)]
        bound = math.floor(Fraction("0.43") * (setup - timing["register_delay_ps"]))
        assert budget["hold_min_ps"] == {"compute": need - bound, "memory": bound}, (signal, setup, bound, budget)
        assert bank[("delay", "output", "min", port)] == -bound, (signal, bound)
        checked += 1
    assert checked == 12, f"{checked} lane read bits, 12 expected"


@pytest.mark.parametrize("form", sorted(UNSCALED))
def test_checks_catch_an_engine_that_ignores_the_ratio(planned, unscaled, form):
    """The ratio case's inputs with the figures the planner writes at ratio 1 must fail every check above."""
    plan = planned(CASE)
    ratio = ratio_of(plan)
    assert not bound_report(plan, ratio)[0] and not die_share_problems(plan) and not sdc_problems(plan)

    other = unscaled(form)
    other.check_ok()
    assert other.changes["masters"] == plan.changes["masters"], "the ratio moved a pin, so the copy shows nothing"
    assert budgets_of(other) != budgets_of(plan), f"key {form}: the same budgets as at ratio {ratio}"
    ignored = Plan(plan.case_dir, other.out, other.result)
    assert bound_report(ignored, ratio)[0], "unscaled figures pass the scaled bounds"
    assert die_share_problems(ignored), "unscaled decisions pass the model"
    assert sdc_problems(ignored), "unscaled SDC passes the model"
    assert move_problems(ignored, other), "unscaled figures pass the hold move check"


def test_ratio_one_is_the_default(unscaled):
    absent, one = unscaled("absent"), unscaled("1")
    absent.check_ok()
    one.check_ok()
    assert budgets_of(one) == budgets_of(absent)
    folders = [sorted(p.name for p in plan.out.joinpath("sdc").iterdir()) for plan in (absent, one)]
    assert folders[0] == folders[1] and folders[0], folders
    for name in folders[0]:
        assert (one.out / "sdc" / name).read_bytes() == (absent.out / "sdc" / name).read_bytes(), name


def test_whole_product_keeps_its_bound(planned):
    """lane_ft's pass-throughs from ft_bank_cmd_w0[0] and [1] have a smallest setup share of 75 ps, so their bound
    is exactly 29 ps (0.58 x 50). The compute die's share of each LSU command bit that crosses them is split by
    that bound, and the 28 ps that 0.58 x 50 gives in binary floating point would split some bits otherwise."""
    plan = planned("row_800ps_ratio")
    plan.check_ok()
    lines, _ = written_sdc(plan)["lane_ft"]
    keys = [(f"ft_bank_cmd_w0[{bit}]", f"ft_bank_cmd_b[{bit}]") for bit in (0, 1)]
    for key in keys:
        assert lines[("path", "max") + key] == 75, key
    model = model_of(plan)
    problems = die_share_problems(plan, model) + sdc_problems(plan, model)
    assert not problems, "\n".join(problems)

    binary = budgetmodel.BudgetModel(plan, ratio=Fraction(0.58))
    slots = {("lane_ft", ("path",) + key) for key in keys}
    for found, bound in ((model, 29), (binary, 28)):
        bounds = {part["bound"] for transfer in found.transfers.values() for side in transfer.sides()
                  for part in side.parts if found.slot(side, part) in slots}
        assert bounds == {bound}, f"ratio {float(found.ratio)!r}: bounds {bounds}"
    assert die_share_problems(plan, binary) + sdc_problems(plan, binary), \
        "the written figures agree with 28 ps bounds as well, so the case shows nothing"
