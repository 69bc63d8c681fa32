#!/usr/bin/env python3
"""decide_points.py on the overall parity bit of a SECDED word: equal, planted and refused inputs."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
CASE = ROOT / "tests/cases/equiv/points"
STACK_RTL = ROOT / "tests/cases/stack/rtl"
DECIDE = ROOT / "flow/equiv/decide_points.py"
POINT = "macros u_ram/wd_in[21]"

results = []


def record(name, ok, detail=""):
    results.append(bool(ok))
    print(f"{'PASS' if ok else 'FAIL'} {name}" + (f": {detail}" if detail and not ok else ""), flush=True)


def tally():
    print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


def run(command, timeout=300):
    try:
        done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return 124, "time-out"
    return done.returncode, done.stdout + done.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    args = parser.parse_args()
    build = Path(args.build).resolve()
    shutil.rmtree(build, ignore_errors=True)
    build.mkdir(parents=True)

    if missing := [tool for tool in ("yosys", "yosys-abc") if shutil.which(tool) is None]:
        record("setup", False, f"missing tools {missing}")
        return tally()

    # One question a miter, in the form signoff leaves in its check folder
    questions = {}
    for miter in ("miter_equal", "miter_planted"):
        questions[miter] = build / f"{miter}.aig"
        status, output = run(["yosys", "-q", "-l", str(build / f"{miter}.log"), "-p",
                              f"read_slang --top {miter} {STACK_RTL}/stack_pkg.sv {STACK_RTL}/secded.sv {CASE}/parity.sv; "
                              f"proc; flatten; techmap; aigmap; opt_clean; write_aiger {questions[miter]}"])
        if status or not questions[miter].is_file():
            record(f"setup: {miter}", False, output[-400:])
            return tally()

    def check_folder(name, question="miter_equal", points=(f"undecided {POINT}",), status="pass", rest=True):
        folder = build / name / "rtl"
        folder.mkdir(parents=True)
        if question in questions:
            shutil.copy(questions[question], folder / "abc.aig")
        elif question:
            (folder / "abc.aig").write_text(question)
        if rest:
            shutil.copy(folder / "abc.aig", folder / "abc.rest.aig")
        (folder / "points.txt").write_text("".join(f"{line}\n" for line in points))
        (folder.parent / "report.json").write_text(json.dumps({"checks": {"rtl": {"status": status}}}))
        return folder

    def case(name, expected, words, *options, **folder):
        words = [words] if isinstance(words, str) else words
        status, output = run([sys.executable, str(DECIDE), str(check_folder(name, **folder)),
                              "--work", str(build / name / "work"), *options])
        last = output.strip().splitlines()[-1] if output.strip() else ""
        record(f"{name}: exit {status}, {last}", status == expected and all(word in output for word in words), output[-600:])

    case("equal", 0, ["abc: output 0: proved", "together: proved", "1 of 1 undecided points proved"])
    case("equal at 3000 conflicts", 1, ["abc: output 0: undecided", "1 undecided"], "--conflicts", "3000")
    case("planted difference", 1, ["abc: output 0: differs", "together: differs", "1 differs"], question="miter_planted")
    case("points without outputs", 2, "cannot be tied", points=(f"undecided {POINT}", "undecided macros u_ram/wd_in[20]"))
    case("no question", 2, "no ", question=None, rest=False)
    case("unreadable question", 2, "no combinational binary AIGER", question="aag 1 1 0 1 0\n2\n2\n")
    case("difference found by signoff", 1, "not ours to prove", points=(f"differs {POINT}",))
    case("failed check", 1, "is fail", status="fail")
    return tally()


if __name__ == "__main__":
    sys.exit(main())
