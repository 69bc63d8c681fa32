"""Writes signoff's [power] sources of a die top: both ends of every M9 supply strap.

The package feeds the bottom die along its north and south edges, as in the
drop analysis of flow/ir.
"""

import os
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["DIE_ODB"])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
die = block.getDieArea()

lines = ["[power]"]
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    if net is None:
        sys.exit(f"no net {name}")
    points = []
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "M9":
                continue
            if box.yMin() > die.yMin() or box.yMax() < die.yMax():
                continue
            x = (box.xMin() + box.xMax()) / 2 / scale
            for y in (box.yMin() / scale + 0.1, box.yMax() / scale - 0.1):
                points.append(f'["M9", {x:.3f}, {y:.3f}]')
    if not points:
        sys.exit(f"{name} has no M9 strap from edge to edge")
    lines.append(f"sources.{name} = [{', '.join(points)}]")
    print(f"strap_sources: {name} {len(points)} points", file=sys.stderr)

with open(os.environ["SOURCES_OUT"], "w") as handle:
    handle.write("\n".join(lines) + "\n")
