import json
import math
import re
import shutil

import pytest

import budgetmodel
import netlist
from conftest import Plan

SPLIT_CASES = ["chain", "row", "selfface_detour", "offset_x", "channels_all_used", "row_480ps", "chain_380ps"]
# Whether some copy of a wrapped master leaves a channel port unused
CHANNEL_CASES = {"chain": True, "row": True, "selfface_detour": True, "offset_x": True,
                 "channels_all_used": False}

# LSU links fed through lanes, launched on the compute die
FAR_LINKS = [("chain", "d2d_lsu3_cmd"), ("row", "d2d_lsu2_cmd")]


def model_of(plan):
    return plan._load("budget_model", lambda: budgetmodel.BudgetModel(plan))


def describe(key):
    if key[0] == "delay":
        return f"set_{key[1]}_delay -{key[2]} on {key[3]}"
    return f"set_{key[1]}_delay -from {key[2]} -to {key[3]}"


def written_sdc(plan):
    folder = plan.out / "sdc"
    return {path.name[:-len(".budget.sdc")]: budgetmodel.read_sdc(path)
            for path in sorted(folder.glob("*.budget.sdc"))}


# Checks, each returning a list of problems

def die_share_problems(plan, model=None):
    model = model or model_of(plan)
    budgets = {b["signal"]: b for b in plan.decisions["budgets"]}
    problems = []
    if set(budgets) != set(model.transfers):
        problems.append(f"budgets cover {sorted(set(budgets) ^ set(model.transfers))} wrongly")
    for signal, transfer in model.transfers.items():
        budget = budgets.get(signal)
        if budget is None:
            continue
        estimates = f"e {float(transfer.launch.estimate):.3f} on {transfer.launch.die}, " \
                    f"{float(transfer.capture.estimate):.3f} on {transfer.capture.die}"
        for die in ("compute", "memory"):
            setup, hold = transfer.share(die)
            if budget[f"{die}_ps"] != setup:
                problems.append(f"{signal}: {die}_ps expected {setup}, written {budget[f'{die}_ps']} ({estimates})")
            if budget["hold_min_ps"][die] != hold:
                problems.append(f"{signal}: hold_min_ps.{die} expected {hold}, "
                                f"written {budget['hold_min_ps'][die]} ({estimates})")
        if budget["period_ps"] != model.period:
            problems.append(f"{signal}: period_ps {budget['period_ps']}, clock period {model.period}")
    return problems


def sdc_problems(plan, model=None):
    model = model or model_of(plan)
    expected = model.expected_sdc()
    written = written_sdc(plan)
    problems = []
    for cell in sorted(set(expected) | set(written)):
        if cell not in written:
            problems.append(f"sdc/{cell}.budget.sdc missing")
            continue
        lines, clocks = written[cell]
        wanted = expected.get(cell, {})
        if clocks and clocks != {model.clock_of(cell)}:
            problems.append(f"{cell}: clocks {sorted(clocks)}, expected {model.clock_of(cell)}")
        for key in sorted(set(wanted) | set(lines)):
            if wanted.get(key) != lines.get(key):
                problems.append(f"{cell}: {describe(key)} expected {wanted.get(key)}, written {lines.get(key)}")
    return problems


def hold_sum_problems(plan):
    timing = plan.bumpplan["timing"]
    need = timing["die_skew_ps"] + timing["hold_margin_ps"]
    problems = []
    for budget in plan.decisions["budgets"]:
        hold = budget["hold_min_ps"]
        if min(hold.values()) < 0 or hold["compute"] + hold["memory"] != need:
            problems.append(f"{budget['signal']}: hold shares {hold} do not add up to {need} ps")
    return problems


def window_problems(plan, kinds=("delay", "path")):
    """Written windows narrower than the fixed delay of their stage.

    A register port's hold share must lie at least register_delay below its
    setup share, and a pass-through's set_min_delay at least feedthrough_delay
    below its set_max_delay. kinds picks register ports ("delay"),
    pass-throughs ("path") or both.
    """
    timing = plan.bumpplan["timing"]
    period = next(iter(timing["clocks"].values()))["period_ps"]
    problems = []
    for cell, (lines, _) in written_sdc(plan).items():
        for key, value in sorted(lines.items()):
            if key[0] not in kinds:
                continue
            if key[0] == "delay" and key[2] == "max":
                low = lines.get(("delay", key[1], "min", key[3]))
                if low is None:
                    problems.append(f"{cell}: no minimum for {key[3]}")
                    continue
                setup = period - value
                hold = timing["hold_margin_ps"] - low if key[1] == "input" else -low
                if hold > setup - timing["register_delay_ps"]:
                    problems.append(f"{cell}: {key[3]} holds {hold} ps within a setup share of {setup} ps")
            elif key[:2] == ("path", "max"):
                low = lines.get(("path", "min") + key[2:])
                if low is None:
                    problems.append(f"{cell}: no set_min_delay from {key[2]} to {key[3]}")
                elif low > value - timing["feedthrough_delay_ps"]:
                    problems.append(f"{cell}: set_min_delay {low} within set_max_delay {value} "
                                    f"from {key[2]} to {key[3]}")
    return problems


def fit_problems(plan, model=None):
    """Transfers whose stage estimates on both dies add up to more than the time left after bond and skew."""
    model = model or model_of(plan)
    problems = []
    for signal, transfer in sorted(model.transfers.items()):
        need = transfer.launch.estimate + transfer.capture.estimate
        if need > transfer.available:
            problems.append(f"{signal}: estimates add up to {float(need):.1f} ps of {transfer.available} ps")
    return problems


def far_link_problems(plan, link):
    problems = []
    signals = [b for b in plan.decisions["budgets"] if b["signal"].startswith(link + "[")]
    if not signals:
        problems.append(f"no budget for {link}")
    for budget in signals:
        hold = budget["hold_min_ps"]
        if not hold["memory"] < hold["compute"]:
            problems.append(f"{budget['signal']}: capture hold share {hold['memory']} is not below "
                            f"the launch hold share {hold['compute']}")
    return problems


def pass_through_problems(plan):
    """Every pass-through that carries a link has a set_max_delay and a set_min_delay of at least 0."""
    written = written_sdc(plan)
    used = set()
    for die in plan.exports:
        top = netlist.DieTop(plan, die)
        for instance, cell in top.cells.items():
            wrapper = top.wrappers.get(cell)
            if wrapper is None:
                continue
            for source, target in wrapper.forward.items():
                if top.is_connected(instance, source):
                    used.add((cell, source, target))
    problems = []
    if not used:
        problems.append("no pass-through carries a link")
    for cell, source, target in sorted(used):
        lines = written.get(cell, ({}, set()))[0]
        if ("path", "max", source, target) not in lines:
            problems.append(f"{cell}: no set_max_delay from {source} to {target}")
    for cell, (lines, _) in written.items():
        for key, value in lines.items():
            if key[:2] != ("path", "max"):
                continue
            low = lines.get(("path", "min") + key[2:])
            if low is None or low < 0:
                problems.append(f"{cell}: set_min_delay from {key[2]} to {key[3]} is {low}")
    return problems


def channel_report(plan):
    """Problems with the channel ports, and the unused ones in each die: outputs
    left open and inputs joined to their tie outputs."""
    problems = []
    left_open = {}
    links = {link["name"]: link for link in plan.decisions["links"]}
    link_of = {s["name"]: s["link"] for s in plan.decisions["signals"]}
    for die, export in plan.exports.items():
        top = netlist.DieTop(plan, die)

        # Constants
        code = netlist.COMMENT.sub("", top.text)
        if top.module.constants or netlist.CONSTANT.search(code):
            found = top.module.constants or netlist.CONSTANT.findall(code)
            problems.append(f"{top.path.name}: constants {found}")

        # Wrapper ports
        for cell, wrapper in sorted(top.wrappers.items()):
            extra = wrapper.extra_ports()
            if extra:
                problems.append(f"{cell}: wrapper ports {extra} are neither ports of the master "
                                f"nor pass-through ports")

        # Bond ports followed to their pins
        joined = {net["port"]: {(pin["instance"], pin["pin"]) for pin in net["pins"]}
                  for net in export["nets"] if net["port"] is not None}
        used = set()
        for signal in plan.bond_signals():
            crossed, ends = top.follow(signal)
            if set(ends) != joined.get(signal, set()):
                problems.append(f"{die}: {signal} reaches {sorted(ends)}, the export joins it to "
                                f"{sorted(joined.get(signal, set()))}")
            for instance, near, far in crossed:
                used.update({(instance, near), (instance, far)})
                if not top.is_connected(instance, far):
                    problems.append(f"{die}: {instance}.{far} carries {signal} and is unconnected")
            if signal not in link_of:
                problems.append(f"{signal} is missing from the decision file")
                continue
            if link_of[signal] is None:
                continue
            route = links[link_of[signal]]["route"]
            passing = sorted(step["instance"] for step in route
                             if step["die"] == die and step["role"] in ("feedthrough", "bond"))
            if sorted(instance for instance, _, _ in crossed) != passing:
                problems.append(f"{die}: {signal} passes through {[c[0] for c in crossed]}, "
                                f"its decided route through {passing}")

        # Unused channel ports and tie outputs
        left_open[die] = []
        for instance, cell in sorted(top.cells.items()):
            wrapper = top.wrappers.get(cell)
            if wrapper is None:
                continue
            unused = wrapper.channel_ports() - {pin for i, pin in used if i == instance}
            for bit in sorted(unused):
                net = top.pin_nets.get((instance, bit))
                if bit in wrapper.backward:
                    if top.is_connected(instance, bit):
                        problems.append(f"{die}: {instance}.{bit} carries no link and is on {net}")
                    else:
                        left_open[die].append((instance, bit))
                    continue
                tie = wrapper.tie_of.get(bit)
                if tie is None:
                    problems.append(f"{die}: {instance}.{bit} carries no link and has no tie output")
                elif net is None or net in top.port_bits or \
                        sorted(top.net_pins[net]) != sorted([(instance, bit), (instance, tie)]):
                    problems.append(f"{die}: {instance}.{bit} carries no link and is not joined "
                                    f"to {tie} alone (net {net})")
                else:
                    left_open[die].append((instance, bit))
            for bit, tie in sorted(wrapper.tie_of.items()):
                if bit not in unused and top.is_connected(instance, tie):
                    problems.append(f"{die}: {instance}.{tie} is joined while {bit} carries a link")
    return problems, left_open


def channel_problems(plan):
    return channel_report(plan)[0]


# Behaviour

@pytest.mark.parametrize("name", SPLIT_CASES)
def test_die_shares_follow_estimates(planned, name):
    plan = planned(name)
    problems = die_share_problems(plan)
    assert not problems, "\n".join(problems)


@pytest.mark.parametrize("name", SPLIT_CASES)
def test_partition_shares_in_sdc(planned, name):
    plan = planned(name)
    problems = sdc_problems(plan)
    assert not problems, "\n".join(problems)


def test_bond_pass_through_counted(planned):
    """The LSU link to bank 3 crosses three lanes and bonds in a fourth it does not end in."""
    plan = planned("chain")
    model = model_of(plan)
    for bit in range(3):
        launch = model.transfers[f"d2d_lsu3_cmd[{bit}]"].launch
        assert launch.die == "compute"
        assert [p["instance"] for p in launch.parts] == ["u_lsu", "u_lane0", "u_lane1", "u_lane2", "u_lane3"]
        assert launch.passes == 4
    problems = die_share_problems(plan) + sdc_problems(plan)
    assert not problems, "\n".join(problems)


@pytest.mark.parametrize("name", SPLIT_CASES)
def test_hold_shares_add_up(planned, name):
    plan = planned(name)
    problems = hold_sum_problems(plan)
    assert not problems, "\n".join(problems)


@pytest.mark.parametrize("name,link", FAR_LINKS)
def test_far_link_capture_hold_smaller(planned, name, link):
    plan = planned(name)
    problems = far_link_problems(plan, link)
    assert not problems, "\n".join(problems)


@pytest.mark.parametrize("name", SPLIT_CASES)
def test_pass_throughs_have_min_delay(planned, name):
    plan = planned(name)
    problems = pass_through_problems(plan)
    assert not problems, "\n".join(problems)


@pytest.mark.parametrize("name", SPLIT_CASES)
def test_register_hold_below_setup(planned, name):
    plan = planned(name)
    problems = window_problems(plan, ("delay",))
    assert not problems, "\n".join(problems)


@pytest.mark.parametrize("name", SPLIT_CASES)
def test_pass_through_windows(planned, name):
    plan = planned(name)
    problems = window_problems(plan, ("path",))
    assert not problems, "\n".join(problems)


@pytest.mark.parametrize("name", SPLIT_CASES)
def test_transfers_fit_the_period(planned, name):
    plan = planned(name)
    problems = fit_problems(plan)
    assert not problems, "\n".join(problems)


@pytest.mark.xfail(strict=True, reason="the planner passes the route of the LSU response link from bank 2 at 257 ps, "
                   "while the stage estimates of its bit 1 add up to 252.6 ps of the 247 ps left")
def test_transfers_fit_at_the_route_limit(make_case, plan_case):
    plan = plan_case(make_case("selfface_detour", period_ps=257, die_skew_ps=0))
    plan.check_ok()
    problems = fit_problems(plan)
    assert not problems, "\n".join(problems)


def written_stage(plan, model, side, part):
    """Bound and hold share of one stage as its master's budget SDC writes them.

    The bound comes from the written setup share, which is the smallest over
    the master's copies, less the stage's fixed delay, times the corner ratio
    and rounded down. The hold share is the largest over the copies, so it is
    the stage's own only when no other copy or transfer uses the same line.
    """
    timing = plan.bumpplan["timing"]
    cell, key = model.slot(side, part)
    lines = written_sdc(plan)[cell][0]
    if key[0] == "delay":
        kind, port = key[1], key[2]
        setup = model.period - lines[("delay", kind, "max", port)]
        low = lines[("delay", kind, "min", port)]
        hold = timing["hold_margin_ps"] - low if kind == "input" else -low
        fixed = timing["register_delay_ps"]
    else:
        setup = lines[("path", "max") + key[1:]]
        hold = lines[("path", "min") + key[1:]]
        fixed = timing["feedthrough_delay_ps"]
    return math.floor(budgetmodel.corner_ratio(timing) * (setup - fixed)), hold


def own_line(model, side, part):
    return len(model.shares()[model.slot(side, part)]) == 1


def test_bank_excess_split_by_bounds_on_the_compute_die(planned):
    """Bank 0's resp[1] hands hold to the compute die, which splits its share between lane 0's pass-through and
    the lsu's input by their bounds. The lsu's input has the wider window and takes most of the share, although
    the pass-through has the longer data path."""
    plan = planned("row_480ps")
    model = model_of(plan)
    signal = "d2d_lsu0_resp[1]"
    moved = model.moves.get(signal)
    assert moved and moved[0][:2] == ("u_bank0", "resp[1]"), f"bank 0's resp[1] gave no hold away: {moved}"

    side = model.transfers[signal].capture
    lane, lsu = side.parts
    assert side.die == "compute" and (lane["instance"], lsu["instance"]) == ("u_lane0", "u_lsu"), side.parts
    assert lane["far"] is not None and lsu["far"] is None and own_line(model, side, lsu)

    # Lane 0 comes first in path order, so its part is rounded down and the lsu takes the rest.
    budget, = [b for b in plan.decisions["budgets"] if b["signal"] == signal]
    share = budget["hold_min_ps"]["compute"]
    lane_bound, _ = written_stage(plan, model, side, lane)
    lsu_bound, lsu_hold = written_stage(plan, model, side, lsu)
    lane_hold = share - lsu_hold
    figures = f"die share {share} ps, lane 0 {lane_hold} of {lane_bound} ps, lsu {lsu_hold} of {lsu_bound} ps"
    assert lane_hold == share * lane_bound // (lane_bound + lsu_bound), figures
    assert 0 <= lane_hold <= lane_bound and lsu_hold <= lsu_bound, figures
    assert lsu_bound > lane_bound and lsu_hold > lane_hold, figures

    # By data path the pass-through would have gone over its bound, so the case tells the two rules apart.
    assert lane["data"] > lsu["data"] and share * lane["data"] / side.data > lane_bound, figures

    problems = (window_problems(plan) + die_share_problems(plan, model) + sdc_problems(plan, model)
                + hold_sum_problems(plan))
    assert not problems, "\n".join(problems)


def test_register_excess_stays_on_its_die(planned):
    """The compute die's hold share of the lsu's cmd3 bits fits its room, so nothing is moved to bank 3. The
    share is split over the lsu's port and the four lanes' pass-throughs by their bounds: the lsu's port, with
    the widest window, takes the largest part but stays below its bound, the lanes take the rest, and no stage
    goes over its bound."""
    plan = planned("chain_380ps")
    model = model_of(plan)
    budgets = {b["signal"]: b for b in plan.decisions["budgets"]}
    for bit in range(3):
        signal = f"d2d_lsu3_cmd[{bit}]"
        assert signal not in model.moves, f"{signal}: hold moved between dies {model.moves[signal]}"
        side = model.transfers[signal].launch
        assert side.die == "compute"
        assert [p["instance"] for p in side.parts] == ["u_lsu", "u_lane0", "u_lane1", "u_lane2", "u_lane3"]
        assert all(own_line(model, side, part) for part in side.parts), f"{signal}: a stage shares its line"

        share = budgets[signal]["hold_min_ps"]["compute"]
        stages = [written_stage(plan, model, side, part) for part in side.parts]
        holds = [hold for _, hold in stages]
        figures = f"{signal}: die share {share} ps, (bound, hold) of each stage {stages}"
        assert sum(holds) == share, figures
        assert all(0 <= hold <= bound for bound, hold in stages), figures
        lsu_bound, lsu_hold = stages[0]
        assert lsu_bound == max(bound for bound, _ in stages) and lsu_hold == max(holds), figures
        assert all(hold > 0 for hold in holds[1:]), figures

        # The share is below the die's room, and the lsu's port is never last in path order, so its part
        # rounds down below its bound.
        assert share < sum(bound for bound, _ in stages) and lsu_hold < lsu_bound, figures

        # By data path the lsu's port would have gone over its bound.
        assert share * side.parts[0]["data"] / side.data > lsu_bound, figures

    problems = (window_problems(plan, ("delay",)) + die_share_problems(plan, model) + sdc_problems(plan, model)
                + hold_sum_problems(plan))
    assert not problems, "\n".join(problems)


def test_hold_share_held_below_smallest_setup_share(planned_packed):
    """Bank 0's rsp_flit bonds beside the lsu's registers and bank 3's copy of the port sends its data three
    lanes west, so bank 0's hold share must give way to the lsu."""
    plan = planned_packed("hold_window")
    timing = plan.bumpplan["timing"]
    period = timing["clocks"]["memory"]["period_ps"]
    budgets = {b["signal"]: b for b in plan.decisions["budgets"]}
    bank = written_sdc(plan)["bank"][0]
    model = model_of(plan)

    moved = {signal: moves for signal, moves in model.moves.items() if signal.startswith("d2d_lsu0_rsp_flit[")}
    assert moved, f"the rule moved no hold share of bank 0's rsp_flit, only {sorted(model.moves)}"
    for signal, moves in sorted(moved.items()):
        port = signal.replace("d2d_lsu0_", "")
        assert [(instance, near) for instance, near, _, _ in moves] == [("u_bank0", port)], f"{signal}: {moves}"
        copies = model.shares()[("bank", ("delay", "output", port))]
        assert min(copies, key=lambda copy: copy[1])[0] == "u_bank3", f"smallest setup share of {port}: {copies}"

        # Bank 0 is the whole of its die's part, so its die share is the port's.
        held = period - bank[("delay", "output", "max", port)] - timing["register_delay_ps"]
        hold = budgets[signal]["hold_min_ps"]
        assert hold["memory"] == held, f"{signal}: bank 0 keeps {hold['memory']} ps, {held} ps expected"
        assert hold["compute"] == timing["die_skew_ps"] + timing["hold_margin_ps"] - held, f"{signal}: {hold}"
        assert bank[("delay", "output", "min", port)] == -held, f"bank: {port} minimum is not {-held}"

    problems = (die_share_problems(plan, model) + sdc_problems(plan, model) + hold_sum_problems(plan)
                + window_problems(plan) + pass_through_problems(plan) + channel_problems(plan))
    assert not problems, "\n".join(problems)


def unheld_sdc(out, plan):
    """Write bank 0's rsp_flit[0] hold share as the split gave it before the rule."""
    (instance, port, before, _), = model_of(plan).moves["d2d_lsu0_rsp_flit[0]"]
    set_sdc_value(out / "sdc" / "bank.budget.sdc", lambda key: key == ("delay", "output", "min", port),
                  lambda value: -before)


def unheld_decision(out, plan):
    (_, _, before, after), = model_of(plan).moves["d2d_lsu0_rsp_flit[0]"]
    shift_hold(out, "d2d_lsu0_rsp_flit[0]", after - before, before - after)


HOLD_SPOILERS = {
    "bank 0's hold share unheld in the budget SDC": (sdc_problems, unheld_sdc),
    "bank 0's hold share unheld against its setup share": (window_problems, unheld_sdc),
    "bank 0's hold share unheld in the decision file": (die_share_problems, unheld_decision),
}


@pytest.mark.parametrize("spoiler", sorted(HOLD_SPOILERS))
def test_hold_checks_catch_spoiled_output(planned_packed, tmp_path, spoiler):
    check, change = HOLD_SPOILERS[spoiler]
    plan = planned_packed("hold_window")
    assert not check(plan), f"{spoiler}: the check fails on the unspoiled plan"

    copy = tmp_path / "result"
    shutil.copytree(plan.out, copy)
    change(copy, plan)
    problems = check(Plan(plan.case_dir, copy, plan.result))
    assert problems, f"{spoiler}: the check passes spoiled output"


@pytest.mark.parametrize("name", sorted(CHANNEL_CASES))
def test_unused_channel_ports_open_or_tied(planned, name):
    plan = planned(name)
    problems, left_open = channel_report(plan)
    assert not problems, "\n".join(problems)
    wrapped = [m for m in plan.changes["masters"].values() if "wrapper" in m]
    assert wrapped, f"{name} has no wrapper, so it shows nothing"
    unused = sum(len(ports) for ports in left_open.values())
    if CHANNEL_CASES[name]:
        assert unused, f"{name} uses every channel port of every copy, so it shows nothing"
    else:
        ports = [f"{die}: {instance}.{bit}" for die, found in left_open.items() for instance, bit in found]
        assert not unused, f"{name} leaves {unused} channel ports unused, for example {ports[:4]}"


# The checks above, on planner output spoiled in a copy

def edit(path, old, new):
    text = path.read_text()
    assert old in text, f"{old!r} not in {path}"
    path.write_text(text.replace(old, new, 1))


def drop_line(path, pattern):
    lines = path.read_text().splitlines(keepends=True)
    index = next(i for i, line in enumerate(lines) if re.search(pattern, line))
    path.write_text("".join(lines[:index] + lines[index + 1:]))


def set_sdc_value(path, choose, value):
    """Give the first budget line whose key passes choose(key) another value."""
    lines = path.read_text().splitlines(keepends=True)
    for index, line in enumerate(lines):
        parsed = budgetmodel.parse_sdc_line(line.strip())
        if parsed and choose(parsed[0]):
            start, end = parsed[2]
            text = line.strip()
            lines[index] = text[:start] + str(value(parsed[1])) + text[end:] + "\n"
            path.write_text("".join(lines))
            return
    raise AssertionError(f"no budget line in {path} to change")


def shift_hold(out, signal, compute, memory):
    path = out / "decisions.json"
    decisions = json.loads(path.read_text())
    budget = next(b for b in decisions["budgets"] if b["signal"] == signal)
    budget["hold_min_ps"]["compute"] += compute
    budget["hold_min_ps"]["memory"] += memory
    path.write_text(json.dumps(decisions, indent=1))


def largest_setup_share(out, plan):
    """Write one master's budget as if it took the largest setup share of its copies."""
    model = model_of(plan)
    differing = [(slot, {c[1] for c in copies}) for slot, copies in sorted(model.shares().items())
                 if len({c[1] for c in copies}) > 1]
    assert differing, "no master has copies with different setup shares"
    (cell, key), setups = differing[0]
    line, _ = model.sdc_line(key, "max", min(setups))
    _, spoiled = model.sdc_line(key, "max", max(setups))
    set_sdc_value(out / "sdc" / f"{cell}.budget.sdc", lambda found: found == line, lambda value: spoiled)


def write_stage_holds(out, model, side, holds):
    """Write other hold shares for the stages of one die's part of a transfer, each stage on a line of its own."""
    changed = 0
    for part, hold in zip(side.parts, holds):
        cell, key = model.slot(side, part)
        assert len(model.shares()[(cell, key)]) == 1, f"{cell} {key} is shared, so a change may not show"
        if hold == part["hold"]:
            continue
        line, value = model.sdc_line(key, "min", hold)
        set_sdc_value(out / "sdc" / f"{cell}.budget.sdc", lambda found: found == line, lambda old: value)
        changed += 1
    assert changed, "the spoiled shares are those of the plan"


def hold_split_by_data_path(out, plan):
    """Split the compute die's hold share of the lsu's cmd3[0] between its stages by data path."""
    side = model_of(plan).transfers["d2d_lsu3_cmd[0]"].launch
    parts = [dict(part) for part in side.parts]
    budgetmodel.split_share(parts, "data", "hold", sum(p["hold"] for p in parts))
    write_stage_holds(out, model_of(plan), side, [p["hold"] for p in parts])


def hold_moved_to_a_pass_through(out, plan):
    """Move 3 ps of the lsu's cmd3[1] hold share from its port to lane 0's pass-through."""
    side = model_of(plan).transfers["d2d_lsu3_cmd[1]"].launch
    holds = [p["hold"] for p in side.parts]
    holds[0] -= 3
    holds[1] += 3
    write_stage_holds(out, model_of(plan), side, holds)


# One tie-low output for the whole wrapper, as tried under an earlier rule
TIE_CELL, TIE_OUT, TIE_PORT = "TIELOx1_ASAP7_75t_R", "L", "d2d_tie_lo"


def add_tie_port(path, with_cell=True):
    edit(path, "\n);", f",\n    {TIE_PORT}\n);")
    cell = f"\n  {TIE_CELL} u_tie_lo (.{TIE_OUT}({TIE_PORT}));" if with_cell else ""
    edit(path, "\nendmodule", f"\n  output {TIE_PORT};{cell}\nendmodule")


def instance_span(text, instance):
    match = re.search(rf"\S+ {re.escape(instance)} \(", text)
    assert match, f"no instance {instance}"
    return match.end(), text.index(");", match.end())


def reconnect(path, instance, pin, expression):
    """Give one pin of a die-top instance a new connection, or none at all when expression is None."""
    text = path.read_text()
    start, end = instance_span(text, instance)
    block = re.sub(rf"\s*\.{pin}\([^()]*\),?", "", text[start:end])
    if expression is not None:
        block = f"\n    .{pin}({expression})," + block
    path.write_text(text[:start] + block + text[end:])


def rename_pin(path, instance, old, new):
    text = path.read_text()
    start, end = instance_span(text, instance)
    block = text[start:end]
    assert f".{old}(" in block, f"{instance} has no connection on {old}"
    path.write_text(text[:start] + block.replace(f".{old}(", f".{new}(") + text[end:])


def declare_wire(path, declaration):
    edit(path, ");\n", f");\n  wire {declaration};\n")


def join_unused_neighbours(out, plan):
    path = out / "verilog" / "compute_die.v"
    declare_wire(path, "[2:0] spare")
    reconnect(path, "u_lane0", "ft_bank_cmd_e0", "spare")
    reconnect(path, "u_lane1", "ft_bank_cmd_w1", "spare")


def join_unused_inputs(out, plan):
    path = out / "verilog" / "compute_die.v"
    declare_wire(path, "spare")
    reconnect(path, "u_lane0", "ft_bank_cmd_w0", "{spare, spare, spare}")


def tie_a_used_channel(out, plan):
    """Join a tie output in a copy whose channel carries a link, next to the link's own net."""
    path = out / "verilog" / "compute_die.v"
    text = path.read_text()
    start, end = instance_span(text, "u_lane3")
    match = re.search(r"\.ft_bank_resp_b\(([^()]*)\)", text[start:end])
    assert match, "u_lane3 has no connection on ft_bank_resp_b"
    reconnect(path, "u_lane3", "ft_bank_resp_b_tie", match.group(1))


def drop_tie_cell(out, plan):
    path = out / "wrappers" / "lane_ft.v"
    drop_line(path, rf"^\s*{TIE_CELL} ")


def narrow_pass_through(out, plan):
    """Write the first pass-through's set_min_delay one ps inside its window."""
    path = out / "sdc" / "lane_ft.budget.sdc"
    lines, _ = budgetmodel.read_sdc(path)
    key = next(key for key in lines if key[:2] == ("path", "max"))
    wide = lines[key] - plan.bumpplan["timing"]["feedthrough_delay_ps"] + 1
    set_sdc_value(path, lambda found: found == ("path", "min") + key[2:], lambda value: wide)


def is_path(bound):
    return lambda key: key[0] == "path" and key[1] == bound


def is_delay(bound, kind=None):
    return lambda key: key[0] == "delay" and key[2] == bound and kind in (None, key[1])


SPOILERS = {
    "setup share off by one": (
        "chain", sdc_problems,
        lambda out, plan: set_sdc_value(out / "sdc" / "lane_ft.budget.sdc", is_path("max"), lambda v: v + 1)),
    "register hold share off by one": (
        "chain", sdc_problems,
        lambda out, plan: set_sdc_value(out / "sdc" / "bank.budget.sdc", is_delay("min"), lambda v: v - 1)),
    "input minimum written as -hold share": (
        "chain", sdc_problems,
        lambda out, plan: set_sdc_value(out / "sdc" / "lsu.budget.sdc", is_delay("min", "input"),
                                        lambda v: v - plan.bumpplan["timing"]["hold_margin_ps"])),
    "largest setup share of the copies": ("row", sdc_problems, largest_setup_share),
    "set_min_delay dropped": (
        "chain", pass_through_problems,
        lambda out, plan: drop_line(out / "sdc" / "lane_ft.budget.sdc", r"^set_min_delay")),
    "set_min_delay negative": (
        "chain", pass_through_problems,
        lambda out, plan: set_sdc_value(out / "sdc" / "lane_ft.budget.sdc", is_path("min"), lambda v: -3)),
    "line not in the SDC form": (
        "chain", sdc_problems,
        lambda out, plan: edit(out / "sdc" / "lsu.budget.sdc", "\nset_output_delay",
                               "\nset_output_delay 5 [get_ports {cmd3[0]}]\nset_output_delay")),
    "hold moved between dies": (
        "chain", die_share_problems, lambda out, plan: shift_hold(out, "d2d_lsu3_cmd[1]", -1, 1)),
    "within-die hold split by data path": ("chain_380ps", sdc_problems, hold_split_by_data_path),
    "hold moved from a register port to a pass-through": ("chain_380ps", sdc_problems, hold_moved_to_a_pass_through),
    "hold sum off": (
        "chain", hold_sum_problems, lambda out, plan: shift_hold(out, "d2d_lsu3_resp[0]", 1, 0)),
    "far link hold swapped": (
        "chain", lambda plan: far_link_problems(plan, "d2d_lsu3_cmd"),
        lambda out, plan: shift_hold(out, "d2d_lsu3_cmd[0]", -80, 80)),
    "pass-through window narrower than feedthrough_delay": ("row_480ps", window_problems, narrow_pass_through),
    "set_max_delay dropped": (
        "chain", pass_through_problems,
        lambda out, plan: drop_line(out / "sdc" / "lane_ft.budget.sdc", r"^set_max_delay")),
    "constant on an unused channel input": (
        "chain", channel_problems,
        lambda out, plan: reconnect(out / "verilog" / "compute_die.v", "u_lane0", "ft_bank_cmd_w0", "3'b000")),
    "unused channel inputs joined": ("chain", channel_problems, join_unused_inputs),
    "unused channel ports of neighbours joined": ("chain", channel_problems, join_unused_neighbours),
    "unused channel input on a die port": (
        "chain", channel_problems,
        lambda out, plan: reconnect(out / "verilog" / "compute_die.v", "u_lane0", "ft_bank_resp_b", "{clk, clk}")),
    "used channel port dropped": (
        "chain", channel_problems,
        lambda out, plan: reconnect(out / "verilog" / "compute_die.v", "u_lane1", "ft_bank_cmd_w2", None)),
    "used channel port left empty": (
        "chain", channel_problems,
        lambda out, plan: reconnect(out / "verilog" / "compute_die.v", "u_lane3", "ft_bank_cmd_b", "")),
    "link moved to an unused channel in one copy": (
        "chain", channel_problems,
        lambda out, plan: rename_pin(out / "verilog" / "compute_die.v", "u_lane1",
                                     "ft_bank_resp_e1", "ft_bank_resp_e0")),
    "unused channel input left open": (
        "chain", channel_problems,
        lambda out, plan: reconnect(out / "verilog" / "compute_die.v", "u_lane0", "ft_bank_resp_b", None)),
    "tie output joined where its channel is used": ("chain", channel_problems, tie_a_used_channel),
    "tie output bit without its cell": ("chain", channel_problems, drop_tie_cell),
    "tie-low port and cell in a wrapper": (
        "channels_all_used", channel_problems,
        lambda out, plan: add_tie_port(out / "wrappers" / "lane_west_ft.v")),
    "tie-low port alone in a wrapper": (
        "chain", channel_problems,
        lambda out, plan: add_tie_port(out / "wrappers" / "lane_ft.v", with_cell=False)),
}


@pytest.mark.parametrize("spoiler", sorted(SPOILERS))
def test_checks_catch_spoiled_output(planned, tmp_path, spoiler):
    name, check, change = SPOILERS[spoiler]
    plan = planned(name)
    assert not check(plan), f"{spoiler}: the check fails on the unspoiled plan"

    copy = tmp_path / "result"
    shutil.copytree(plan.out, copy)
    change(copy, plan)
    spoiled = Plan(plan.case_dir, copy, plan.result)
    try:
        problems = check(spoiled)
    except AssertionError as error:
        problems = [str(error)]
    assert problems, f"{spoiler}: the check passes spoiled output"
