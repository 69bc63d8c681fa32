# Copy of a die-top database with one connection swapped or dropped (run in openroad -python)
import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--out", required=True)
parser.add_argument("--fault", choices=("swap", "drop"), required=True)
parser.add_argument("--bump-cell", action="append", default=[])
args = parser.parse_args()

db = odb.dbDatabase.create()
if odb.read_db(db, args.database) is None or db.getChip() is None:
    sys.exit(f"plant: cannot read {args.database}")
block = db.getChip().getBlock()


def bus_of(iterm):
    return re.sub(r"\[\d+\]$", "", iterm.getMTerm().getName())


# Candidates are signal pins of the partitions, bumps left out
partitions = sorted((inst for inst in block.getInsts()
                     if inst.getMaster().getName() not in args.bump_cell
                     and inst.getMaster().getType() != "COVER_BUMP"), key=lambda inst: inst.getName())
connected = {inst.getName(): sorted((iterm for iterm in inst.getITerms()
                                     if iterm.getNet() and iterm.getNet().getSigType() == "SIGNAL"),
                                    key=lambda iterm: iterm.getMTerm().getName())
             for inst in partitions}

def constant(net):
    """A net driven by a tie: a partition's tie output (the baseline's NAME_tie,
    the planner's d2d_tie_lo) or a tie cell.
    Two such nets carry the same value, so trading them plants no fault."""
    for iterm in net.getITerms():
        if iterm.getMTerm().getIoType() != "OUTPUT":
            continue
        if re.search(r"_tie$|(^|_)tie_(lo|hi)$", bus_of(iterm)) \
                or iterm.getInst().getMaster().getName().upper().startswith("TIE"):
            return True
    return False


# Two bits of one input bus on one partition trade nets, which keeps every net
# driven. Nets driven by a tie are left out.
if args.fault == "swap":
    chosen = None
    for inst in partitions:
        by_bus = {}
        for iterm in connected[inst.getName()]:
            if iterm.getMTerm().getIoType() == "INPUT" and not constant(iterm.getNet()):
                by_bus.setdefault(bus_of(iterm), []).append(iterm)
        for bus, iterms in sorted(by_bus.items()):
            nets = {iterm.getNet().getName() for iterm in iterms}
            if len(nets) > 1:
                first = iterms[0]
                second = next(iterm for iterm in iterms if iterm.getNet().getName() != first.getNet().getName())
                chosen = (inst, first, second)
                break
        if chosen:
            break
    if chosen is None:
        sys.exit("plant: no input bus with two nets to swap")
    inst, first, second = chosen
    first_net, second_net = first.getNet(), second.getNet()
    first.disconnect()
    second.disconnect()
    first.connect(second_net)
    second.connect(first_net)
    print(f"plant: swapped {inst.getName()}/{first.getMTerm().getName()} ({first_net.getName()}) "
          f"with {inst.getName()}/{second.getMTerm().getName()} ({second_net.getName()})")
else:
    inst = partitions[-1]
    iterms = [iterm for iterm in connected[inst.getName()] if iterm.getMTerm().getIoType() == "INPUT"]
    if not iterms:
        sys.exit(f"plant: {inst.getName()} has no connected input")
    iterm = iterms[len(iterms) // 2]
    net = iterm.getNet()
    iterm.disconnect()
    print(f"plant: dropped {inst.getName()}/{iterm.getMTerm().getName()} from {net.getName()}")

odb.write_db(db, args.out)
