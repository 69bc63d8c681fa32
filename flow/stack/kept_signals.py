#!/usr/bin/env python3
"""Bumps and pins of signals kept through a netlist drop must not move."""

import argparse
import decimal
import os
import re
import sys

SUPPLY_NETS = ("VDD", "VSS")
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)")
PLACE_PIN = re.compile(r"place_pin\s+-pin_name\s+(\{[^{}]*\}|[^\s{}]+)\s+-layer\s+(\S+)"
                       r"\s+-location\s+\{\s*(\S+)\s+(\S+)\s*\}\s+-pin_size\s+\{\s*(\S+)\s+(\S+)\s*\}")


class InputError(Exception):
    def __init__(self, path, line, why):
        super().__init__(f"{path}:{line}: {why}")


def nanometres(text, path, line):
    if not NUMBER.fullmatch(text):
        raise InputError(path, line, f"not a number: {text}")
    value = decimal.Decimal(text) * 1000
    return int(value.quantize(decimal.Decimal(1), rounding=decimal.ROUND_HALF_EVEN))


def microns(value):
    sign = "-" if value < 0 else ""
    return f"{sign}{abs(value) // 1000}.{abs(value) % 1000:03d}"


def data_lines(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(path, 0, f"cannot read: {error}")
    for number, line in enumerate(text.splitlines(), 1):
        if line.strip() and not line.lstrip().startswith("#"):
            yield number, line


# Input folders

def listed(folder, suffix, what):
    if not os.path.isdir(folder):
        raise InputError(folder, 0, "folder not found")
    files = {name[:-len(suffix)]: os.path.join(folder, name)
             for name in sorted(os.listdir(folder)) if name.endswith(suffix) and len(name) > len(suffix)}
    if not files:
        raise InputError(folder, 0, f"no {what} file")
    return files


def read_bump_map(path):
    signals = {}
    supplies = {}
    for number, line in data_lines(path):
        fields = line.split()
        if len(fields) != 6:
            raise InputError(path, number, f"expected 6 fields, found {len(fields)}")
        _, cell, x, y, _, net = fields
        site = (nanometres(x, path, number), nanometres(y, path, number), cell)
        if net in SUPPLY_NETS:
            key = (site[0], site[1], net)
            if key in supplies:
                raise InputError(path, number, f"supply site {net} at {microns(key[0])} {microns(key[1])}"
                                               f" already on line {supplies[key][1]}")
            supplies[key] = (cell, number)
        else:
            if net in signals:
                raise InputError(path, number, f"net {net} already on line {signals[net][1]}")
            signals[net] = (site, number)
    return ({net: site for net, (site, _) in signals.items()},
            {key: cell for key, (cell, _) in supplies.items()})


def read_pins(path):
    pins = {}
    for number, line in data_lines(path):
        match = PLACE_PIN.fullmatch(line.strip())
        if not match:
            raise InputError(path, number, "not a place_pin -pin_name -layer -location -pin_size line")
        name, layer, *numbers = match.groups()
        name = name[1:-1] if name.startswith("{") else name
        if name in pins:
            raise InputError(path, number, f"pin {name} already on line {pins[name][1]}")
        pins[name] = ((layer, *(nanometres(text, path, number) for text in numbers)), number)
    return {name: placement for name, (placement, _) in pins.items()}


def read_side(plan, pins):
    if not os.path.isdir(plan):
        raise InputError(plan, 0, "folder not found")
    bump_maps = {die: read_bump_map(path)
                 for die, path in listed(os.path.join(plan, "bumpmaps"), ".bmap", "bump map").items()}
    pin_files = {master: read_pins(path) for master, path in listed(pins, ".pins.tcl", "pins").items()}
    return bump_maps, pin_files


# Comparison

def bump_text(site):
    x, y, cell = site
    return f"{microns(x)} {microns(y)} {cell}"


def pin_text(placement):
    layer, *numbers = placement
    return " ".join([layer] + [microns(value) for value in numbers])


class Report:
    def __init__(self):
        self.lines = []
        self.counts = {"kept": 0, "moved": 0, "added": 0, "removed": 0}

    def add(self, kind, text):
        self.counts[kind] += 1
        self.lines.append(f"{kind} {text}")

    def compare(self, what, group, before, after, describe):
        for name in sorted(before.keys() | after.keys()):
            if name not in after:
                self.add("removed", f"{what} {group} {name}: {describe(before[name])}")
            elif name not in before:
                self.add("added", f"{what} {group} {name}: {describe(after[name])}")
            elif before[name] != after[name]:
                self.add("moved", f"{what} {group} {name}: {describe(before[name])} -> {describe(after[name])}")
            else:
                self.counts["kept"] += 1

    def missing(self, what, group, path, entries):
        self.lines.append(f"missing file {path}: every {what} of {group} counts as moved")
        for name, text in entries:
            self.add("moved", f"{what} {group} {name}: {text} -> missing file")

    def summary(self):
        counts = self.counts
        return (f"kept_signals: {counts['kept']} kept, {counts['moved']} moved, "
                f"{counts['added']} added, {counts['removed']} removed")


def supply_sites(supplies):
    return {(net, (x, y, cell)) for (x, y, net), cell in supplies.items()}


def compare(arguments):
    before_bumps, before_pins = read_side(arguments.before_plan, arguments.before_pins)
    after_bumps, after_pins = read_side(arguments.after_plan, arguments.after_pins)
    report = Report()

    # Bumps of each die
    for die in sorted(before_bumps.keys() | after_bumps.keys()):
        if die not in after_bumps:
            signals, supplies = before_bumps[die]
            entries = [(net, bump_text(site)) for net, site in sorted(signals.items())]
            entries += [(net, bump_text(site)) for net, site in sorted(supply_sites(supplies))]
            report.missing("bump", die, os.path.join(arguments.after_plan, "bumpmaps", die + ".bmap"), entries)
            continue
        if die not in before_bumps:
            signals, _ = after_bumps[die]
            report.compare("bump", die, {}, signals, bump_text)
            continue
        before_signals, before_supplies = before_bumps[die]
        after_signals, after_supplies = after_bumps[die]
        report.compare("bump", die, before_signals, after_signals, bump_text)

        # A supply site is compared by place and net only, and one that differs counts as moved.
        for x, y, net in sorted(before_supplies.keys() - after_supplies.keys()):
            site = (x, y, before_supplies[(x, y, net)])
            report.add("moved", f"bump {die} {net}: {bump_text(site)} -> missing")
        for x, y, net in sorted(after_supplies.keys() - before_supplies.keys()):
            site = (x, y, after_supplies[(x, y, net)])
            report.add("moved", f"bump {die} {net}: missing -> {bump_text(site)}")

    # Pins of each hardened master
    for master in sorted(before_pins.keys() | after_pins.keys()):
        if master not in after_pins:
            entries = [(name, pin_text(placement)) for name, placement in sorted(before_pins[master].items())]
            report.missing("pin", master, os.path.join(arguments.after_pins, master + ".pins.tcl"), entries)
            continue
        report.compare("pin", master, before_pins.get(master, {}), after_pins[master], pin_text)

    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before-plan", required=True, help="d2dplan output folder before the drop")
    parser.add_argument("--after-plan", required=True, help="d2dplan output folder after the drop")
    parser.add_argument("--before-pins", required=True, help="folder of MASTER.pins.tcl before the drop")
    parser.add_argument("--after-pins", required=True, help="folder of MASTER.pins.tcl after the drop")
    parser.add_argument("--out", help="also write the report to this file")
    arguments = parser.parse_args()

    try:
        report = compare(arguments)
        text = "\n".join(report.lines + [report.summary()]) + "\n"
        if arguments.out:
            try:
                with open(arguments.out, "w") as handle:
                    handle.write(text)
            except OSError as error:
                raise InputError(arguments.out, 0, f"cannot write: {error}")
    except InputError as error:
        print(f"kept_signals: error: {error}", file=sys.stderr)
        return 2

    sys.stdout.write(text)
    return 1 if report.counts["moved"] else 0


if __name__ == "__main__":
    sys.exit(main())
