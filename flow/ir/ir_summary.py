#!/usr/bin/env python3
"""Judge every drop figure of an IR run against its share and add the levels along each supply path."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

NETS = ("VDD", "VSS")
LOADINGS = ("sta", "design")
SUPPLY_V = 0.7
# PSM prints its total power with three digits.
POWER_TOLERANCE = 0.01


def read_result(path):
    """Worst drop and PSM power of each net from one run's result.tsv."""
    figures = {}
    try:
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                figures[row["net"]] = (float(row["worst_drop_mv"]), float(row["power_w"]))
    except (OSError, KeyError, ValueError) as error:
        return None, f"cannot read {path}: {error}"
    missing = [net for net in NETS if net not in figures]
    if missing:
        return None, f"{path} has no figure for {', '.join(missing)}"
    return figures, None


def read_json(path):
    try:
        return json.loads(Path(path).read_text()), None
    except (OSError, ValueError) as error:
        return None, f"cannot read {path}: {error}"


class Judge:
    def __init__(self):
        self.rows = []

    def add(self, check, item, value, limit, note=""):
        """A row passes when its value is known and within its limit."""
        passed = value is not None and (limit is None or value <= limit)
        self.rows.append({"check": check, "item": item, "value": value, "limit": limit,
                          "status": "pass" if passed else "FAIL", "note": note})

    def fail(self, check, item, note):
        self.rows.append({"check": check, "item": item, "value": None, "limit": None,
                          "status": "FAIL", "note": note})

    def failed(self):
        return sum(1 for row in self.rows if row["status"] != "pass")


def power_matches(psm, expected):
    return expected > 0 and abs(psm - expected) <= POWER_TOLERANCE * expected


def partition_drops_at_die(path, net, partitions):
    """Worst drop at the load points of each partition in a die-top run, from PSM's voltage file."""
    drops = {}
    try:
        with open(path) as handle:
            for row in csv.DictReader(handle):
                match = re.fullmatch(r"ir_load_(.+)_\d+", row["Instance"])
                if match and match.group(1) in partitions:
                    volts = float(row["Voltage"])
                    drop = (SUPPLY_V - volts if net == "VDD" else volts) * 1000
                    drops[match.group(1)] = max(drop, drops.get(match.group(1), drop))
    except (OSError, KeyError, ValueError):
        return {}
    return drops


def judge(out, limits, judge_rows):
    partition_drops = {}
    die_drops = {}
    bond_drops = {}
    roles = {}
    die_partitions = {}

    # Partition grids
    for folder in sorted((out / "partition").glob("*/")):
        master = folder.name
        for loading in LOADINGS:
            item = f"{master} {loading}"
            result, error = read_result(folder / loading / "result.tsv")
            power, power_error = read_json(folder / loading / "power.json")
            if result is None or power is None:
                judge_rows.fail("partition", item, error or power_error)
                continue
            if loading == "design":
                width, height = power["size_nm"]
                expected = width / 1000 * height / 1000 * limits["w_per_mm2"] / 1e6
                if abs(power["power_w"] - expected) > 1e-6 * expected:
                    judge_rows.fail("partition", item, f"design power {power['power_w']} W is not "
                                    f"{limits['w_per_mm2']:g} W/mm2 over {width} x {height} nm")
                    continue
            for net in NETS:
                drop, psm_power = result[net]
                if not power_matches(psm_power, power["power_w"]):
                    judge_rows.fail("partition", f"{item} {net}",
                                    f"PSM drew {psm_power} W, the partition {power['power_w']} W")
                    continue
                judge_rows.add("partition", f"{item} {net}", drop, limits["partition"],
                               f"{power['power_w'] * 1000:.2f} mW")
                partition_drops[(master, loading, net)] = drop
    if not partition_drops:
        judge_rows.fail("partition", "-", f"no partition result under {out / 'partition'}")

    # Die grids and supply reach
    for loading in LOADINGS:
        inputs, error = read_json(out / "die" / loading / "inputs" / "dies.json")
        if inputs is None:
            judge_rows.fail("die", loading, error)
            continue
        for die, entry in inputs["dies"].items():
            roles[die] = entry["role"]
            die_partitions[die] = entry["partitions"]
            limit = limits["bottom_die"] if entry["role"] == "bottom" else limits["top_die"]
            reach = out / "die" / loading / die / "reach.tsv"
            try:
                with open(reach) as handle:
                    reach_rows = list(csv.DictReader(handle, delimiter="\t"))
            except OSError as error:
                reach_rows = []
                judge_rows.fail("reach", f"{die} {loading}", f"cannot read {reach}: {error}")
            seen = set()
            for row in reach_rows:
                ok = row["pin_net"] == "connected" and row["grid"] == "connected"
                seen.add((row["instance"], row["net"]))
                if loading == "sta" or not ok:
                    judge_rows.add("reach", f"{die} {row['instance']} {row['net']}", 0.0 if ok else None, None,
                                   "" if ok else f"pin {row['pin_net']}, grid {row['grid']}")
            for instance in entry["partitions"]:
                for net in NETS:
                    if reach_rows and (instance, net) not in seen:
                        judge_rows.fail("reach", f"{die} {instance} {net}", "not in the reach report")
            result, error = read_result(out / "die" / loading / die / "result.tsv")
            if result is None:
                judge_rows.fail("die", f"{die} {loading}", error)
                continue
            for net in NETS:
                drop, psm_power = result[net]
                expected = entry["expected_power_w"][net]
                if not power_matches(psm_power, expected):
                    judge_rows.fail("die", f"{die} {loading} {net}", f"PSM drew {psm_power} W, the loads {expected} W")
                    continue
                at_partitions = partition_drops_at_die(out / "die" / loading / die / f"{net}.voltage.csv",
                                                       net, entry["partitions"])
                note = f"{expected * 1000:.2f} mW"
                if at_partitions:
                    note += ", partitions " + " ".join(f"{name} {value:.1f}"
                                                       for name, value in sorted(at_partitions.items()))
                judge_rows.add("die", f"{die} {loading} {net}", drop, limit, note)
                die_drops[(die, loading, net)] = drop

        # Bond, from the pad currents and the assumed pad resistance
        for partition, bond in inputs["bond"].items():
            for net in NETS:
                current = bond["power_w"] / SUPPLY_V / bond[f"{net}_pads"]
                drop = current * limits["bond_ohm"] * 1000
                bond_drops[(loading, net)] = max(drop, bond_drops.get((loading, net), 0.0))
        for net in NETS:
            if (loading, net) in bond_drops:
                judge_rows.add("bond", f"{loading} {net}", bond_drops[(loading, net)], limits["bond"],
                               f"estimate, {limits['bond_ohm']} ohm a pad")

    # Series sum along every supply path
    bottom = next((die for die, role in roles.items() if role == "bottom"), None)
    top = next((die for die, role in roles.items() if role == "top"), None)
    for loading in LOADINGS:
        for net in NETS:
            for die in (bottom, top):
                if die is None:
                    continue
                for master in sorted(set(die_partitions.get(die, {}).values())):
                    levels = [(bottom, die_drops.get((bottom, loading, net)))]
                    if die == top:
                        levels += [("bond", bond_drops.get((loading, net))),
                                   (top, die_drops.get((top, loading, net)))]
                    levels.append((master, partition_drops.get((master, loading, net))))
                    missing = [name for name, drop in levels if drop is None]
                    item = f"{die} {master} {loading} {net}"
                    if missing:
                        judge_rows.fail("path", item, f"no figure for {', '.join(missing)}")
                        continue
                    total = sum(drop for name, drop in levels)
                    judge_rows.add("path", item, total, limits["total"],
                                   " + ".join(f"{name} {drop:.2f}" for name, drop in levels))


def write(out, judge_rows, limits):
    with open(out / "summary.tsv", "w") as handle:
        handle.write("check\titem\tvalue_mv\tlimit_mv\tstatus\tnote\n")
        for row in judge_rows.rows:
            value = "" if row["value"] is None else f"{row['value']:.3f}"
            limit = "" if row["limit"] is None else f"{row['limit']:g}"
            handle.write(f"{row['check']}\t{row['item']}\t{value}\t{limit}\t{row['status']}\t{row['note']}\n")
    lines = [f"static IR drop of {out}, design figure {limits['w_per_mm2']:g} W/mm2",
             "limits (mV): " + ", ".join(f"{key} {value:g}" for key, value in limits.items()
                                         if key not in ("bond_ohm", "w_per_mm2"))]
    for row in judge_rows.rows:
        if row["check"] == "reach" and row["status"] == "pass":
            continue
        value = "-" if row["value"] is None else f"{row['value']:8.3f}"
        limit = "" if row["limit"] is None else f"/ {row['limit']:g}"
        lines.append(f"{row['status']:4}  {row['check']:9} {row['item']:36} {value} {limit:6} {row['note']}")
    reach = [row for row in judge_rows.rows if row["check"] == "reach"]
    lines.append(f"reach: {sum(1 for row in reach if row['status'] == 'pass')} partition pins reach a pad, "
                 f"{sum(1 for row in reach if row['status'] != 'pass')} do not")
    failed = judge_rows.failed()
    lines.append(f"{len(judge_rows.rows) - failed} passed, {failed} failed")
    text = "\n".join(lines) + "\n"
    (out / "summary.txt").write_text(text)
    return text


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="IR run folder")
    parser.add_argument("--total-mv", type=float, required=True)
    parser.add_argument("--partition-mv", type=float, required=True)
    parser.add_argument("--bottom-die-mv", type=float, required=True)
    parser.add_argument("--bond-mv", type=float, required=True)
    parser.add_argument("--top-die-mv", type=float, required=True)
    parser.add_argument("--bond-ohm", type=float, required=True)
    parser.add_argument("--design-w-per-mm2", type=float, required=True)
    args = parser.parse_args(argv)
    limits = {"total": args.total_mv, "partition": args.partition_mv, "bottom_die": args.bottom_die_mv,
              "bond": args.bond_mv, "top_die": args.top_die_mv, "bond_ohm": args.bond_ohm,
              "w_per_mm2": args.design_w_per_mm2}
    out = Path(args.out)
    if not out.is_dir():
        print(f"ir_summary: error: {out} is not a folder", file=sys.stderr)
        return 2
    judge_rows = Judge()
    judge(out, limits, judge_rows)
    print(write(out, judge_rows, limits), end="")
    return 1 if judge_rows.failed() else 0


if __name__ == "__main__":
    sys.exit(main())
