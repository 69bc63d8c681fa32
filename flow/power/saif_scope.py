#!/usr/bin/env python3
"""Cut one SAIF per partition instance out of the stack's gate-level SAIF."""

import argparse
import gzip
import re
import sys

WINDOW_LINE = re.compile(r"^power window from (\d+) ps to (\d+) ps: (\d+) cycles, (\d+) commands, (\d+) responses$")
# Verilator counts T1 and TC from $dumpvars but writes the DURATION of the
# whole run, so every net is rewritten over the window alone.
NET_LINE = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)$")


class SaifError(Exception):
    pass


def read_window(log_path):
    windows = []
    with open(log_path) as handle:
        for line in handle:
            match = WINDOW_LINE.match(line.strip())
            if match:
                windows.append(tuple(int(value) for value in match.groups()))
    if len(windows) != 1:
        raise SaifError(f"{log_path}: {len(windows)} power window lines, expected one")
    start, end, cycles, commands, responses = windows[0]
    if end <= start:
        raise SaifError(f"{log_path}: window ends at {end} ps, before its start at {start} ps")
    return {"start_ps": start, "end_ps": end, "cycles": cycles, "commands": commands, "responses": responses}


def escape_instance(name):
    # OpenSTA keeps escaped Verilog names with their brackets escaped, and its
    # SAIF reader looks instances up by the raw token.
    return re.sub(r"([\[\]\\])", r"\\\1", name)


def open_text(path, mode):
    return gzip.open(path, mode + "t") if path.endswith(".gz") else open(path, mode)


def cut(saif_path, scopes, window, period_ps, clock_port):
    """Copy each scope's subtree. Returns {scope: {"lines": [...], "clock_toggles": n}}."""
    found = {scope: {"lines": [], "clock_toggles": None} for scope in scopes}
    length = window["end_ps"] - window["start_ps"]
    path = []
    duration = None
    inside = None
    depth_inside = 0
    in_net = False

    with open_text(saif_path, "r") as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            text = line.strip()
            if duration is None and text.startswith("(DURATION"):
                duration = int(text[len("(DURATION"):].strip(" )"))
                continue
            if text.startswith("(INSTANCE "):
                name = text[len("(INSTANCE "):].strip()
                path.append(name)
                joined = "/".join(path)
                if inside is None and joined in found:
                    inside = joined
                    depth_inside = len(path)
                    found[inside]["lines"].append(f"(INSTANCE {name}")
                elif inside is not None:
                    found[inside]["lines"].append(f"(INSTANCE {escape_instance(name)}")
                continue
            if text == "(NET":
                in_net = True
                if inside is not None:
                    found[inside]["lines"].append(text)
                continue
            if text == ")":
                if in_net:
                    in_net = False
                    if inside is not None:
                        found[inside]["lines"].append(text)
                    continue
                if path:
                    if inside is not None:
                        found[inside]["lines"].append(text)
                        if len(path) == depth_inside:
                            inside = None
                    path.pop()
                continue
            if in_net:
                match = NET_LINE.match(line)
                if not match:
                    raise SaifError(f"{saif_path}:{number}: net line not understood: {text}")
                if inside is not None:
                    name, high, toggles = match.group(1), int(match.group(3)), int(match.group(4))
                    if high > length:
                        raise SaifError(f"{saif_path}:{number}: {name} is high for {high} ps, longer than the window")
                    found[inside]["lines"].append(f"({name} (T0 {length - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))")
                    if len(path) == depth_inside and match.group(1) == clock_port:
                        found[inside]["clock_toggles"] = int(match.group(4))
                continue
            if path:
                raise SaifError(f"{saif_path}:{number}: line not understood: {text}")

    if duration is None:
        raise SaifError(f"{saif_path}: no DURATION")
    if duration != window["end_ps"]:
        raise SaifError(f"{saif_path}: DURATION {duration} ps is not the end of the window at {window['end_ps']} ps")
    expected = 2 * length // period_ps
    for scope, entry in found.items():
        if not entry["lines"]:
            raise SaifError(f"{saif_path}: no instance {scope}")
        toggles = entry["clock_toggles"]
        if toggles is None:
            raise SaifError(f"{saif_path}: {scope} has no port {clock_port}")
        # Toggles are counted from $dumpvars, so a clock that toggled over the
        # whole run would show the writer counting from time zero.
        if abs(toggles - expected) > 2:
            raise SaifError(f"{scope}: {clock_port} toggled {toggles} times, {expected} expected "
                            f"over the {length} ps window at {period_ps} ps")
    return found


def write(path, scope, lines, length):
    ancestors = scope.split("/")[:-1]
    with open(path, "w") as handle:
        handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n(TIMESCALE 1ps)\n')
        handle.write(f"(DURATION {length})\n")
        for name in ancestors:
            handle.write(f"(INSTANCE {name}\n")
        handle.write("\n".join(lines) + "\n")
        handle.write(")\n" * len(ancestors))
        handle.write(")\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--log", required=True, help="simulation log with the power window line")
    parser.add_argument("--period-ps", type=int, required=True)
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--scope", action="append", required=True, metavar="PATH=FILE")
    parser.add_argument("--window-out", help="window figures as key value lines")
    args = parser.parse_args()

    targets = {}
    for item in args.scope:
        scope, sep, out = item.partition("=")
        if not sep or not scope or not out:
            parser.error(f"--scope {item}: expected PATH=FILE")
        targets[scope] = out

    try:
        window = read_window(args.log)
        found = cut(args.saif, list(targets), window, args.period_ps, args.clock_port)
    except (SaifError, OSError, ValueError) as error:
        print(f"saif_scope: {error}", file=sys.stderr)
        return 1

    length = window["end_ps"] - window["start_ps"]
    for scope, out in targets.items():
        write(out, scope, found[scope]["lines"], length)
        print(f"{scope}: {len(found[scope]['lines'])} lines, clock toggles {found[scope]['clock_toggles']}")
    if args.window_out:
        with open(args.window_out, "w") as handle:
            for key, value in window.items():
                handle.write(f"{key} {value}\n")
    print(f"window {length} ps, {window['cycles']} cycles, {window['commands']} commands, "
          f"{window['responses']} responses")
    return 0


if __name__ == "__main__":
    sys.exit(main())
