import fnmatch
import re
import shutil

import pytest

from conftest import Plan

DELAY = re.compile(r"^set_(input|output)_delay -(max|min) (-?\d+) -clock (\S+) \[get_ports \{([^}]+)\}\]$")
EXCEPTION = re.compile(r"^set_(false_path|max_delay|min_delay)\b.*-from \[get_ports \{([^}]+)\}\]")


def outside_ports(plan):
    """Expected budget lines' owners: (hardened master, port) to (kind, die)."""
    package = plan.bumpplan["timing"]["package"]
    resets = set(package["reset_ports"])
    resets |= {name for name, kind in plan.bumpplan.get("unregistered", {}).items() if kind == "reset"}
    hardened = {master: entry.get("hardened_as", master) for master, entry in plan.changes["masters"].items()}
    expected = {}
    for die, export in plan.exports.items():
        masters = {i["name"]: i["master"] for i in export["instances"]}
        for net in export["nets"]:
            port = net["port"]
            if port is None:
                continue
            reset = port in resets
            if not reset and fnmatch.fnmatchcase(port, plan.bumpplan["bond_port_pattern"]):
                continue
            for pin in net["pins"]:
                master = masters[pin["instance"]]
                definition = export["masters"][master]
                if pin["pin"] == definition["clock_port"]:
                    continue
                direction = next(p["direction"] for p in definition["ports"] if p["name"] == pin["pin"])
                expected[(hardened.get(master, master), pin["pin"])] = ("reset" if reset else direction, die)
    return expected


def package_faults(plan):
    """Every way the budget SDCs differ from the bump plan's package block."""
    timing = plan.bumpplan["timing"]
    package = timing["package"]
    expected = outside_ports(plan)
    texts = {path.name[:-len(".budget.sdc")]: path.read_text() for path in (plan.out / "sdc").glob("*.budget.sdc")}
    faults = []

    for (master, port), (kind, die) in sorted(expected.items()):
        text = texts.get(master)
        if text is None:
            faults.append(f"no budget SDC for {master}")
            continue
        clock = timing["clocks"][die]["name"]
        window = package["output_delay_ps" if kind == "output" else "input_delay_ps"]
        command = "set_output_delay" if kind == "output" else "set_input_delay"
        wanted = [f"{command} -{bound} {window[bound]} -clock {clock} [get_ports {{{port}}}]" for bound in ("max", "min")]
        if kind == "reset":
            wanted += [f"set_max_delay -ignore_clock_latency {package['reset_max_delay_ps']} -from [get_ports {{{port}}}]",
                       f"set_false_path -hold -from [get_ports {{{port}}}]"]
        lines = text.splitlines()
        for line in wanted:
            if lines.count(line) != 1:
                faults.append(f"{master}: {line!r} written {lines.count(line)} times")

    for master, text in sorted(texts.items()):
        die = plan.master_of(master)[0]
        for line in text.splitlines():
            delay = DELAY.match(line)
            if delay and (master, delay.group(5)) in expected:
                kind = expected[(master, delay.group(5))][0]
                if (kind == "output") != (delay.group(1) == "output"):
                    faults.append(f"{master}: {line!r} has the wrong direction")
            exception = EXCEPTION.match(line)
            if exception and exception.group(1) == "false_path":
                if expected.get((master, exception.group(2)), ("",))[0] != "reset":
                    faults.append(f"{master}: {line!r} cuts a port that is no reset")
        clock = timing["clocks"][die]["name"]
        for line in (f"set_clock_transition {package['clock_transition_ps']} [get_clocks {clock}]",
                     f"set_clock_latency -source {package['clock_source_latency_ps']} [get_clocks {clock}]"):
            if text.splitlines().count(line) != 1:
                faults.append(f"{master}: {line!r} missing")
    return faults


def test_package_ports_take_the_bump_plan_figures(planned):
    plan = planned("package")
    expected = outside_ports(plan)
    kinds = {kind for kind, _ in expected.values()}
    assert kinds == {"input", "output", "reset"}, f"the case should hold every kind of outside port, has {kinds}"
    assert ("bank", "rst_n") in expected, "the bank's reset through the unregistered bond is not counted"
    assert package_faults(plan) == []


def test_no_clock_port_gets_a_delay(planned):
    plan = planned("package")
    for path in (plan.out / "sdc").glob("*.budget.sdc"):
        for line in path.read_text().splitlines():
            delay = DELAY.match(line)
            assert not (delay and delay.group(5) == "clk"), f"{path.name}: {line}"


def _replace(path, old, new, count=1):
    text = path.read_text()
    assert old in text, f"{path.name}: {old!r} not found"
    path.write_text(text.replace(old, new, count))


SPOILERS = {
    "input_min_figure": lambda sdc: _replace(sdc / "lsu.budget.sdc",
                                             "set_input_delay -min 0 -clock clk_core [get_ports {host_req[0]}]",
                                             "set_input_delay -min 25 -clock clk_core [get_ports {host_req[0]}]"),
    "output_as_input": lambda sdc: _replace(sdc / "lsu.budget.sdc",
                                            "set_output_delay -max 160 -clock clk_core [get_ports {host_ack}]",
                                            "set_input_delay -max 160 -clock clk_core [get_ports {host_ack}]"),
    "reset_hold_kept": lambda sdc: _replace(sdc / "bank.budget.sdc",
                                            "set_false_path -hold -from [get_ports {rst_n}]\n", ""),
    "data_port_cut": lambda sdc: _replace(sdc / "lsu.budget.sdc", "# reset rst_n\n",
                                          "# reset rst_n\nset_false_path -hold -from [get_ports {host_req[1]}]\n"),
    "latency_dropped": lambda sdc: _replace(sdc / "lane_ft.budget.sdc",
                                            "set_clock_latency -source 0 [get_clocks clk_core]\n", ""),
}


@pytest.mark.parametrize("spoiler", sorted(SPOILERS))
def test_package_check_catches_spoiled_output(planned, tmp_path, spoiler):
    plan = planned("package")
    copy = tmp_path / "out"
    shutil.copytree(plan.out, copy)
    SPOILERS[spoiler](copy / "sdc")
    spoiled = Plan(plan.case_dir, copy, plan.result)
    assert package_faults(spoiled), f"{spoiler}: the check passes spoiled output"
