#!/usr/bin/env python3
"""SAIF cutting and power arithmetic on the small committed case, good inputs and bad ones."""

import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
FLOW = ROOT / "flow/power"
CASE = ROOT / "tests/cases/power"
BUILD = Path(os.environ.get("POWER_TEST_BUILD", Path(os.environ.get("BUILD", ROOT / "build")) / "power/test"))
SCOPE = "tb_stack/u_stack/u_die/u_blk"
# Internal, switching and leakage power (W) of each OpenSTA group. The copy
# adds up to 9.261 mW and the vectorless run to 28.461 mW, over a 76.8 um tile.
COPY = {"Sequential": (1e-3, 2e-4, 1e-5), "Combinational": (2e-3, 1e-3, 5e-5), "Clock": (5e-4, 3e-4, 1e-6),
        "Macro": (4e-3, 0.0, 2e-4), "Pad": (0.0, 0.0, 0.0)}
VECTORLESS = {"Sequential": (2e-3, 4e-4, 1e-5), "Combinational": (9e-3, 1.2e-2, 5e-5), "Clock": (5e-4, 3e-4, 1e-6),
              "Macro": (4e-3, 0.0, 2e-4), "Pad": (0.0, 0.0, 0.0)}
MEASURED_W_PER_MM2 = 9.261e-3 / (76.8 * 76.8 * 1e-6)
VECTORLESS_W_PER_MM2 = 28.461e-3 / (76.8 * 76.8 * 1e-6)

VERBOSE = bool(os.environ.get("POWER_TEST_VERBOSE"))
results = []


def record(name, ok, detail=""):
    results.append(bool(ok))
    print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail and not ok else ''}", flush=True)
    # the reason a bad input was refused
    if VERBOSE and ok and detail.strip():
        print("    " + detail.strip().splitlines()[-1][:200])


def run(script, arguments):
    done = subprocess.run([sys.executable, str(script)] + [str(part) for part in arguments], cwd=ROOT,
                          capture_output=True, text=True, timeout=60)
    return done.returncode, done.stdout + done.stderr


def cut(saif, log, period="1250", scope=SCOPE):
    out = BUILD / "blk.saif"
    out.unlink(missing_ok=True)
    code, text = run(FLOW / "saif_scope.py", ["--saif", saif, "--log", log, "--period-ps", period,
                                              "--scope", f"{scope}={out}"])
    return code, text, out


def summary(run_folder, script=FLOW / "power_summary.py"):
    return run(script, ["--run", run_folder, "--copies", "blk=u_blk", "--tile", "blk=76.8x76.8", "--window", "mixed"])


def power_report(groups):
    report = {}
    for group, (internal, switching, leakage) in groups.items():
        report[group] = {"internal": internal, "switching": switching, "leakage": leakage,
                         "total": round(internal + switching + leakage, 9)}
    report["Total"] = {field: round(sum(report[group][field] for group in groups), 9)
                       for field in ("internal", "switching", "leakage", "total")}
    return json.dumps(report, indent=2)


def copy_run(name):
    folder = BUILD / name
    shutil.rmtree(folder, ignore_errors=True)
    corner = folder / "blk/typical"
    (corner / "mixed").mkdir(parents=True)
    (corner / "vectorless.json").write_text(power_report(VECTORLESS))
    (corner / "mixed/u_blk.json").write_text(power_report(COPY))
    shutil.copy(CASE / "u_blk.annotation.txt", corner / "mixed")
    return folder, corner / "mixed"


def edited(source, name, old, new):
    text = Path(source).read_text()
    if old not in text:
        raise SystemExit(f"{source}: '{old}' not found, the test case has changed")
    target = BUILD / name
    target.write_text(text.replace(old, new, 1))
    return target


def saif_tests():
    log = CASE / "run.log"
    code, text, out = cut(CASE / "stack.saif", log)
    record("saif cut of one copy", code == 0, text)
    written = out.read_text() if out.exists() else ""
    record("saif duration is the window", "(DURATION 20000)" in written, written[:200])
    record("saif T0 taken over the window", "(clk (T0 10000) (T1 10000)" in written and
           "(QN (T0 5000) (T1 15000)" in written, written)
    record("saif instance brackets escaped", "(INSTANCE u_core.state\\[0\\]$_DFF_P_" in written, written)
    record("saif sibling left out", "u_other" not in written, written)

    bad = [
        ("duration that is not the window end", edited(CASE / "stack.saif", "bad_duration.saif",
                                                        "(DURATION 30000)", "(DURATION 31250)"), log, "1250"),
        ("clock counted from time zero", edited(CASE / "stack.saif", "bad_clock.saif",
                                                "(TC 32))\n      (data[0]", "(TC 48))\n      (data[0]"),
         log, "1250"),
        ("wrong clock period", CASE / "stack.saif", log, "1000"),
        ("net line with a missing field", edited(CASE / "stack.saif", "bad_net.saif",
                                                 "(data[0] (T0 25000) (T1 5000) (TZ 0)", "(data[0] (T0 25000) (TZ 0)"),
         log, "1250"),
        ("log without a window line", CASE / "stack.saif", edited(log, "bad.log", "power window", "window"), "1250"),
    ]
    for name, saif, window_log, period in bad:
        code, text, _ = cut(saif, window_log, period)
        record(f"saif refused: {name}", code != 0, text)
    code, text, _ = cut(CASE / "stack.saif", log, scope="tb_stack/u_stack/u_die/u_missing")
    record("saif refused: scope not in the file", code != 0, text)


def figure(text, master="blk"):
    match = re.search(rf"^{master}: ([0-9.]+) W/mm2 measured at typical \(busiest copy \S+, mixed traffic\), "
                      rf"([0-9.]+) W/mm2 vectorless$",
                      text, re.M)
    return (float(match.group(1)), float(match.group(2))) if match else None


def summary_tests():
    folder, _ = copy_run("good")
    code, text = summary(folder)
    record("summary of the small run", code == 0, text)
    found = figure(text)
    record("summary W/mm2 measured and vectorless",
           found is not None and abs(found[0] - MEASURED_W_PER_MM2) < 0.006 and abs(found[1] - VECTORLESS_W_PER_MM2) < 0.006,
           f"{found} against {MEASURED_W_PER_MM2:.3f} and {VECTORLESS_W_PER_MM2:.3f}")
    table = (folder / "power.tsv").read_text() if (folder / "power.tsv").exists() else ""
    record("summary SRAM share", "\t0.4535\t" in table, table)

    # A summary whose area is off by a factor of 1000 must be caught above.
    mutant = edited(FLOW / "power_summary.py", "mutant_summary.py", "* 1e-6", "* 1e-3")
    folder, _ = copy_run("mutant")
    code, text = summary(folder, mutant)
    found = figure(text)
    record("area mutant caught", code != 0 or found is None or abs(found[0] - MEASURED_W_PER_MM2) >= 0.006, text)

    def damage(name, file, change):
        folder, corner = copy_run(name.replace(" ", "_"))
        change(corner / file)
        code, text = summary(folder)
        record(f"summary refused: {name}", code != 0, text)

    def drop_macro(path):
        report = json.loads(path.read_text())
        del report["Macro"]
        path.write_text(json.dumps(report))

    def bad_total(path):
        report = json.loads(path.read_text())
        report["Total"]["total"] *= 2
        path.write_text(json.dumps(report))

    def text_value(path):
        path.write_text(path.read_text().replace("0.0075", "\"7.5e-3\"", 1))

    def truncate(path):
        path.write_text(path.read_text()[:100])

    def mostly_unannotated(path):
        path.write_text(re.sub(r"unannotated\s+\d+", "unannotated 5000", path.read_text()))

    def no_saif(path):
        path.write_text(re.sub(r"saif\s+\d+", "saif 0", path.read_text()))

    def odd_line(path):
        path.write_text(path.read_text() + "3 pins from somewhere else\n")

    damage("missing Macro group", "u_blk.json", drop_macro)
    damage("groups that do not add up", "u_blk.json", bad_total)
    damage("figure given as text", "u_blk.json", text_value)
    damage("truncated report", "../vectorless.json", truncate)
    damage("missing report", "u_blk.json", lambda path: path.unlink())
    damage("pins left unannotated", "u_blk.annotation.txt", mostly_unannotated)
    damage("no pin from the SAIF", "u_blk.annotation.txt", no_saif)
    damage("annotation line not understood", "u_blk.annotation.txt", odd_line)


def main():
    shutil.rmtree(BUILD, ignore_errors=True)
    BUILD.mkdir(parents=True)
    saif_tests()
    summary_tests()
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
