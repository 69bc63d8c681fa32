import json
import re

import planlib
import stackgen
from conftest import refusal
from test_mating import check_mating


def test_check_bits_keep_earlier_decisions(planned, make_case, plan_case):
    first = planned("row")
    previous = first.out / "decisions.json"
    before = planlib.tree_hashes(first.out)
    # the netlist drop also moves every register, as a new quick placement would
    folder = make_case("row", lane_bits=(6, 6), register_shift=(5760, 3840))
    assert planlib.sha256(folder / "bumpplan.json") == planlib.sha256(first.bumpplan_path)

    second = plan_case(folder, previous=previous)
    second.check_ok()
    assert planlib.tree_hashes(first.out) == before, "replay changed the previous run's files"

    old_signals = {s["name"]: s for s in first.decisions["signals"]}
    new_signals = {s["name"]: s for s in second.decisions["signals"]}
    added = {f"d2d_lane{k}_{bus}[{b}]" for k in range(3) for bus in ("rd_data", "wr_data") for b in (4, 5)}
    assert set(new_signals) - set(old_signals) == added
    assert set(old_signals) <= set(new_signals)
    for name, old in old_signals.items():
        assert new_signals[name]["site"] == old["site"], f"{name} moved from {old['site']}"
        assert new_signals[name]["assembly_nm"] == old["assembly_nm"]

    old_links = {link["name"]: link for link in first.decisions["links"]}
    new_links = {link["name"]: link for link in second.decisions["links"]}
    for name, old in old_links.items():
        assert new_links[name]["route"] == old["route"], f"{name} changed its route"
        assert new_links[name].get("channel") == old.get("channel")

    new_pins = {(p["master"], p["port"]): p for p in second.decisions["pins"]}
    for pin in first.decisions["pins"]:
        kept = new_pins.get((pin["master"], pin["port"]))
        assert kept is not None, f"{pin['master']}/{pin['port']} dropped"
        assert (kept["layer"], kept["rect_nm"]) == (pin["layer"], pin["rect_nm"]), (
            f"{pin['master']}/{pin['port']} moved")

    report = (second.out / "report.txt").read_text()
    missing = sorted(name for name in added if name not in report)
    assert not missing, f"report does not list the added signals {missing}"
    check_mating(second)


def test_replay_reason_names_the_previous_run_and_the_saving(planned, make_case, plan_case):
    first = planned("row")
    previous = first.out / "decisions.json"
    folder = make_case("row", lane_bits=(6, 6), register_shift=(5760, 3840))
    second = plan_case(folder, previous=previous)
    second.check_ok()

    margin = second.bumpplan.get("poor_site_margin_nm", 2 * second.bumpplan["pitch_nm"])
    replayed = [s for s in second.decisions["signals"] if s["reason"] and s["reason"]["code"] == "replay"]
    assert replayed, "moving every register left no kept site with the reason replay"
    for signal in replayed:
        saving = signal["cost_nm"] - signal["best_free_cost_nm"]
        detail = signal["reason"]["detail"]
        assert saving > margin, f"{signal['name']}: replay reason with a saving of {saving} nm"
        assert str(previous) in detail, f"{signal['name']}: {detail} does not name {previous}"
        assert f" {saving} nm" in detail, f"{signal['name']}: {detail} does not give the saving of {saving} nm"


def test_replay_of_same_inputs_is_stable(planned, make_case, plan_case):
    first = planned("row")
    again = plan_case(make_case("row"), previous=first.out / "decisions.json")
    again.check_ok()
    assert (again.out / "decisions.json").read_bytes() == (first.out / "decisions.json").read_bytes()


def test_same_inputs_same_outputs(planned, make_case, plan_case):
    first = planned("row")
    second = plan_case(make_case("row"))
    second.check_ok()
    assert planlib.tree_hashes(second.out) == planlib.tree_hashes(first.out)


def supply_with(pattern, extra_offsets):
    sites = list(pattern["sites"])
    taken = {tuple(site["offset"]) for site in sites}
    for offset in extra_offsets:
        if offset not in taken:
            sites.append({"offset": list(offset), "net": "VDD"})
            taken.add(offset)
    return {"period": list(pattern["period"]), "sites": sites}


def moved_site_case(first, make_case):
    """Turn the site of lane 0's rd_data[0] and its mirror images into supply sites."""
    signal = next(s for s in first.decisions["signals"] if s["name"] == "d2d_lane0_rd_data[0]")
    period = stackgen.SUPPLY_SYMMETRIC["period"]
    a, b = signal["site"][0] % period[0], signal["site"][1] % period[1]
    c, d = period[0] - 1 - a, period[1] - 1 - b
    pattern = supply_with(stackgen.SUPPLY_SYMMETRIC, [(a, b), (a, d), (c, b), (c, d)])
    folder = make_case("row", supply=pattern)
    bumpplan = planlib.load_json(folder / "bumpplan.json")
    hit = {s["name"] for s in first.decisions["signals"]
           if planlib.supply_net(bumpplan, s["site"]) is not None}
    assert "d2d_lane0_rd_data[0]" in hit
    return folder, hit


def test_replay_refuses_to_move_kept_decision(planner, planned, make_case):
    first = planned("row")
    folder, hit = moved_site_case(first, make_case)
    line = refusal(planner, folder, previous=first.out / "decisions.json", watched=[first.out])
    found = re.fullmatch(r"d2dplan: error: replay: (\d+) kept decisions would move, first (\S+): "
                         r"its site is now a supply site; use --full-replan", line)
    assert found, f"message differs from the specification: {line}"
    assert int(found.group(1)) >= 1 and found.group(2) in hit, f"{line}\n  expected one of {sorted(hit)}"


def test_replay_names_a_point_off_the_lattice(planner, planned, make_case, tmp_path):
    first = planned("row")
    decisions = planlib.load_json(first.out / "decisions.json")
    signal = next(s for s in decisions["signals"] if s["name"] == "d2d_lane0_rd_data[0]")
    signal["assembly_nm"][0] += 320
    previous = tmp_path / "decisions.json"
    previous.write_text(json.dumps(decisions, indent=2) + "\n")

    line = refusal(planner, make_case("row"), previous=previous, watched=[first.out])
    assert line == ("d2dplan: error: replay: 1 kept decisions would move, first d2d_lane0_rd_data[0]: "
                    "its point is off the lattice; use --full-replan"), line


def test_full_replan_moves_kept_decision(planned, make_case, plan_case):
    first = planned("row")
    folder, _ = moved_site_case(first, make_case)
    before = planlib.tree_hashes(first.out)
    second = plan_case(folder, previous=first.out / "decisions.json", full_replan=True)
    second.check_ok()
    assert planlib.tree_hashes(first.out) == before
    check_mating(second)
    moved = next(s for s in second.decisions["signals"] if s["name"] == "d2d_lane0_rd_data[0]")
    assert planlib.supply_net(second.bumpplan, moved["site"]) is None
