#!/usr/bin/env python3
"""Compare the pins of two abstracts of one block.

A rebuilt block may stand in a routed die top only where every pin of its
abstract (name, direction, use, layer and shapes) equals the reference's.
The obstructions may differ. Exit 0 when equal, 1 with the first difference
otherwise, 2 when a file cannot be read or holds no pin.
"""

import argparse
import sys


def pins(path):
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except UnicodeDecodeError:
        raise ValueError(f"{path}: not a text file") from None
    blocks = {}
    macro = None
    name = None
    body = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if name is None:
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
            elif words[0] == "OBS" or words == ["END", macro]:
                break
            elif words[0] == "PIN":
                if len(words) != 2:
                    raise ValueError(f"{path}:{number}: unreadable PIN line")
                name = words[1]
                body = []
            continue
        if words == ["END", name]:
            if name in blocks:
                raise ValueError(f"{path}: pin {name} is given twice")
            blocks[name] = body
            name = None
            continue
        body.append(" ".join(words))
    if name is not None:
        raise ValueError(f"{path}: pin {name} has no END")
    if not blocks:
        raise ValueError(f"{path}: no pin")
    return blocks


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference")
    parser.add_argument("rebuilt")
    args = parser.parse_args(argv)
    try:
        reference = pins(args.reference)
        rebuilt = pins(args.rebuilt)
    except (OSError, ValueError) as error:
        print(f"same_pins: {error}", file=sys.stderr)
        return 2

    for name in sorted(set(reference) | set(rebuilt)):
        if name not in rebuilt:
            print(f"same_pins: pin {name} is missing from {args.rebuilt}", file=sys.stderr)
            return 1
        if name not in reference:
            print(f"same_pins: pin {name} of {args.rebuilt} is not in {args.reference}", file=sys.stderr)
            return 1
        if reference[name] != rebuilt[name]:
            for old, new in zip(reference[name] + [""] * len(rebuilt[name]), rebuilt[name] + [""] * len(reference[name])):
                if old != new:
                    print(f"same_pins: pin {name} differs: {old!r} in {args.reference}, {new!r} in {args.rebuilt}",
                          file=sys.stderr)
                    return 1
    print(f"same_pins: {len(reference)} pins equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
