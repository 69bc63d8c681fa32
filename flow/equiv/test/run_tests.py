#!/usr/bin/env python3
"""Die equivalence check on a small die: the good netlist, broken copies and inputs it must refuse."""

import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
CASE = ROOT / "tests/cases/equiv"
RUN_EQUIV = ROOT / "flow/equiv/run_equiv.sh"
DIE_EQUIV = ROOT / "flow/equiv/die_equiv.py"
BUMP_LEF = ROOT / "flow/common/d2d_bump.lef"
BUMPPLAN = ROOT / "tests/cases/stack_ci/bumpplan.json"

results = []


def record(name, ok, detail=""):
    results.append(bool(ok))
    print(f"{'PASS' if ok else 'FAIL'} {name}" + (f": {detail}" if detail and not ok else ""), flush=True)


def run(command, env=None, timeout=300):
    try:
        done = subprocess.run(command, cwd=ROOT, env=dict(os.environ, **(env or {})),
                              capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return 124, "time-out"
    return done.returncode, done.stdout + done.stderr


def lef_of(modules):
    """A block macro for each module, one M7 pin a port bit, enough for link_design."""
    lines = ['VERSION 5.8 ;', 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', '']
    for name, ports in modules.items():
        lines += [f"MACRO {name}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", "  SIZE 20 BY 20 ;"]
        place = 0
        for port, body in ports.items():
            width = len(body["bits"])
            for index in range(width):
                pin = port if width == 1 else f"{port}[{index}]"
                x = 0.016 + 0.128 * place
                place += 1
                lines += [f"  PIN {pin}", f"    DIRECTION {body['direction'].upper()} ;", "    USE SIGNAL ;",
                          "    PORT", "      LAYER M7 ;", f"        RECT {x:.3f} 0 {x + 0.032:.3f} 0.5 ;",
                          "    END", f"  END {pin}"]
        lines += [f"END {name}", ""]
    return "\n".join(lines + ["END LIBRARY", ""])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    args = parser.parse_args()
    build = Path(args.build)
    libs = os.environ.get("EQUIV_LIBS", "")
    tech_lef = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/asap7/lef/asap7_tech_1x_201209.lef"
    shutil.rmtree(build, ignore_errors=True)
    build.mkdir(parents=True)

    # The tools and inputs must be there, or every case fails.
    missing = [tool for tool in ("yosys", "openroad") if shutil.which(tool) is None]
    if missing or not libs.split() or not tech_lef.is_file():
        record("setup", False, f"missing tools {missing}, EQUIV_LIBS {libs!r} or {tech_lef}")
        print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
        return 1

    # Block macros from the hub's RTL ports and the wrapper's ports
    status, output = run(["yosys", "-q", "-p", f"read_liberty -lib -ignore_miss_dir {libs}",
                          "-p", f"read_slang --top hub {CASE}/rtl/hub.sv",
                          "-p", f"read_verilog {CASE}/run/plan/wrappers/tile_ft.v",
                          "-p", f"write_json {build}/ports.json"])
    if status:
        record("setup: ports of the test macros", False, output[-400:])
        print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
        return 1
    modules = json.loads((build / "ports.json").read_text())["modules"]
    (build / "masters.lef").write_text(lef_of({name: modules[name]["ports"] for name in ("hub", "tile_ft")}))
    good_netlist = (CASE / "run/plan/verilog/small_die.v").read_text()
    good_wrapper = (CASE / "run/plan/wrappers/tile_ft.v").read_text()

    def make_run(name, netlist=good_netlist, wrapper=good_wrapper, database=True):
        folder = build / name
        shutil.copytree(CASE / "run", folder)
        (folder / "plan/verilog/small_die.v").write_text(netlist)
        (folder / "plan/wrappers/tile_ft.v").write_text(wrapper)
        if database:
            (folder / "die/small").mkdir(parents=True)
            script = folder / "link.tcl"
            script.write_text(f"read_lef {tech_lef}\nread_lef {build}/masters.lef\nread_lef {BUMP_LEF}\n"
                              f"read_verilog {folder}/plan/verilog/small_die.v\nlink_design small_die\n"
                              f"write_db {folder}/die/small/2_route.odb\n")
            status, output = run(["openroad", "-no_init", "-no_splash", "-exit", str(script)])
            if status:
                raise RuntimeError(f"{name}: openroad could not link the netlist: {output[-400:]}")
        return folder

    def check(folder):
        return run([str(RUN_EQUIV)], env={
            "RUN": str(folder), "DIES": "small", "EQUIV_OUT": str(folder / "out"),
            "EQUIV_RTL": f"{CASE}/rtl/hub.sv {CASE}/rtl/tile.sv", "EQUIV_DIE_TOPS": str(CASE / "rtl"),
            "EQUIV_BUMPPLAN": str(BUMPPLAN), "EQUIV_LIBS": libs})

    def edited(text, old, new):
        if old not in text:
            raise RuntimeError(f"test input no longer holds {old!r}")
        return text.replace(old, new, 1)

    # Good netlist, with its own planted swap and drop refused
    try:
        status, output = check(make_run("good"))
        record("good netlist equals its RTL, planted swap and drop refused",
               status == 0 and "3 passed, 0 failed" in output, output[-600:])
        report = (build / "good/out/small.report.txt").read_text() if (build / "good/out/small.report.txt").exists() else ""
        record("wrapper channels read as wires and the tie as a constant",
               "10 pass-through nets taken as wires, 1 tied port bits" in report, report[-400:])
    except RuntimeError as error:
        record("good netlist", False, str(error))

    # Broken copies, each a difference (status 1)
    broken = {
        "swapped tile pins": edited(good_netlist, ".d(host_in), .q(d2d_tile0_q)",
                                    ".d({host_in[3:2], host_in[0], host_in[1]}), .q(d2d_tile0_q)"),
        "dropped hub input": edited(good_netlist, ".far_in(ret_hop0)", ".far_in({ret_hop0[3:1], 1'b0})"),
        "crossed channel bits": edited(good_netlist, ".ft0_w(far_hop0)", ".ft0_w({far_hop0[3:2], far_hop0[0], far_hop0[1]})"),
        "used channel tied low": edited(good_netlist, ".ft0_w(far_hop1)", ".ft0_w({far_hop1[3:1], spare_hop[0]})"),
        "port left out": edited(edited(edited(good_netlist, ", d2d_clk);", ");"), "  output d2d_clk;\n", ""),
                                "  assign d2d_clk = clk;\n", ""),
    }
    for name, netlist in broken.items():
        try:
            status, output = check(make_run(name.replace(" ", "_"), netlist=netlist))
            record(f"{name}: refused as a difference", status != 0 and "fail: small: status 1" in output, output[-600:])
        except RuntimeError as error:
            record(name, False, str(error))

    # Inputs that cannot be compared (status 2)
    inverter = edited(good_wrapper, "BUFx2_ASAP7_75t_R u_ft_3", "INVx1_ASAP7_75t_R u_ft_3")
    try:
        status, output = check(make_run("inverter_in_wrapper", wrapper=inverter))
        record("inverter in a wrapper: refused, not a wire", status != 0 and "fail: small: status 2" in output,
               output[-600:])
        status, output = check(make_run("no_database", database=False))
        record("missing routed database: fails", status != 0 and "no routed database" in output, output[-600:])
    except RuntimeError as error:
        record("refusals", False, str(error))

    # The planted swap must trade two nets that carry different values: with
    # the first two bits of the hub's first input bus on the two tiles' tie
    # outputs, it must pass those over and swap the bus's other two bits.
    tied = edited(edited(edited(good_netlist, "  wire tie_lo_0;\n", "  wire tie_lo_0;\n  wire tie_lo_1;\n"),
                         ".far_in(ret_hop0)", ".far_in({ret_hop0[3:2], tie_lo_1, tie_lo_0})"),
                  ".ft1_e(), .d2d_tie_lo());", ".ft1_e(), .d2d_tie_lo(tie_lo_1));")
    try:
        folder = make_run("tie_fed_bus", netlist=tied)
        status, output = run(["openroad", "-python", "-no_init", "-exit", str(ROOT / "flow/equiv/plant.py"),
                              str(folder / "die/small/2_route.odb"), "--fault", "swap", "--bump-cell", "d2d_bump",
                              "--out", str(folder / "swap.odb")])
        line = next((text for text in output.splitlines() if text.startswith("plant: swapped")), "")
        record("planted swap passes over tie-driven bits and swaps two live bits",
               status == 0 and "tie_lo" not in line and "far_in[2]" in line and "far_in[3]" in line,
               output[-400:])
    except RuntimeError as error:
        record("planted swap on a tie-fed bus", False, str(error))

    # A die-top RTL with logic of its own is outside the check.
    folder = build / "logic_in_top"
    folder.mkdir()
    top = edited((CASE / "rtl/small_die.sv").read_text(), "assign d2d_clk = clk;", "assign d2d_clk = ~clk;")
    (folder / "small_die.sv").write_text(top)
    status, output = run(["yosys", "-q", "-p", f"read_slang --keep-hierarchy --top small_die {CASE}/rtl/hub.sv "
                          f"{CASE}/rtl/tile.sv {folder}/small_die.sv", "-p", "hierarchy -top small_die",
                          "-p", "blackbox small_die %M", "-p", "hierarchy -top small_die", "-p", "proc; opt_clean",
                          "-p", f"write_json {folder}/rtl.json"])
    good_routed = build / "good/out/small.routed.json"
    if status == 0 and good_routed.exists():
        status, output = run([sys.executable, str(DIE_EQUIV), "--rtl", f"{folder}/rtl.json", "--top", "small_die",
                              "--netlist", str(good_routed)])
        record("logic in the RTL die top: refused", status == 2 and "compares wiring only" in output, output[-400:])
    else:
        record("logic in the RTL die top", False, output[-400:] or "no routed netlist from the good case")

    print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
