#!/usr/bin/env python3
"""Clock arrivals of the routed dies against the skew the budgets allowed."""
import argparse
import csv
import json
import math
import os
import sys


class CheckError(Exception):
    pass


def load(path, fmt=None):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"{path}: {error}")
    if fmt and data.get("format") != fmt:
        raise CheckError(f"{path}: format is {data.get('format')!r}, expected {fmt}")
    return data


def read_table(path, columns):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        raise CheckError(f"{path}: {error}")
    if not rows:
        raise CheckError(f"{path}: no rows")
    for row in rows:
        if set(columns) - set(row) or any(row[c] in (None, "") for c in columns):
            raise CheckError(f"{path}: row {row} lacks one of {columns}")
    return rows


def number(path, row, column):
    # float() takes "nan", which would pass every comparison below
    try:
        value = float(row[column])
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise CheckError(f"{path}: row {row}: {column} is not a finite number")
    return value


def measured_arrivals(sta, plan, corners):
    """d2d-clock-1 arrivals from flat STA's clock_arrival.tsv and feeds.tsv."""
    dies = {d["role"]: d["name"] for d in plan["dies"]}
    bond = plan["timing"]["bond_delay_ps"]
    result = {"format": "d2d-clock-1", "source": f"routed dies, flat STA in {sta}", "corners": corners, "dies": {}}
    for role in ("bottom", "top"):
        die = dies[role]
        instances = {}
        for corner in corners:
            table = os.path.join(sta, die, corner, "clock_arrival.tsv")
            for row in read_table(table, ("instance", "mean_ps")):
                instances.setdefault(row["instance"], {})[corner] = number(table, row, "mean_ps")
        result["dies"][die] = {"instances": instances, "entry": {}}
    top_clock = next(name for name, kind in plan.get("unregistered", {}).items() if kind == "clock")
    for corner in corners:
        table = os.path.join(sta, dies["bottom"], corner, "feeds.tsv")
        feeds = read_table(table, ("input", "output", "delay_ps"))
        feed = [number(table, r, "delay_ps") for r in feeds if r["output"] == top_clock]
        if len(feed) != 1:
            raise CheckError(f"{sta}/{dies['bottom']}/{corner}/feeds.tsv: no single feed of {top_clock}")
        result["dies"][dies["bottom"]]["entry"][corner] = 0.0
        result["dies"][dies["top"]]["entry"][corner] = feed[0] + bond
    return result


def skew(arrivals, bottom, launch, capture):
    corners = arrivals["corners"]
    owner = {inst: name for name, die in arrivals["dies"].items() for inst in die["instances"]}

    def at(inst, bottom_corner, top_corner):
        if inst not in owner:
            raise CheckError(f"no clock arrival for instance {inst}")
        die = arrivals["dies"][owner[inst]]
        return die["entry"][bottom_corner] + die["instances"][inst][bottom_corner if owner[inst] == bottom else top_corner]

    return max(abs(at(launch, a, b) - at(capture, a, b)) for a in corners for b in corners)


def transfers(run_plan, unregistered=()):
    """Launching and capturing instance and allowed skew of every budgeted signal."""
    decisions = os.path.join(run_plan, "decisions.json")
    if os.path.exists(decisions):
        data = load(decisions, "d2d-decisions-1")
        links = {link["name"]: link for link in data["links"]}
        signal_link = {s["name"]: s["link"] for s in data["signals"]}
        for budget in data["budgets"]:
            link = links[signal_link[budget["signal"]]]
            yield budget["signal"], link["source"]["instance"], link["sink"]["instance"], budget["skew_ps"]
        return
    data = load(os.path.join(run_plan, "baseline.json"), "d2d-baseline-1")
    allowed = data["budget"]["skew_ps"]
    sources = {tuple(link["chain"]): link["source"] for link in data["links"]}
    for signal in data["signals"]:
        if signal["bottom"] is None or signal["name"].split("[")[0] in unregistered:
            continue
        launch = sources.get(tuple(signal["chain"]), signal["bottom"]) if signal["chain"] else signal["bottom"]
        yield signal["name"], launch, signal["top"], allowed


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bumpplan", required=True)
    parser.add_argument("--plan", required=True, help="the run's plan folder (decisions.json or baseline.json)")
    parser.add_argument("--sta", required=True, help="the run's flat STA folder")
    parser.add_argument("--estimate", required=True, help="the clock arrivals the budgets were made with")
    parser.add_argument("--out", required=True, help="measured arrivals (d2d-clock-1)")
    args = parser.parse_args(argv)
    try:
        plan = load(args.bumpplan, "d2d-bumpplan-1")
        estimate = load(args.estimate, "d2d-clock-1")
        measured = measured_arrivals(args.sta, plan, estimate["corners"])
        bottom = next(d["name"] for d in plan["dies"] if d["role"] == "bottom")
        rows = list(transfers(args.plan, set(plan.get("unregistered", {}))))
        if not rows:
            raise CheckError(f"{args.plan}: no budgeted signal")
        over = []
        worst = None
        for name, launch, capture, allowed in rows:
            actual = skew(measured, bottom, launch, capture)
            margin = allowed - actual
            if worst is None or margin < worst[0]:
                worst = (margin, name, launch, capture, allowed, actual)
            if margin < 0:
                over.append(name)
        print("instance  " + "  ".join(f"{c}: estimate / routed" for c in estimate["corners"]))
        for die in measured["dies"].values():
            for inst, times in sorted(die["instances"].items()):
                guess = next((d["instances"].get(inst) for d in estimate["dies"].values() if inst in d["instances"]), None)
                if guess is None:
                    raise CheckError(f"{args.estimate}: no estimate for instance {inst}")
                print(f"{inst:9} " + "  ".join(f"{guess[c]:7.1f} / {times[c]:7.1f}" for c in estimate["corners"]))
        margin, name, launch, capture, allowed, actual = worst
        print(f"transfers {len(rows)}, worst skew margin {margin:.1f} ps at {name} ({launch} to {capture}: "
              f"allowed {allowed}, routed {actual:.1f})")
    except (CheckError, KeyError, StopIteration) as error:
        print(f"check_clock: error: {error}", file=sys.stderr)
        return 2
    with open(args.out + ".tmp", "w") as handle:
        json.dump(measured, handle, indent=2)
        handle.write("\n")
    os.replace(args.out + ".tmp", args.out)
    if over:
        print(f"check_clock: FAIL: {len(over)} transfers see more skew than their budget allowed, first {over[0]}")
        return 1
    print("check_clock: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
