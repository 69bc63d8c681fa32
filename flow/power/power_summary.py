#!/usr/bin/env python3
"""Power density of each partition master from the OpenSTA reports of a power run."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
FIELDS = ("internal", "switching", "leakage", "total")
CORNERS = ("typical", "slow", "fast")
# Pins that the SAIF leaves to propagation, at most, before a copy is refused
UNANNOTATED_LIMIT = 0.01


class ReportError(Exception):
    pass


def read_power(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise ReportError(f"{path}: {error}")
    groups = {}
    for group in GROUPS:
        if group not in report:
            raise ReportError(f"{path}: no {group} group")
        values = {}
        for field in FIELDS:
            value = report[group].get(field)
            if not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
                raise ReportError(f"{path}: {group} {field} is {value!r}")
            values[field] = float(value)
        # Rounded figures must still add up.
        parts = values["internal"] + values["switching"] + values["leakage"]
        if abs(parts - values["total"]) > 1e-3 * max(values["total"], 1e-12) + 1e-12:
            raise ReportError(f"{path}: {group} parts add to {parts:.6e} W, total is {values['total']:.6e} W")
        groups[group] = values
    listed = sum(groups[group]["total"] for group in GROUPS if group != "Total")
    if abs(listed - groups["Total"]["total"]) > 1e-3 * groups["Total"]["total"] + 1e-12:
        raise ReportError(f"{path}: groups add to {listed:.6e} W, Total is {groups['Total']['total']:.6e} W")
    if groups["Total"]["total"] <= 0:
        raise ReportError(f"{path}: total power is zero")
    return groups


ANNOTATION_LINE = re.compile(r"^\s*(\w+)\s+(\d+)\s*$")


def read_annotation(path):
    """Pin counts by origin from report_activity_annotation."""
    counts = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error}")
    for line in lines:
        if not line.strip() or set(line.strip()) <= set("-"):
            continue
        match = ANNOTATION_LINE.match(line)
        if not match:
            raise ReportError(f"{path}: line not understood: {line.strip()}")
        counts[match.group(1)] = counts.get(match.group(1), 0) + int(match.group(2))
    saif = counts.get("saif", 0)
    total = sum(counts.values())
    if saif == 0:
        raise ReportError(f"{path}: no pin annotated from the SAIF")
    unannotated = counts.get("unannotated", 0)
    if unannotated > UNANNOTATED_LIMIT * total:
        raise ReportError(f"{path}: {unannotated} of {total} pins not annotated from the SAIF")
    return {"saif": saif, "total": total}


def parse_tile(text):
    master, sep, size = text.partition("=")
    width, sep2, height = size.partition("x")
    if not sep or not sep2:
        raise argparse.ArgumentTypeError(f"{text}: expected MASTER=WIDTHxHEIGHT in um")
    return master, float(width) * float(height) * 1e-6


def row(master, instance, corner, source, groups, area_mm2, annotation=None):
    total = groups["Total"]
    return {
        "master": master, "instance": instance, "corner": corner, "source": source,
        "internal_mw": total["internal"] * 1e3, "switching_mw": total["switching"] * 1e3,
        "leakage_mw": total["leakage"] * 1e3, "total_mw": total["total"] * 1e3,
        "sram_mw": groups["Macro"]["total"] * 1e3,
        "sram_share": groups["Macro"]["total"] / total["total"],
        "w_per_mm2": total["total"] / area_mm2,
        "saif_pins": annotation["saif"] if annotation else "",
    }


def collect(run, instances, areas, corners, windows):
    rows = []
    for master, names in instances.items():
        if master not in areas:
            raise ReportError(f"no tile size for {master}")
        for corner in corners:
            folder = Path(run) / master / corner
            rows.append(row(master, "-", corner, "vectorless", read_power(folder / "vectorless.json"), areas[master]))
            for window in windows:
                for name in names:
                    annotation = read_annotation(folder / window / f"{name}.annotation.txt")
                    rows.append(row(master, name, corner, window, read_power(folder / window / f"{name}.json"),
                                    areas[master], annotation))
    return rows


def write(rows, out, corner):
    columns = list(rows[0])
    with open(Path(out) / "power.tsv", "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for entry in rows:
            handle.write("\t".join(f"{entry[c]:.4f}" if isinstance(entry[c], float) else str(entry[c])
                                   for c in columns) + "\n")

    lines = [f"{'master':8} {'copy':8} {'corner':8} {'activity':10} {'internal':>9} {'switching':>9} "
             f"{'leakage':>9} {'total':>9} {'SRAM':>7} {'W/mm2':>6}",
             f"{'':8} {'':8} {'':8} {'':10} {'(mW)':>9} {'(mW)':>9} {'(mW)':>9} {'(mW)':>9} {'share':>7} {'':>6}"]
    for entry in rows:
        lines.append(f"{entry['master']:8} {entry['instance']:8} {entry['corner']:8} {entry['source']:10} "
                     f"{entry['internal_mw']:9.3f} {entry['switching_mw']:9.3f} {entry['leakage_mw']:9.3f} "
                     f"{entry['total_mw']:9.3f} {entry['sram_share']:7.1%} {entry['w_per_mm2']:6.2f}")
    lines.append("")
    for master in dict.fromkeys(entry["master"] for entry in rows):
        copies = [e for e in rows if e["master"] == master and e["corner"] == corner and e["source"] != "vectorless"]
        vectorless = [e for e in rows if e["master"] == master and e["corner"] == corner and e["source"] == "vectorless"]
        if not copies or not vectorless:
            continue
        busiest = max(copies, key=lambda e: e["w_per_mm2"])
        lines.append(f"{master}: {busiest['w_per_mm2']:.2f} W/mm2 measured at {corner} (busiest copy "
                     f"{busiest['instance']}, {busiest['source']} traffic), "
                     f"{vectorless[0]['w_per_mm2']:.2f} W/mm2 vectorless")
    text = "\n".join(lines) + "\n"
    (Path(out) / "summary.txt").write_text(text)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="folder with MASTER/CORNER/*.json")
    parser.add_argument("--copies", action="append", required=True, metavar="MASTER=INST,INST")
    parser.add_argument("--tile", action="append", required=True, type=parse_tile, metavar="MASTER=WxH")
    parser.add_argument("--corner", action="append", choices=CORNERS)
    parser.add_argument("--headline", default="typical", choices=CORNERS)
    parser.add_argument("--window", action="append", required=True, help="traffic window, a folder under each corner")
    args = parser.parse_args()

    instances = {}
    for item in args.copies:
        master, sep, names = item.partition("=")
        if not sep or not names:
            parser.error(f"--copies {item}: expected MASTER=INST,INST")
        instances[master] = names.split(",")
    corners = args.corner or [args.headline]
    if args.headline not in corners:
        parser.error(f"--headline {args.headline} is not among the corners")

    try:
        rows = collect(args.run, instances, dict(args.tile), corners, args.window)
    except ReportError as error:
        print(f"power_summary: {error}", file=sys.stderr)
        return 1
    print(write(rows, args.run, args.headline), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
