#!/usr/bin/env python3
"""Cells outside a lane's core logic, counted and drawn.

Reads the cell lists that flow/sta/dump_cells.tcl writes for one or two
routed lane_ft blocks. For each it prints the cells outside u_core (tie and
clock tree cells left out) by name prefix, and how many of them lie within
EDGE um of the west or east side. With --png it draws the lanes side by
side: SRAMs dark grey, core cells light grey, product registers blue, the
cells outside the core red. The picture in runs/img/stack_a_lane_outside_core.png
was written by this script.
"""
import argparse
import re
import struct
import sys
import zlib

EDGE = 10.5


def read_cells(path):
    cells = []
    with open(path) as f:
        for number, line in enumerate(f, 1):
            parts = line.split()
            if len(parts) != 4:
                sys.exit(f"lane_cells: {path}:{number}: not 'name master x y': {line.rstrip()}")
            cells.append((parts[0], parts[1], float(parts[2]), float(parts[3])))
    if not cells:
        sys.exit(f"lane_cells: {path} lists no cell")
    return cells


def outside(name, master):
    return (not name.startswith("u_core") and not master.startswith("TIE")
            and not re.match(r"(clk|delaybuf)", name) and not re.search(r"_(A|Y)$", name)
            and "fakeram" not in master)


def count(path, cells, width):
    groups = {}
    edge = 0
    core = 0
    for name, master, x, y in cells:
        if name.startswith("u_core") and "fakeram" not in master and not master.startswith("TIE"):
            core += 1
        if not outside(name, master):
            continue
        prefix = re.sub(r"[0-9]+$", "", name)
        groups[prefix] = groups.get(prefix, 0) + 1
        if x < EDGE or x > width - EDGE:
            edge += 1
    total = sum(groups.values())
    print(f"{path}: {total} cells outside u_core, {edge} within {EDGE} um of the west or east side, {core} in u_core")
    for prefix, n in sorted(groups.items(), key=lambda item: -item[1]):
        print(f"  {prefix} {n}")


def draw(lanes, width, out):
    scale = 4
    tile = int(width * scale) + 1
    gap = 8
    w = len(lanes) * tile + (len(lanes) - 1) * gap
    h = tile
    img = [[(255, 255, 255)] * w for _ in range(h)]

    def put(ox, x, y, colour, r=0):
        px, py = ox + int(x * scale), h - 1 - int(y * scale)
        for dx in range(-r, r + 1):
            for dy in range(-r, r + 1):
                if 0 <= px + dx < w and 0 <= py + dy < h:
                    img[py + dy][px + dx] = colour

    for k, cells in enumerate(lanes):
        ox = k * (tile + gap)
        for name, master, x, y in cells:
            if "fakeram" in master:
                for xx in range(int(x * scale), int((x + 8.0) * scale)):
                    for yy in range(int(y * scale), int((y + 33.4) * scale)):
                        if 0 <= h - 1 - yy < h:
                            img[h - 1 - yy][ox + xx] = (60, 60, 60)
        for name, master, x, y in cells:
            if name.startswith("u_core") and "product" not in name and "fakeram" not in master:
                put(ox, x, y, (200, 200, 200))
        for name, master, x, y in cells:
            if "product" in name:
                put(ox, x, y, (0, 0, 230), 1)
            elif outside(name, master):
                put(ox, x, y, (230, 0, 0), 1)
    raw = b"".join(b"\x00" + bytes(v for p in row for v in p) for row in img)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(out, "wb") as f:
        f.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", w, h, 8, 2, 0, 0, 0))
                + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("cells", nargs="+", help="cell lists of dump_cells.tcl")
    parser.add_argument("--width", type=float, default=80.64, help="tile width in um")
    parser.add_argument("--png", help="draw the lanes side by side into this file")
    args = parser.parse_args()
    lanes = [read_cells(path) for path in args.cells]
    for path, cells in zip(args.cells, lanes):
        count(path, cells, args.width)
    if args.png:
        draw(lanes, args.width, args.png)


if __name__ == "__main__":
    main()
