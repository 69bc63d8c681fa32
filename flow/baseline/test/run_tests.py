#!/usr/bin/env python3
"""Tests of the baseline plan on the small two-lane stack."""

import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
CASE = os.path.join(ROOT, "tests", "cases", "baseline")
PLAN = os.path.join(ROOT, "flow", "baseline", "baseline_plan.py")
TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef",
                        "asap7_tech_1x_201209.lef")
BUMP_LEF = os.path.join(ROOT, "flow", "common", "d2d_bump.lef")
TILE = 30720
with open(os.path.join(CASE, "bumpplan.json")) as handle:
    LATTICE = json.load(handle)
PITCH = LATTICE["pitch_nm"]
ORIGIN = LATTICE["lattice_origin_nm"]
CHECK_DRIVEN = os.path.join(ROOT, "flow", "stack", "check_driven.py")
LIBERTY = [os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM", name)
           for name in ("asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz", "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz")]
FEEDTHROUGH_CELL = "BUFx2_ASAP7_75t_R"
TIE_CELL = "TIELOx1_ASAP7_75t_R"


def run(command, **kwargs):
    return subprocess.run(command, capture_output=True, text=True, **kwargs)


def die_json(work, design):
    path = os.path.join(work, f"{design}.json")
    result = run(["yosys", "-q", "-p", f"read_slang --keep-hierarchy {CASE}/stack.v --top {design}",
                  "-p", f"hierarchy -top {design}", "-p", f"proc; opt_clean; write_json {path}"])
    if result.returncode:
        raise RuntimeError(f"yosys on {design}: {result.stderr}")
    return path


def plan(work, out, bumpplan=None, memory_netlist=None, clocks=None):
    command = [sys.executable, PLAN, "--bumpplan", bumpplan or os.path.join(CASE, "bumpplan.json"),
               "--placement", f"compute={CASE}/compute.placement.json",
               "--placement", f"memory={CASE}/memory.placement.json",
               "--netlist", f"compute={work}/compute_die.json",
               "--netlist", f"memory={memory_netlist or work + '/memory_die.json'}",
               "--master-size", f"lsu={TILE},{TILE}", "--master-size", f"lane={TILE},{TILE}",
               "--master-size", f"bank={TILE},{TILE}",
               "--tech-lef", TECH_LEF, "--bump-lef", BUMP_LEF, "--out", out]
    if clocks:
        command += ["--clocks", clocks]
    return run(command)


# Independent checks

def read_bump_map(path):
    bumps = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6:
                raise ValueError(f"{path}: {line!r}")
            bumps.append((fields[0], fields[1], round(float(fields[2]) * 1000), round(float(fields[3]) * 1000),
                          fields[4], fields[5]))
    return bumps


def mating_faults(out):
    """Places both bump maps in the assembly frame and lists every bump without
    an exact mate carrying the same net."""
    with open(os.path.join(CASE, "bumpplan.json")) as handle:
        dies = {d["name"]: d for d in json.load(handle)["dies"]}
    memory_width = 61440
    lx, ly = dies["memory"]["loc_nm"]
    bottom = {(x, y): net for _, _, x, y, _, net in read_bump_map(os.path.join(out, "bumpmaps", "compute.bmap"))}
    top = {(lx + memory_width - x, ly + y): net
           for _, _, x, y, _, net in read_bump_map(os.path.join(out, "bumpmaps", "memory.bmap"))}
    faults = [f"compute bump at {p} has no mate" for p in bottom if p not in top]
    faults += [f"memory bump at {p} has no mate" for p in top if p not in bottom]
    faults += [f"{p}: {bottom[p]} mates {top[p]}" for p in bottom if p in top and bottom[p] != top[p]]
    return faults


def connectivity(json_path, design, rename=lambda name: name):
    """Each net of the die top as the set of port bits and partition pin bits on it."""
    with open(json_path) as handle:
        module = json.load(handle)["modules"][design]
    nets = {}
    for name, port in module["ports"].items():
        for index, bit in enumerate(port["bits"]):
            nets.setdefault(bit, set()).add(("port", name, index))
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    nets.setdefault(bit, set()).add((rename(name), pin, index))
    return {frozenset(points) for points in nets.values() if len(points) > 1}


def gate_connectivity(json_path, design, rename):
    """connectivity() with each feedthrough buffer joining its two nets and
    each tie cell's net taken as a constant, as yosys leaves an RTL tie."""
    with open(json_path) as handle:
        module = json.load(handle)["modules"][design]
    parent = {}

    def find(bit):
        while parent.get(bit, bit) != bit:
            bit = parent[bit]
        return bit

    tied = set()
    for cell in module["cells"].values():
        if cell["type"] == FEEDTHROUGH_CELL:
            parent[find(cell["connections"]["Y"][0])] = find(cell["connections"]["A"][0])
        elif cell["type"] == TIE_CELL:
            tied.add(cell["connections"]["L"][0])
    tied = {find(bit) for bit in tied}
    nets = {}
    for name, port in module["ports"].items():
        for index, bit in enumerate(port["bits"]):
            if isinstance(bit, int) and find(bit) not in tied:
                nets.setdefault(find(bit), set()).add(("port", name, index))
    for name, cell in module["cells"].items():
        if cell["type"] in (FEEDTHROUGH_CELL, TIE_CELL):
            continue
        for pin, bits in cell["connections"].items():
            for index, bit in enumerate(bits):
                if isinstance(bit, int) and find(bit) not in tied:
                    nets.setdefault(find(bit), set()).add((rename(name), pin, index))
    return {frozenset(points) for points in nets.values() if len(points) > 1}


def rewritten_connectivity(work, out, wrapper_path):
    path = os.path.join(work, "rewritten.json")
    gate = wrapper_path.endswith(".netlist.v")
    cells = f"read_liberty -lib {' '.join(LIBERTY)}; " if gate else ""
    result = run(["yosys", "-q", "-p",
                  f"read_verilog -lib {CASE}/stack.v; {cells}read_verilog {out}/verilog/compute_die.v {wrapper_path}",
                  "-p", "hierarchy -top compute_die; flatten; opt_clean", "-p", f"write_json {path}"])
    if result.returncode:
        raise RuntimeError(f"yosys on the rewritten die top: {result.stderr}")
    rename = lambda name: name.removesuffix(".u_core")
    return gate_connectivity(path, "compute_die", rename) if gate else connectivity(path, "compute_die", rename)


# Tests

def test_every_bond_bit_has_one_site(work, out):
    with open(os.path.join(out, "baseline.json")) as handle:
        summary = json.load(handle)
    sites = [tuple(s["site"]) for s in summary["signals"]]
    assert len(sites) == len(set(sites)), "two signals share a site"
    names = {s["name"] for s in summary["signals"]}
    with open(os.path.join(work, "compute_die.json")) as handle:
        ports = json.load(handle)["modules"]["compute_die"]["ports"]
    expected = {f"{n}[{i}]" if len(p["bits"]) > 1 else n for n, p in ports.items() if n.startswith("d2d_")
                for i in range(len(p["bits"]))}
    assert names == expected, f"missing {sorted(expected - names)[:4]}, extra {sorted(names - expected)[:4]}"


def test_supply_sites_follow_the_pattern(work, out):
    pattern = {(0, 0): "VDD", (0, 3): "VDD", (2, 1): "VSS", (2, 2): "VSS"}
    for _, _, x, y, port, net in read_bump_map(os.path.join(out, "bumpmaps", "compute.bmap")):
        site = ((x - ORIGIN[0]) // PITCH % 4, (y - ORIGIN[1]) // PITCH % 4)
        assert pattern.get(site) == (net if net in ("VDD", "VSS") else None), f"{net} on site phase {site}"


def test_bumps_mate(work, out):
    faults = mating_faults(out)
    assert not faults, faults[:3]


def test_signals_lie_over_their_lane(work, out):
    with open(os.path.join(out, "baseline.json")) as handle:
        signals = json.load(handle)["signals"]
    for signal in signals:
        x = ORIGIN[0] + PITCH * signal["site"][0]
        lane = (x - TILE) // TILE
        assert signal["bottom"] == f"u_lane{lane}", f"{signal['name']} at x = {x} is not over {signal['bottom']}"
        if signal["name"].startswith(("d2d_lane", "d2d_lsu")):
            number = int(signal["name"][len("d2d_lane"):].split("_")[0]) if signal["name"].startswith("d2d_lane") \
                else int(signal["name"][len("d2d_lsu"):].split("_")[0])
            assert lane == number, f"{signal['name']} lands over lane {lane}"


def test_feedthroughs_keep_connectivity(work, out):
    gold = connectivity(os.path.join(work, "compute_die.json"), "compute_die",
                        rename=lambda name: name)
    gold = {frozenset((n.split("$")[0] if isinstance(n, str) else n, p, i) for n, p, i in net) for net in gold}
    gate = rewritten_connectivity(work, out, os.path.join(out, "wrappers", "lane_ft.v"))
    assert gold == gate, f"{len(gold ^ gate)} nets differ"


def test_gate_wrapper_keeps_connectivity(work, out):
    gold = connectivity(os.path.join(work, "compute_die.json"), "compute_die")
    gold = {frozenset((n.split("$")[0] if isinstance(n, str) else n, p, i) for n, p, i in net) for net in gold}
    gate = rewritten_connectivity(work, out, os.path.join(out, "wrappers", "lane_ft.netlist.v"))
    assert gold == gate, f"{len(gold ^ gate)} nets differ"


# Gate-level wrapper against the RTL wrapper

def wrapper_module(work, path):
    """The wrapper as yosys reads it, with the master and the ASAP7 cells as blackboxes."""
    gate = path.endswith(".netlist.v")
    json_path = os.path.join(work, os.path.basename(path) + ".json")
    cells = f"read_liberty -lib {' '.join(LIBERTY)}; " if gate else ""
    result = run(["yosys", "-q", "-p", f"read_verilog -lib {CASE}/stack.v; {cells}read_verilog -sv {path}",
                  "-p", "hierarchy -top lane_ft; proc; opt_clean", "-p", f"write_json {json_path}"])
    if result.returncode:
        raise RuntimeError(f"yosys on {path}: {result.stderr}")
    with open(json_path) as handle:
        return json.load(handle)["modules"]["lane_ft"]


def wrapper_sources(module):
    """Every output port bit and master input bit, with the port bit, master
    output bit or constant it comes from and the cells passed on the way."""
    drivers = {}
    for name, port in module["ports"].items():
        assert port["direction"] in ("input", "output"), f"port {name} is {port['direction']}"
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                drivers.setdefault(bit, []).append(("port", name, index))
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions")
        assert directions, f"{name} ({cell['type']}) has no pin directions"
        for pin, bits in cell["connections"].items():
            if directions[pin] == "output":
                for index, bit in enumerate(bits):
                    drivers.setdefault(bit, []).append((name, pin, index))

    def source(bit, passed):
        if bit in ("0", "1"):
            return ("const", bit), passed
        found = drivers.get(bit, [])
        if len(found) != 1:
            return ("drivers", len(found)), passed
        name = found[0][0]
        if name == "port":
            return found[0], passed
        cell = module["cells"][name]
        if cell["type"] == FEEDTHROUGH_CELL:
            return source(cell["connections"]["A"][0], passed + (name,))
        if cell["type"] == TIE_CELL:
            return ("const", "0"), passed + (name,)
        return found[0], passed

    sources = {}
    for name, port in module["ports"].items():
        if port["direction"] == "output":
            for index, bit in enumerate(port["bits"]):
                sources[("port", name, index)] = source(bit, ())
    for name, cell in module["cells"].items():
        if cell["type"] in (FEEDTHROUGH_CELL, TIE_CELL):
            continue
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                for index, bit in enumerate(bits):
                    sources[(name, pin, index)] = source(bit, ())
    return sources


def gate_wrapper_faults(work, out, gate_path):
    rtl = wrapper_sources(wrapper_module(work, os.path.join(out, "wrappers", "lane_ft.v")))
    module = wrapper_module(work, gate_path)
    gate = wrapper_sources(module)
    missing = (("missing",), ())
    faults = [f"{sink}: {rtl[sink][0]} in the RTL, {gate.get(sink, missing)[0]} at gate level"
              for sink in rtl if rtl[sink][0] != gate.get(sink, missing)[0]]
    faults += [f"{sink} is not in the RTL wrapper" for sink in gate if sink not in rtl]
    for sink, (origin, _) in rtl.items():
        assert origin[0] in ("port", "const", "u_core"), f"RTL wrapper: {sink} from {origin}"

    # one named cell on every channel and tie bit, none on the master's
    used = []
    for sink, (origin, passed) in gate.items():
        if sink[0] != "port" or sink not in rtl:
            continue
        kinds = [(module["cells"][name]["type"], name) for name in passed]
        if origin[0] == "port":
            expected = len(kinds) == 1 and kinds[0][0] == FEEDTHROUGH_CELL and re.fullmatch(r"u_ft_\d+", kinds[0][1])
        elif origin[0] == "const":
            expected = len(kinds) == 1 and kinds[0][0] == TIE_CELL and re.fullmatch(r"u_tie_\d+", kinds[0][1])
        else:
            expected = not kinds
        if not expected:
            faults.append(f"{sink} from {origin} through {kinds}")
        used += passed
    unused = set(module["cells"]) - set(used) - {"u_core"}
    faults += [f"cell {name} drives no output" for name in sorted(unused)]
    faults += [f"cell {name} drives {used.count(name)} outputs" for name in sorted(set(used)) if used.count(name) > 1]
    if module["cells"].get("u_core", {}).get("parameters"):
        faults.append(f"u_core has parameters {module['cells']['u_core']['parameters']}")
    return faults


def test_gate_wrapper_has_the_rtl_ports(work, out):
    rtl = wrapper_module(work, os.path.join(out, "wrappers", "lane_ft.v"))["ports"]
    gate = wrapper_module(work, os.path.join(out, "wrappers", "lane_ft.netlist.v"))["ports"]
    shape = lambda ports: {name: (port["direction"], len(port["bits"])) for name, port in ports.items()}
    assert shape(rtl) == shape(gate), f"RTL {shape(rtl)}, gate level {shape(gate)}"
    assert any(name.endswith("_tie") for name in rtl) and "bond_fwd" in rtl, "the case has no tie or bond port"


def test_gate_wrapper_matches_the_rtl_wrapper(work, out):
    faults = gate_wrapper_faults(work, out, os.path.join(out, "wrappers", "lane_ft.netlist.v"))
    assert not faults, faults[:4]
    with open(os.path.join(out, "wrappers", "lane_ft.netlist.v")) as handle:
        text = handle.read()
    buffers = len(re.findall(rf"^\s*{FEEDTHROUGH_CELL} u_ft_\d+ ", text, re.M))
    ties = len(re.findall(rf"^\s*{TIE_CELL} u_tie_\d+ ", text, re.M))
    # 2 x 12 forward and 2 x 8 return bits pass through, 12 + 8 are tied
    assert (buffers, ties) == (40, 20), f"{buffers} feedthrough buffers and {ties} tie cells"


def test_swapped_feedthrough_buffers_are_caught(work, out):
    with open(os.path.join(out, "wrappers", "lane_ft.netlist.v")) as handle:
        text = handle.read()
    inputs = [re.search(rf"u_ft_{number} \(\.A\(([^()]+)\)", text) for number in (0, 1)]
    assert all(inputs), "no u_ft_0 and u_ft_1 buffers to swap"
    first, second = (match.group(1) for match in inputs)
    swapped = text.replace(f"u_ft_0 (.A({first})", f"u_ft_0 (.A({second})", 1)
    swapped = swapped.replace(f"u_ft_1 (.A({second})", f"u_ft_1 (.A({first})", 1)
    assert f"u_ft_1 (.A({first})" in swapped and f"u_ft_0 (.A({second})" in swapped, "the two buffers were not swapped"
    broken = os.path.join(work, "lane_ft_swapped.netlist.v")
    with open(broken, "w") as handle:
        handle.write(swapped)
    faults = gate_wrapper_faults(work, out, broken)
    assert len(faults) == 2 and all("bond_fwd" in fault for fault in faults), faults


def driven(work, out, netlist, wrapper="lane_ft.v"):
    """check_driven on a die-top netlist, with the masters' port headers from the case RTL."""
    stubs = os.path.join(work, "masters.v")
    with open(os.path.join(CASE, "stack.v")) as handle:
        headers = re.findall(r"^module\s.*?;", handle.read(), re.M | re.S)
    with open(stubs, "w") as handle:
        handle.write("".join(f"{header}\nendmodule\n" for header in headers))
    return run([sys.executable, CHECK_DRIVEN, "--netlist", netlist, "--design", "compute_die",
                "--verilog", stubs, "--verilog", os.path.join(out, "wrappers", wrapper)])


def test_every_channel_input_is_driven(work, out):
    result = driven(work, out, os.path.join(out, "verilog", "compute_die.v"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert " 0 undriven" in result.stdout, result.stdout


def test_every_channel_input_is_driven_with_gate_wrapper(work, out):
    result = driven(work, out, os.path.join(out, "verilog", "compute_die.v"), wrapper="lane_ft.netlist.v")
    assert result.returncode == 0, result.stdout + result.stderr
    assert " 0 undriven" in result.stdout, result.stdout


def test_open_channel_input_is_caught(work, out):
    with open(os.path.join(out, "verilog", "compute_die.v")) as handle:
        text = handle.read()
    broken = os.path.join(work, "compute_die_open.v")
    with open(broken, "w") as handle:
        handle.write(re.sub(r"\.(\w+)_tie\([^()]*\)", r".\1_tie()", text))
    result = driven(work, out, broken)
    assert result.returncode == 1 and "undriven u_lane1/" in result.stdout, result.stdout + result.stderr


def test_swapped_channel_is_caught(work, out):
    broken = os.path.join(work, "lane_ft_swapped.v")
    with open(os.path.join(out, "wrappers", "lane_ft.v")) as handle:
        text = handle.read()
    text = text.replace("assign bond_fwd = west0_fwd;", "assign bond_fwd = west1_fwd;")
    text = text.replace("assign east0_fwd = west1_fwd;", "assign east0_fwd = west0_fwd;")
    with open(broken, "w") as handle:
        handle.write(text)
    gold = connectivity(os.path.join(work, "compute_die.json"), "compute_die")
    gold = {frozenset((n.split("$")[0] if isinstance(n, str) else n, p, i) for n, p, i in net) for net in gold}
    assert gold != rewritten_connectivity(work, out, broken), "a swapped channel passed the connectivity check"


def test_route_pass_limit_is_refused(work, out):
    route = os.path.join(ROOT, "flow", "die", "route.tcl")
    for limit in ("twenty", "0", "-3"):
        env = dict(os.environ, DIE_DROUTE_END_ITER=limit, DIE_OUT=work, PLATFORM_DIR=work)
        result = run(["openroad", "-exit", "-no_init", route], env=env)
        message = f"DIE_DROUTE_END_ITER must be a whole number of passes, not '{limit}'"
        assert result.returncode != 0 and message in result.stdout + result.stderr, \
            f"route.tcl took a pass limit of {limit!r}: exit {result.returncode}"


def test_swapped_bumps_are_caught(work, out):
    broken = os.path.join(work, "swapped")
    shutil.copytree(out, broken)
    path = os.path.join(broken, "bumpmaps", "memory.bmap")
    with open(path) as handle:
        lines = handle.readlines()
    signal_lines = [i for i, line in enumerate(lines) if "d2d_lane0_rd_data[0]" in line or "d2d_lane0_rd_data[1]" in line]
    first, second = signal_lines
    a, b = lines[first].split(), lines[second].split()
    lines[first] = " ".join(a[:4] + b[4:]) + "\n"
    lines[second] = " ".join(b[:4] + a[4:]) + "\n"
    with open(path, "w") as handle:
        handle.writelines(lines)
    assert len(mating_faults(broken)) == 2, "two swapped nets were not both reported"


def test_top_die_facing_up_is_refused(work, out):
    with open(os.path.join(CASE, "bumpplan.json")) as handle:
        bumpplan = json.load(handle)
    bumpplan["dies"][1]["orient"] = "R0"
    path = os.path.join(work, "bumpplan_r0.json")
    with open(path, "w") as handle:
        json.dump(bumpplan, handle)
    result = plan(work, os.path.join(work, "refused"), bumpplan=path)
    assert result.returncode == 2 and "top die cannot take orientation R0" in result.stderr, result.stderr
    assert not os.path.exists(os.path.join(work, "refused")), "a refused plan wrote output"


def test_one_sided_bond_port_is_refused(work, out):
    with open(os.path.join(work, "memory_die.json")) as handle:
        netlist = json.load(handle)
    netlist["modules"]["memory_die"]["ports"]["d2d_spare"] = {"direction": "input", "bits": [9999]}
    path = os.path.join(work, "memory_extra.json")
    with open(path, "w") as handle:
        json.dump(netlist, handle)
    result = plan(work, os.path.join(work, "refused"), memory_netlist=path)
    assert result.returncode == 2 and "d2d_spare is on die memory only" in result.stderr, result.stderr


def clock_file(work, name, uncertainty):
    arrivals = {"format": "d2d-clock-1", "source": "test figures", "corners": ["slow", "fast"], "dies": {}}
    if uncertainty is not None:
        arrivals["uncertainty_ps"] = uncertainty
    for die, times in (("compute", {"slow": 100.0, "fast": 70.0}), ("memory", {"slow": 90.0, "fast": 60.0})):
        with open(os.path.join(CASE, f"{die}.placement.json")) as handle:
            names = [inst["name"] for inst in json.load(handle)["instances"]]
        arrivals["dies"][die] = {"entry": {"slow": 0.0, "fast": 0.0}, "instances": {n: times for n in names}}
    path = os.path.join(work, name)
    with open(path, "w") as handle:
        json.dump(arrivals, handle)
    return path


def test_clock_uncertainty_widens_the_skew(work, out):
    skews = {}
    for uncertainty in (None, 6.5):
        folder = os.path.join(work, f"clocks_{uncertainty}")
        result = plan(work, folder, clocks=clock_file(work, f"clocks_{uncertainty}.json", uncertainty))
        assert result.returncode == 0, result.stderr
        with open(os.path.join(folder, "baseline.json")) as handle:
            skews[uncertainty] = json.load(handle)["budget"]["skew_ps"]
    # compute slow against memory fast, 100 - 60 ps
    assert skews == {None: 40, 6.5: 47}, skews


def test_negative_clock_uncertainty_is_refused(work, out):
    folder = os.path.join(work, "refused")
    result = plan(work, folder, clocks=clock_file(work, "clocks_negative.json", -1.0))
    assert result.returncode == 2 and "uncertainty_ps" in result.stderr, result.stderr
    assert not os.path.exists(folder), "a refused plan wrote output"


def skew_of(work, name, arrivals):
    path = os.path.join(work, f"{name}.json")
    with open(path, "w") as handle:
        handle.write(arrivals if isinstance(arrivals, str) else json.dumps(arrivals))
    folder = os.path.join(work, name)
    result = plan(work, folder, clocks=path)
    if result.returncode:
        return result, None
    with open(os.path.join(folder, "baseline.json")) as handle:
        return result, json.load(handle)["budget"]["skew_ps"]


def test_clock_uncertainty_added_before_rounding(work, out):
    with open(clock_file(work, "clocks_tenths.json", None)) as handle:
        arrivals = json.load(handle)
    for times in arrivals["dies"]["compute"]["instances"].values():
        times["slow"] = 100.3
    skews = {}
    for uncertainty in (None, 0, 0.5, 0.7):
        if uncertainty is not None:
            arrivals["uncertainty_ps"] = uncertainty
        result, skews[uncertainty] = skew_of(work, f"clocks_tenths_{uncertainty}", arrivals)
        assert result.returncode == 0, result.stderr
    # 100.3 - 60 ps, then 40.8 and exactly 41.0 with the uncertainty
    assert skews == {None: 41, 0: 41, 0.5: 41, 0.7: 41}, skews


def test_whole_ps_sum_with_uncertainty_not_rounded_up(work, out):
    with open(clock_file(work, "clocks_whole.json", 0.1)) as handle:
        arrivals = json.load(handle)
    for die, value in (("compute", 1.1), ("memory", 0.2)):
        for name in arrivals["dies"][die]["instances"]:
            arrivals["dies"][die]["instances"][name] = {"slow": value, "fast": value}
    assert -(-(abs(1.1 - 0.2) + 0.1) // 1) == 2, "binary sums land on 1 ps, so the test shows nothing"
    result, skew = skew_of(work, "clocks_whole", arrivals)
    assert result.returncode == 0, result.stderr
    # 0.9 ps apart at every corner pair, with 0.1 ps of uncertainty
    assert skew == 1, f"skew_ps {skew} for a difference and uncertainty that sum to exactly 1 ps"


def test_bad_clock_uncertainty_is_refused(work, out):
    with open(clock_file(work, "clocks_bad.json", 0.25)) as handle:
        text = handle.read()
    assert '"uncertainty_ps": 0.25' in text
    for value in ("NaN", "Infinity", "-Infinity", "1e999", '"5"'):
        name = "refused_" + re.sub(r"\W+", "_", value)
        result, skew = skew_of(work, name, text.replace("0.25", value, 1))
        assert result.returncode == 2 and "uncertainty_ps" in result.stderr, f"{value}: {result.stderr}"
        assert not os.path.exists(os.path.join(work, name)), f"{value}: a refused plan wrote output"


# Tests that the baseline fails today, each listed in the known issues. Such a
# test counts as failed once it passes, so that its entry is removed.
KNOWN_FAILURES = {}


def main():
    passed = failed = known = 0
    work = tempfile.mkdtemp(prefix="baseline-test-")
    try:
        die_json(work, "compute_die")
        die_json(work, "memory_die")
        out = os.path.join(work, "plan")
        result = plan(work, out)
        if result.returncode:
            print(result.stderr)
            print("0 passed, 1 failed")
            return 1
        tests = [(name, test) for name, test in globals().items() if name.startswith("test_")]
        for name, test in tests:
            try:
                test(work, out)
            except Exception as error:
                if name in KNOWN_FAILURES:
                    print(f"XFAIL {name}: {error} (known issue: {KNOWN_FAILURES[name]})")
                    known += 1
                else:
                    print(f"FAIL {name}: {error}")
                    failed += 1
                continue
            if name in KNOWN_FAILURES:
                print(f"FAIL {name}: passes, so its known issue is gone and must leave the list")
                failed += 1
            else:
                print(f"PASS {name}")
                passed += 1
    finally:
        shutil.rmtree(work, ignore_errors=True)
    print(f"{passed} passed, {known} known failures, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
