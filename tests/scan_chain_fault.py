import argparse
import sys

import odb


def driver(net):
    if net is None:
        return None
    outputs = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return outputs[0] if len(outputs) == 1 and not net.getBTerms() else None


def next_flops(net):
    return [iterm for iterm in net.getITerms()
            if iterm.getMTerm().getName() == "SI" and iterm.getInst().getMaster().getName().startswith("SDFH")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--flop-file", required=True, help="receives the name of the flop taken off its chain")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    for lef in args.lef:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), args.placed)
    block = db.getChip().getBlock()

    # The first functional flop by name whose chain runs straight from the
    # flop before it and straight on to the flop after it.
    chosen = None
    for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
        if not inst.getMaster().getName().startswith("SDFH") or inst.getName().startswith("spare_"):
            continue
        before = driver(inst.findITerm("SI").getNet())
        after = next_flops(inst.findITerm("QN").getNet()) if inst.findITerm("QN").getNet() else []
        if before is None or before.getMTerm().getName() != "QN" or len(after) != 1:
            continue
        if not before.getInst().getMaster().getName().startswith("SDFH"):
            continue
        chosen = (inst, before, after[0])
        break
    if chosen is None:
        sys.exit("no flop with a flop on each side of it in a chain")
    inst, before, after = chosen

    # The chain skips the flop, and its scan input is tied low.
    after.disconnect()
    after.connect(before.getNet())
    tie = odb.dbInst_create(block, db.findMaster("TIELOx1_ASAP7_75t_R"), "scan_fault_tie")
    tie.setLocation(inst.getLocation()[0], inst.getLocation()[1])
    tie.setPlacementStatus("PLACED")
    low = odb.dbNet_create(block, "scan_fault_lo")
    tie.findITerm("L").connect(low)
    inst.findITerm("SI").disconnect()
    inst.findITerm("SI").connect(low)

    odb.write_def(block, args.output)
    with open(args.flop_file, "w") as handle:
        handle.write(inst.getName() + "\n")
    print(f"{inst.getName()} taken off its chain between {before.getInst().getName()} and {after.getInst().getName()}")


main()
