import argparse
import sys

import odb


def read_list(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    entries = []
    for number, line in enumerate(lines):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"{path}:{number + 1}: not four tab-separated fields")
        entries.append((number, fields))
    if not entries:
        sys.exit(f"{path} lists no spare cell")
    return lines, entries


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO's DEF")
    parser.add_argument("--spares-used", required=True, help="the ECO's list of used spare cells")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output-def", required=True, help="receives the DEF with one used pin on another net")
    parser.add_argument("--output-list", required=True, help="receives the list with that pin on another net")
    parser.add_argument("--spare-file", required=True, help="receives the name of the spare and its pin")
    args = parser.parse_args()

    lines, entries = read_list(args.spares_used)
    db = odb.dbDatabase.create()
    for lef in args.lef:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), args.def_file)
    block = db.getChip().getBlock()

    # The first listed input pin, by instance and pin name, that the ECO took
    # off its tie net, else the first listed input pin at all.
    candidates = []
    for number, (inst_name, cell, pin, net_name) in entries:
        inst = block.findInst(inst_name)
        iterm = inst.findITerm(pin) if inst is not None else None
        if iterm is None or not iterm.isInputSignal() or iterm.getNet() is None:
            continue
        on_tie = net_name.endswith("_lo") and net_name.startswith("spare_")
        candidates.append((on_tie, inst_name, pin, number, iterm))
    if not candidates:
        sys.exit("no listed input pin is connected in the DEF")
    on_tie, inst_name, pin, number, iterm = min(candidates, key=lambda entry: entry[:3])
    inst = iterm.getInst()
    current = iterm.getNet()

    # The new net is the output net of the nearest logic cell that drives a
    # signal net other than the pin's own.
    here = centre(inst)
    target = None
    nearest = None
    for other in block.getInsts():
        if other.getName().startswith("spare_") or other.getMaster().isBlock():
            continue
        for output in other.getITerms():
            net = output.getNet()
            if not output.isOutputSignal() or net is None or net.getId() == current.getId():
                continue
            if net.getSigType() != "SIGNAL" or net.isSpecial():
                continue
            place = centre(other)
            gap = ((place[0] - here[0]) ** 2 + (place[1] - here[1]) ** 2, other.getName())
            if nearest is None or gap < nearest:
                nearest = gap
                target = net
    if target is None:
        sys.exit(f"no other signal net for {inst_name}/{pin}")

    iterm.disconnect()
    iterm.connect(target)
    odb.write_def(block, args.output_def)

    fields = lines[number].split("\t")
    fields[3] = target.getName()
    lines[number] = "\t".join(fields)
    with open(args.output_list, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.spare_file, "w") as handle:
        handle.write(f"{inst_name}/{pin}\n")
    print(f"{inst_name}/{pin} moved from {current.getName()} to {target.getName()} in the DEF copy")
    print(f"{inst_name}/{pin} listed on {target.getName()} in the list copy")


main()
