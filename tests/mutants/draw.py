#!/usr/bin/env python3
"""Draw planted-bug rows from the project's sources and add them to the table."""

import argparse
import fnmatch
import pathlib
import random
import subprocess
import sys

import operators
import table

HERE = pathlib.Path(__file__).resolve().parent
REPO = HERE.parents[1]
SEED = 1729

# Sources of each area, the make target that must still build after the
# fault, and the check that must catch it
AREAS = {
    "engine": {"globs": ["src/d2dplan/src/*.cpp"], "build": "d2dplan", "check": "plan-test"},
    "checker": {"globs": ["src/d2dcheck/d2dcheck"], "build": "-", "check": "d2dcheck-test"},
    "tcl": {"globs": ["src/tcl/*.tcl"], "build": "-", "check": "tcl-test"},
    "rtl": {"globs": ["tests/cases/stack/rtl/*.sv"], "build": "-", "check": "rtl-test"},
    "flow": {"globs": ["flow/*.sdc", "flow/*/config.mk"], "build": "-", "check": "flow-block-test"},
    "core": {"globs": [f"src/d2dplan/src/{name}.cpp"
                       for name in ("frames", "geometry", "matching", "assign", "pins", "writers", "budget")],
             "build": "d2dplan", "check": "engine-test"},
    "sdc": {"globs": ["src/d2dplan/src/writers.cpp"], "span": ("// Interface budgets", "// Change list"),
            "build": "d2dplan", "check": "engine-test"},
}


# Lines come from the committed tree, which is what the runner copies.
def source_files(repo, area):
    listing = subprocess.run(["git", "-C", str(repo), "ls-tree", "-r", "--name-only", "HEAD"],
                             capture_output=True, text=True, check=True).stdout.split()
    return sorted(name for name in listing
                  if any(fnmatch.fnmatch(name, pattern) for pattern in AREAS[area]["globs"]))


def committed_text(repo, name):
    return subprocess.run(["git", "-C", str(repo), "show", f"HEAD:{name}"],
                          capture_output=True, text=True, check=True).stdout


# An area with a span draws only from the lines after its first marker and
# before its second, but a drawn line must still occur once in the whole file.
def within(stripped, span):
    if span is None:
        return stripped
    first, last = span
    if first not in stripped or last not in stripped[stripped.index(first):]:
        raise SystemExit(f"draw: markers {first!r} and {last!r} not found in order")
    start = stripped.index(first) + 1
    return stripped[start:stripped.index(last, start)]


def candidates(repo, name, span=None):
    """Every (line, operator, mutated) of one file, on lines that occur once in it."""
    lines = committed_text(repo, name).splitlines()
    lang = operators.language(name, lines[0] if lines else "")
    if lang is None:
        return []
    stripped = [line.strip() for line in lines]
    found = []
    for text in within(stripped, span):
        if stripped.count(text) != 1 or not operators.is_code(text, lang):
            continue
        for name, operator in operators.operators_for(lang).items():
            mutated = operator(text, lang)
            if mutated is not None and mutated != text:
                found.append((text, name, mutated))
    return found


# Retired rows count as drawn, so that their ids stay unused and a later
# draw neither repeats their seed nor picks their fault again.
def draw(repo, rows, area, seed):
    rng = random.Random(f"{seed}:{len(rows)}:{area}")
    taken = {(row["file"], row["line"], row["operator"]) for row in rows}
    files = []
    for relative in source_files(repo, area):
        options = [c for c in candidates(repo, relative, AREAS[area].get("span"))
                   if (relative, c[0], c[1]) not in taken]
        if options:
            files.append((relative, options))
    if not files:
        raise SystemExit(f"draw: area {area} has no file with a line to mutate")
    relative, options = rng.choice(files)
    line, operator, mutated = rng.choice(options)
    number = max([int(row["id"]) for row in rows] + [0]) + 1
    return {"id": number, "area": area, "file": relative, "line": line, "operator": operator,
            "mutated": mutated, "build": AREAS[area]["build"], "check": AREAS[area]["check"], "note": ""}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("areas", nargs="+", choices=sorted(AREAS))
    parser.add_argument("--repo", type=pathlib.Path, default=REPO)
    parser.add_argument("--table", type=pathlib.Path, default=HERE / "table.tsv")
    parser.add_argument("--retired", type=pathlib.Path, default=HERE / "retired.tsv")
    parser.add_argument("--seed", type=int, default=SEED)
    args = parser.parse_args()

    rows = table.read(args.table) + table.read(args.retired)
    added = []
    for area in args.areas:
        row = draw(args.repo.resolve(), rows + added, area, args.seed)
        added.append(row)
        print("\t".join(str(row[key]) for key in table.COLUMNS))
    table.append(args.table, added)
    return 0


if __name__ == "__main__":
    sys.exit(main())
