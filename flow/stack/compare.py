#!/usr/bin/env python3
"""Planner run against the baseline run of the same stack: timing, DRC, length."""

import argparse
import os
import sys

DIES = ("compute", "memory")
CORNERS = ("slow", "fast")
TIMING = ("bond_ports_failing", "interface_setup_wns_ps", "interface_hold_wns_ps", "internal_setup_wns_ps",
          "internal_setup_tns_ps", "internal_hold_wns_ps", "internal_hold_tns_ps")


class Missing(Exception):
    pass


def read_pairs(path):
    if not os.path.isfile(path):
        raise Missing(path)
    values = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                values[words[0]] = words[1]
    return values


def figures(run):
    result = {}
    for die in DIES:
        for corner in CORNERS:
            summary = read_pairs(os.path.join(run, "sta", die, corner, "summary.txt"))
            for key in TIMING:
                if key not in summary:
                    raise Missing(f"{key} in {run}/sta/{die}/{corner}/summary.txt")
                result[(die, corner, key)] = float(summary[key])
        route = read_pairs(os.path.join(run, "die", die, "route.summary"))
        length = read_pairs(os.path.join(run, "length", die, "length.txt"))
        for key, source in (("drc_violations", route), ("unrouted_nets", route),
                            ("interface_length_um", length)):
            if key not in source:
                raise Missing(f"{key} of die {die} in {run}")
            result[(die, "", key)] = float(source[key])
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--planner", required=True)
    parser.add_argument("--baseline", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        planner = figures(args.planner)
        baseline = figures(args.baseline)
    except Missing as missing:
        print(f"compare: error: figures missing: {missing}", file=sys.stderr)
        return 2

    rows = ["| die | corner | figure | baseline | planner |", "|---|---|---|---|---|"]
    for key in planner:
        die, corner, name = key
        rows.append(f"| {die} | {corner or '-'} | {name} | {baseline[key]:g} | {planner[key]:g} |")

    # Bars that a single run can judge; rerun noise is judged in the run record.
    misses = []
    total_base = sum(baseline[(d, "", "interface_length_um")] for d in DIES)
    total_plan = sum(planner[(d, "", "interface_length_um")] for d in DIES)
    reduction = 1 - total_plan / total_base if total_base else 0.0
    rows.append(f"| both | - | interface_length_um | {total_base:g} | {total_plan:g} ({reduction:.1%} less) |")
    if reduction < 0.15:
        misses.append(f"interface length {reduction:.1%} below the baseline, 15% needed")
    for die in DIES:
        for corner in CORNERS:
            if planner[(die, corner, "bond_ports_failing")] > 0:
                misses.append(f"{die} {corner}: {planner[(die, corner, 'bond_ports_failing')]:g} bond ports fail")
        if planner[(die, "", "drc_violations")] > baseline[(die, "", "drc_violations")]:
            misses.append(f"{die}: die-top DRC count rose above the baseline")
        if planner[(die, "", "unrouted_nets")] > 0:
            misses.append(f"{die}: unrouted nets at the die top")

    text = "\n".join(rows) + "\n\n" + ("\n".join(f"* missed: {m}" for m in misses) or "* every bar that one run can judge met") + "\n"
    text += ("* not judged here: internal WNS and TNS against the baseline's rerun noise "
             "(run record of the noise runs)\n")
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
