#!/usr/bin/env python3
"""Plant each fault of the table in a copy of the repository and require its check to fail."""

import argparse
import os
import pathlib
import py_compile
import shutil
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import operators
import table

HERE = pathlib.Path(__file__).resolve().parent
REPO = HERE.parents[1]

# Checks whose JUnit results are compared test by test, so that a test
# already failing without the fault cannot count as a catch. Each entry is
# the make variable that takes the option and the option itself.
JUNIT_CHECKS = {
    "plan-test": [("PLAN_TEST_ARGS", "--junitxml={}")],
    "engine-test": [("D2DPLAN_TEST_ARGS", "--output-junit {}"), ("PLAN_TEST_ARGS", "--junitxml={}")],
}


class Copy:
    def __init__(self, repo, work, build_timeout, check_timeout, jobs):
        self.jobs = jobs
        self.src = work / "src"
        self.build = work / "build"
        self.logs = work / "logs"
        self.build_timeout = build_timeout
        self.check_timeout = check_timeout
        shutil.rmtree(self.src, ignore_errors=True)
        shutil.rmtree(self.logs, ignore_errors=True)
        self.src.mkdir(parents=True)
        self.logs.mkdir(parents=True)
        self.build.mkdir(parents=True, exist_ok=True)

        # committed files only, so that work in progress never leaks in
        archive = subprocess.run(["git", "-C", str(repo), "archive", "--format=tar", "HEAD"],
                                 capture_output=True, check=True).stdout
        subprocess.run(["tar", "-x", "-C", str(self.src)], input=archive, check=True)

    def make(self, target, label, extra=(), timeout=None):
        """Return the exit status, or None on a time-out."""
        log = self.logs / f"{label}.log"
        # each area reads its own core count, so all of them are set
        cores = [f"{name}={self.jobs}" for name in ("NUM_CORES", "D2DPLAN_JOBS", "FLOW_BLOCK_CORES", "DIE_CORES")]
        command = ["make", "--no-print-directory", "-C", str(self.src), f"BUILD={self.build}",
                   *cores, target, *extra]
        # The whole process group is killed on a time-out, because a hung
        # test binary under ctest or pytest outlives a killed make.
        with log.open("w") as handle:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
            try:
                return process.wait(timeout=timeout or self.check_timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                handle.write(f"\n*** time-out after {timeout or self.check_timeout} s\n")
                return None

    def check(self, check, label, timeout=None):
        """Run one check; return (exit status, passed test names or None)."""
        extra = []
        results = []
        for number, (variable, option) in enumerate(JUNIT_CHECKS.get(check, [])):
            path = self.logs / f"{label}_{number}.xml"
            path.unlink(missing_ok=True)
            results.append(path)
            extra.append(f"{variable}={option.format(path)}")
        status = self.make(check, label, extra, timeout)
        if not results:
            return status, None
        return status, passed_tests(results)


# A missing result file makes the whole set None, because the part of the
# check that writes it did not run.
def passed_tests(paths):
    if not all(path.exists() for path in paths):
        return None
    passed = set()
    for path in paths:
        for case in ElementTree.parse(path).getroot().iter("testcase"):
            # ctest writes status="fail" or "notrun" next to a failure element
            if case.get("status") in ("fail", "notrun", "disabled"):
                continue
            if not any(child.tag in ("failure", "error", "skipped") for child in case):
                passed.add(f"{case.get('classname')}::{case.get('name')}")
    return passed


def plant(copy, row):
    """Apply one row; return (path, original text) or raise with the reason."""
    path = copy.src / row["file"]
    if not path.is_file():
        raise LookupError(f"{row['file']} is gone; retire the row if its logic was deleted")
    original = path.read_text()
    lines = original.split("\n")
    matches = [i for i, line in enumerate(lines) if line.strip() == row["line"]]
    if len(matches) != 1:
        raise LookupError(f"line found {len(matches)} times in {row['file']}; "
                          "point the row at the line that now holds the fault, with a note")
    index = matches[0]
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + row["mutated"]
    path.write_text("\n".join(lines))
    return path, original


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--repo", type=pathlib.Path, default=REPO)
    parser.add_argument("--table", type=pathlib.Path, default=HERE / "table.tsv")
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--only", nargs="*", help="row ids to run")
    parser.add_argument("--build-timeout", type=int, default=1200)
    parser.add_argument("--check-timeout", type=int, default=1800)
    parser.add_argument("--check-floor", type=int, default=120)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    rows = table.read(args.table)
    if not rows:
        print(f"mutants: {args.table} has no rows")
        print("0 passed, 1 failed")
        return 1
    if args.only:
        rows = [row for row in rows if row["id"] in args.only]
    active = [row for row in rows if not table.is_equivalent(row)]
    for row in rows:
        if table.is_equivalent(row):
            print(f"mutant {row['id']}: listed as equivalent, not run ({row['note']})")

    copy = Copy(args.repo.resolve(), args.work.resolve(), args.build_timeout, args.check_timeout, args.jobs)

    # Builds of the unchanged copy
    for target in sorted({row["build"] for row in active} - {"-"}):
        if copy.make(target, f"baseline_build_{target}", timeout=args.build_timeout) != 0:
            print(f"baseline build {target}: FAILED, no row can be judged")
            print(f"0 passed, {len(active)} failed")
            return 1
        print(f"baseline build {target}: done")

    # Each check must run clean on the unchanged copy, or for JUnit checks
    # pass at least one test, before a failure can be read as a catch.
    baseline = {}
    limit = {}
    for check in sorted({row["check"] for row in active}):
        start = time.monotonic()
        status, passed = copy.check(check, f"baseline_{check}")
        # A fault that hangs the engine would otherwise hold CI for the whole
        # check time-out, so each check gets ten times its unchanged run.
        limit[check] = min(args.check_timeout, max(args.check_floor, int(10 * (time.monotonic() - start))))
        if check in JUNIT_CHECKS:
            baseline[check] = passed if passed else None
            detail = f"{len(passed)} tests pass" if passed else "no test passes"
        else:
            baseline[check] = set() if status == 0 else None
            detail = "passes" if status == 0 else f"fails (exit {status})"
        print(f"baseline {check}: {detail}, time limit of a fault {limit[check]} s")

    caught = 0
    missed = 0
    for row in active:
        name = f"mutant {row['id']} ({row['area']}, {row['file']}, {row['operator']}, check {row['check']})"
        if baseline[row["check"]] is None:
            print(f"{name}: NOT JUDGED, the check fails without the fault")
            missed += 1
            continue
        try:
            path, original = plant(copy, row)
        except LookupError as problem:
            print(f"{name}: NOT PLANTED, {problem}")
            missed += 1
            continue

        label = f"mutant_{row['id']}"
        try:
            built = True
            if path.suffix == ".py" or operators.language(str(path), original.split("\n", 1)[0]) == "python":
                try:
                    py_compile.compile(str(path), cfile=str(copy.logs / f"{label}.pyc"), doraise=True)
                except py_compile.PyCompileError:
                    built = False
            if built and row["build"] != "-":
                built = copy.make(row["build"], f"{label}_build", timeout=args.build_timeout) == 0
            if not built:
                print(f"{name}: DOES NOT BUILD, remove the row and draw another")
                missed += 1
                continue

            status, passed = copy.check(row["check"], label, limit[row["check"]])
            if status is None:
                print(f"{name}: caught, the check timed out")
                caught += 1
            elif row["check"] in JUNIT_CHECKS:
                newly_failing = sorted(baseline[row["check"]] - (passed or set()))
                if passed is None and status != 0:
                    print(f"{name}: caught, the check failed without a result file (exit {status})")
                    caught += 1
                elif newly_failing:
                    print(f"{name}: caught by {len(newly_failing)} tests, first {newly_failing[0]}")
                    caught += 1
                else:
                    print(f"{name}: SURVIVED, every test that passed before still passes")
                    missed += 1
            elif status != 0:
                print(f"{name}: caught (exit {status})")
                caught += 1
            else:
                print(f"{name}: SURVIVED, the check passes with the fault")
                missed += 1
        finally:
            path.write_text(original)

    print(f"logs in {copy.logs}")
    print(f"{caught} passed, {missed} failed")
    return 0 if missed == 0 and caught > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
