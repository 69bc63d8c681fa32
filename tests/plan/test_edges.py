from collections import Counter

import planlib


def route_steps(link):
    route = link["route"]
    for a, b in zip(route, route[1:]):
        if a["die"] == b["die"]:
            yield a["die"], a["instance"], b["instance"]


def original_master(plan, name):
    for export in plan.exports.values():
        if name in export["masters"]:
            return name
    for master, entry in plan.changes["masters"].items():
        if entry.get("hardened_as") == name:
            return master
    raise AssertionError(f"pin master {name} is in no export and no change list entry")


def edge_points(plan, die, instance_name, line):
    """Layer and die-frame span along the edge of every edge or feedthrough pin near one shared edge.

    A pin may sit on the last track inside the tile or be set back from the
    edge for an M8 bridge, so anything within one pitch of the edge counts.
    """
    export = plan.exports[die]
    instance = next(i for i in export["instances"] if i["name"] == instance_name)
    size = export["masters"][instance["master"]]["size_nm"]
    reach = plan.bumpplan["pitch_nm"]
    axis, value = line
    points = Counter()
    for pin in plan.decisions["pins"]:
        if pin["kind"] in ("bond", "tie") or original_master(plan, pin["master"]) != instance["master"]:
            continue
        rect = planlib.instance_rect(instance, size, pin["rect_nm"])
        if axis == "x" and min(abs(rect[0] - value), abs(rect[2] - value)) <= reach:
            points[(pin["layer"], rect[1], rect[3])] += 1
        if axis == "y" and min(abs(rect[1] - value), abs(rect[3] - value)) <= reach:
            points[(pin["layer"], rect[0], rect[2])] += 1
    return points


def test_self_facing_edges_carry_nothing(planned):
    plan = planned("selfface_detour")
    blocked = planlib.self_facing_edges(plan.exports["compute"])
    assert blocked == {frozenset(("u_lane0", "u_lane1")), frozenset(("u_lane1", "u_lane2"))}

    links = {link["name"]: link for link in plan.decisions["links"]}
    planned_signals = {s["name"] for s in plan.decisions["signals"]}
    assert {"d2d_lsu2_cmd[0]", "d2d_lsu2_resp[0]"} <= planned_signals

    for link in links.values():
        for die, a, b in route_steps(link):
            faced = planlib.self_facing_edges(plan.exports[die])
            assert frozenset((a, b)) not in faced, (
                f"{link['name']} crosses the self-facing edge {a}/{b} on {die}")


def test_chain_through_three_lanes(planned):
    plan = planned("chain")
    links = {link["name"]: link for link in plan.decisions["links"]}
    expected = ["u_lsu", "u_lane0", "u_lane1", "u_lane2", "u_lane3"]
    for name in ("d2d_lsu3_cmd", "d2d_lsu3_resp"):
        route = links[name]["route"]
        compute = [step["instance"] for step in route if step["die"] == "compute"]
        if name.endswith("resp"):
            compute.reverse()
        assert compute == expected, f"{name} takes {compute}"
        roles = {step["instance"]: step["role"] for step in route if step["die"] == "compute"}
        assert [roles[i] for i in expected[1:4]] == ["feedthrough"] * 3


def test_chain_edge_pins_mate(planned):
    plan = planned("chain")
    export = plan.exports["compute"]
    widths = Counter()
    for link in plan.decisions["links"]:
        for die, a, b in route_steps(link):
            widths[frozenset((a, b))] += link["width"]
    assert widths, "no link crosses an abutted edge"

    # Unused channels of a shared plan leave extra pins on one side, so the
    # side with fewer pins must be matched in full.
    checked = 0
    for a, b, _, _, line in planlib.abutments(export):
        width = widths.get(frozenset((a, b)), 0)
        if not width:
            continue
        west = edge_points(plan, "compute", a, line)
        east = edge_points(plan, "compute", b, line)
        fewer = min(west, east, key=lambda points: sum(points.values()))
        met = west & east
        assert met == fewer, f"pins of {a} and {b} that face no pin across their edge: {fewer - met}"
        assert sum(met.values()) >= width, f"{a}/{b} carries {width} bits on {sum(met.values())} facing pins"
        checked += 1
    assert checked == 4
