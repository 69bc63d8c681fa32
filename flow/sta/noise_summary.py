#!/usr/bin/env python3
"""Internal timing of a baseline run and its rerun-noise rebuilds, side by side.

Each --run LABEL=DIR names a run folder whose flat STA (make sta) left
DIR/sta/DIE/CORNER/summary.txt for both dies at both corners. For each die
the table gives internal setup WNS and TNS at the slow corner and internal
hold WNS and TNS at the fast corner, and the spread (largest less smallest)
of each figure over all the runs. A missing summary or figure stops it.
"""

import argparse
import math
import os
import sys

DIES = ("compute", "memory")
FIGURES = (
    ("slow", "internal_setup_wns_ps"),
    ("slow", "internal_setup_tns_ps"),
    ("fast", "internal_hold_wns_ps"),
    ("fast", "internal_hold_tns_ps"),
)


class SummaryError(Exception):
    pass


def read_summary(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise SummaryError(f"{path}: {error.strerror}") from None
    figures = {}
    for line in lines:
        words = line.split()
        if len(words) >= 2:
            if words[0] in figures:
                raise SummaryError(f"{path}: {words[0]} is given twice")
            figures[words[0]] = " ".join(words[1:])
    return figures


def figure(path, figures, name):
    if name not in figures:
        raise SummaryError(f"{path}: no {name}")
    try:
        value = float(figures[name])
    except ValueError:
        raise SummaryError(f"{path}: {name} is not a number: {figures[name]!r}") from None
    if not math.isfinite(value):
        raise SummaryError(f"{path}: {name} is not a finite number")
    return value


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", action="append", required=True, metavar="LABEL=DIR")
    parser.add_argument("--die", action="append", choices=DIES,
                        help="a die to tabulate (default: both)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    runs = []
    for entry in args.run:
        label, sep, folder = entry.partition("=")
        if not sep or not label or not folder:
            parser.error(f"--run {entry!r}: give LABEL=DIR")
        if label in (name for name, _ in runs):
            parser.error(f"--run {entry!r}: label {label} given twice")
        runs.append((label, folder))
    if len(runs) < 2:
        parser.error("give the reference run and at least one rebuild")

    dies = [die for die in DIES if not args.die or die in args.die]

    # a failed run must not leave an earlier table behind
    try:
        os.remove(args.out)
    except FileNotFoundError:
        pass
    except OSError as error:
        print(f"noise_summary: {args.out}: {error.strerror}", file=sys.stderr)
        return 1

    try:
        table = {}
        for label, folder in runs:
            for die in dies:
                for corner, name in FIGURES:
                    path = f"{folder}/sta/{die}/{corner}/summary.txt"
                    figures = read_summary(path)
                    if figures.get("corner") != corner:
                        raise SummaryError(f"{path}: corner is {figures.get('corner')!r}, not {corner}")
                    table[label, die, name] = figure(path, figures, name)
    except SummaryError as error:
        print(f"noise_summary: {error}", file=sys.stderr)
        return 1

    lines = ["# die figure (ps) " + " ".join(label for label, _ in runs) + " spread"]
    for die in dies:
        for corner, name in FIGURES:
            values = [table[label, die, name] for label, _ in runs]
            lines.append(f"{die} {name} " + " ".join(f"{v:.1f}" for v in values)
                         + f" {max(values) - min(values):.1f}")
    text = "\n".join(lines) + "\n"
    try:
        with open(args.out, "w") as handle:
            handle.write(text)
    except OSError as error:
        print(f"noise_summary: {args.out}: {error.strerror}", file=sys.stderr)
        return 1
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
