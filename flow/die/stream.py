"""Stream a routed die top to GDS with the partitions' own layouts merged in.

The bump cell has no layout of its own, so it is drawn from its LEF: each pin
shape becomes metal, pin and label on the pin's layer.
"""

import argparse
import os
import re
import sys

import klayout.db as db


def read_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="layout of a partition master")
    parser.add_argument("--bump", default="d2d_bump")
    parser.add_argument("--out", required=True)
    parser.add_argument("--bump-out", help="also write the drawn bump cell alone")
    return parser.parse_args()


def layer_map(tech_file):
    text = open(tech_file).read()
    match = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not match:
        sys.exit(f"no LEF/DEF layer map in {tech_file}")
    entries = {}
    for item in re.findall(r"'([^']+)'", match.group(1)):
        name, spec = [part.strip() for part in item.split(":")]
        layer, datatype = spec.split("/")
        entries[name] = (int(layer), int(datatype))
    return entries


def main():
    args = read_args()
    entries = layer_map(args.tech)

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.produce_lef_pins = True
    config.produce_lef_labels = True
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} has no cell {args.top}")

    # partition masters
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    masters = set()
    for path in args.gds:
        probe = db.Layout()
        probe.read(path)
        names = [cell.name for cell in probe.top_cells()]
        if len(names) != 1:
            sys.exit(f"{path} has top cells {names}, not one")
        masters.add(names[0])
        layout.read(path, merge)

    # bump cell from its LEF pins
    bump = layout.cell(args.bump)
    if bump is None:
        sys.exit(f"the die top has no {args.bump} instance")
    drawn = 0
    for name, (layer, datatype) in entries.items():
        if not name.endswith(".PIN"):
            continue
        pin_index = layout.find_layer(layer, datatype)
        if pin_index is None:
            continue
        metal_name = name[: -len(".PIN")]
        metal = layout.layer(*entries[metal_name])
        for shape in bump.shapes(pin_index).each():
            bump.shapes(metal).insert(shape.polygon)
            drawn += 1
    if drawn == 0:
        sys.exit(f"{args.bump} has no pin shape on a mapped layer")

    # every cell below the top must have a layout
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() and not cell.name.startswith("VIA"):
            empty.append(cell.name)
    if empty:
        sys.exit(f"cells without layout: {' '.join(sorted(empty))}")
    missing = masters - {layout.cell(index).name for index in top.each_child_cell()}
    if missing:
        sys.exit(f"layouts not used by the die top: {' '.join(sorted(missing))}")

    if args.bump_out:
        alone = db.Layout()
        alone.dbu = layout.dbu
        alone.create_cell(args.bump).copy_tree(bump)
        alone.write(args.bump_out)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    orphans = [cell.name for cell in result.top_cells() if cell.name != args.top]
    if orphans:
        sys.exit(f"orphan cells: {' '.join(orphans)}")
    result.write(args.out)
    print(f"{args.out}: {args.top} with {len(masters)} partition layouts and {drawn} bump shapes")


if __name__ == "__main__":
    main()
