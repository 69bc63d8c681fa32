#!/usr/bin/env python3
"""Decides the compare points that signoff's rtl check left undecided, by SAT without its conflict limit."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path


class CannotDecide(Exception):
    pass


def read_points(folder):
    path = folder / "points.txt"
    if not path.is_file():
        raise CannotDecide(f"no {path}")
    undecided, other = [], []
    for line in path.read_text().splitlines():
        fields = line.split(maxsplit=2)
        if len(fields) == 3 and fields[0] == "undecided":
            undecided.append(f"{fields[1]} {fields[2]}")
        elif line.strip():
            other.append(line.strip())
    return undecided, other


def check_status(folder):
    path = folder.parent / "report.json"
    if not path.is_file():
        raise CannotDecide(f"no {path}")
    try:
        check = json.loads(path.read_text())["checks"][folder.name]
    except (ValueError, KeyError, TypeError):
        raise CannotDecide(f"{path} has no check {folder.name}") from None
    return check.get("status")


def read_aiger(path):
    """(inputs, outputs, the file cut after its AND gates). ABC's trailer after them is left out, because Yosys cannot read it."""
    if not path.is_file():
        raise CannotDecide(f"no {path}")
    data = path.read_bytes()
    try:
        end = data.index(b"\n")
        kind, *numbers = data[:end].split()
        _, inputs, latches, count, ands = map(int, numbers[:5])
        if kind != b"aig" or latches or len(numbers) != 5:
            raise ValueError
        at, outputs = end + 1, []
        for _ in range(count):
            end = data.index(b"\n", at)
            outputs.append(int(data[at:end]))
            at = end + 1
        for _ in range(2 * ands):
            while data[at] & 0x80:
                at += 1
            at += 1
    except (ValueError, IndexError):
        raise CannotDecide(f"{path} is no combinational binary AIGER file") from None
    return inputs, outputs, data[:at]


def run(command, log, seconds):
    try:
        done = subprocess.run(command, cwd=log.parent, capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        log.write_text(f"{' '.join(command)}\ntime-out after {seconds} s\n")
        return None
    log.write_text(f"{' '.join(command)}\n{done.stdout}{done.stderr}")
    return done.stdout + done.stderr


def abc_verdict(question, output, work, conflicts, seconds):
    """(verdict, conflicts, AND gates in the cone) for one output of the question."""
    script = f"&r {question.name}; &st; &cone -O {output}; &ps; &sat -v -C {conflicts}"
    text = run(["yosys-abc", "-c", script], work / f"abc.{output}.log", seconds)
    if text is None:
        return "undecided", None, None
    size = re.search(r"and\s*=\s*(?:\x1b\[[0-9;]*m)?\s*(\d+)", text)
    calls = {kind: re.search(rf"\b{kind}\s+calls\s+(\d+).*?Ave conf\s*=\s*([\d.]+)", text) for kind in ("Unsat", "Sat", "Undef")}
    if not size or not all(calls.values()):
        raise CannotDecide(f"ABC's answer for output {output} could not be read; see {work / f'abc.{output}.log'}")
    answered = [kind for kind, found in calls.items() if int(found.group(1)) == 1]
    if len(answered) != 1 or sum(int(found.group(1)) for found in calls.values()) != 1:
        raise CannotDecide(f"ABC gave no single answer for output {output}; see {work / f'abc.{output}.log'}")
    kind = answered[0]
    verdict = {"Unsat": "proved", "Sat": "differs", "Undef": "undecided"}[kind]
    return verdict, int(float(calls[kind].group(2))), int(size.group(1))


def yosys_verdict(question, outputs, work, seconds):
    """Yosys's own SAT solver on these outputs together: proved if every one is constant 0."""
    proves = " ".join(f"-prove $aiger$o{output} 0" for output in outputs)
    script = f"read_aiger -module_name question {question.name}; hierarchy -top question; sat -timeout {seconds} {proves}"
    text = run(["yosys", "-p", script], work / "yosys.log", seconds + 60) or ""
    if "SAT proof finished - no model found: SUCCESS!" in text:
        return "proved"
    return "differs" if "SAT proof finished - model found: FAIL!" in text else "undecided"


def decide(folder, work, conflicts, seconds):
    if (status := check_status(folder)) != "pass":
        print(f"decide_points: signoff's check {folder.name} is {status}, so there is nothing to complete")
        return 1
    undecided, other = read_points(folder)
    if other:
        print(f"decide_points: signoff did not leave these undecided, and they are not ours to prove: {'; '.join(other)}")
        return 1
    if not undecided:
        print(f"decide_points: signoff's check {folder.name} left no point undecided")
        return 0
    print(f"signoff left {len(undecided)} points undecided: {', '.join(undecided)}")

    # The question is the last one signoff put to ABC, and its rest is what ABC left open.
    inputs, outputs, body = read_aiger(folder / "abc.aig")
    rest_inputs, rest_outputs, _ = read_aiger(folder / "abc.rest.aig")
    if (rest_inputs, len(rest_outputs)) != (inputs, len(outputs)):
        raise CannotDecide("abc.rest.aig does not answer abc.aig")
    still_open = [index for index, literal in enumerate(rest_outputs) if literal > 1]
    print(f"question abc.aig: {inputs} inputs, {len(outputs)} outputs, {len(still_open)} still open in abc.rest.aig "
          f"(outputs {', '.join(map(str, still_open))})")
    if len(still_open) != len(undecided):
        raise CannotDecide(f"{len(still_open)} open outputs for {len(undecided)} undecided points, so they cannot be tied together")

    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    question = work / "question.aig"
    question.write_bytes(body)

    # ABC on each open cone
    verdicts = {}
    limit = "no conflict limit" if conflicts == 0 else f"at most {conflicts} conflicts"
    for output in still_open:
        verdict, spent, size = abc_verdict(question, output, work, conflicts, seconds)
        verdicts[output] = verdict
        figures = f", {spent} conflicts, cone of {size} AND gates" if spent is not None else f", time-out after {seconds} s"
        print(f"abc: output {output}: {verdict} ({limit}{figures})")

    # Yosys's own solver on the same outputs
    second = yosys_verdict(question, still_open, work, seconds)
    print(f"yosys sat: outputs {', '.join(map(str, still_open))} together: {second}")
    if second != "proved":
        verdicts = {output: "differs" if verdict == "differs" else "undecided" for output, verdict in verdicts.items()}

    done = sum(verdict == "proved" for verdict in verdicts.values())
    print(f"decide_points: {done} of {len(undecided)} undecided points proved"
          + "".join(f", {count} {verdict}" for verdict in ("differs", "undecided")
                    if (count := list(verdicts.values()).count(verdict))))
    return 0 if done == len(undecided) else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="signoff's rtl check folder (OUT/rtl)")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--conflicts", type=int, default=0, help="ABC's conflict limit a point, 0 for none")
    parser.add_argument("--seconds", type=int, default=600, help="time limit a point and engine")
    args = parser.parse_args()
    try:
        return decide(args.folder.resolve(), args.work.resolve(), args.conflicts, args.seconds)
    except CannotDecide as error:
        print(f"decide_points: cannot decide: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
