import argparse
import os
import re
import sys

nets = ("VDD", "VSS")


def write(folder, net, points, size, volts):
    if not points:
        sys.exit(f"IR FAIL no sources for {net}")
    with open(os.path.join(folder, f"{net}.vsrc"), "w") as out:
        for x, y in points:
            out.write(f"{x:.3f}, {y:.3f}, {size:.3f}, {volts}\n")
    print(f"{net}: {len(points)} sources")


# feed points of the bumps, as the floorplan's bump script prints them
def from_bumps(path):
    text = open(path).read()
    found = {}
    for net in nets:
        line = re.search(rf"^sources\.{net} = \[(.*)\]$", text, re.M)
        if not line:
            sys.exit(f"IR FAIL {path}: no sources.{net} line")
        points = re.findall(r'\["(\w+)", ([\d.]+), ([\d.]+)\]', line.group(1))
        found[net] = [(float(x), float(y)) for _, x, y in points]
    return found


# A tile is fed where the top's straps drop onto its own grid, so each via
# from its top layer up to the next is a source, moved into the tile's frame.
def from_parent(def_file, lef_files, instance, layer):
    import odb

    db = odb.dbDatabase.create()
    for lef in lef_files:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), def_file)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    inst = block.findInst(instance)
    if inst is None:
        sys.exit(f"IR FAIL {def_file}: no instance {instance}")
    bbox = inst.getBBox()
    inverse = inst.getTransform()
    inverse.invert()

    found = {}
    for net in nets:
        points = []
        for wire in block.findNet(net).getSWires():
            for box in wire.getWires():
                if not box.isVia():
                    continue
                via = box.getTechVia() or box.getBlockVia()
                if via.getBottomLayer().getName() != layer:
                    continue
                x, y = box.getViaXY()
                if not (bbox.xMin() <= x <= bbox.xMax() and bbox.yMin() <= y <= bbox.yMax()):
                    continue
                point = odb.Point(x, y)
                inverse.apply(point)
                points.append((point.x() / dbu, point.y() / dbu))
        found[net] = sorted(set(points))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bumps", help="output of the bump script")
    parser.add_argument("--def", dest="def_file", help="layout of the level above")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--instance", help="instance of this level in the layout above")
    parser.add_argument("--layer", help="top supply layer of this level")
    parser.add_argument("--size", type=float, required=True, help="side of each source in um")
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.bumps:
        found = from_bumps(args.bumps)
    elif args.def_file and args.instance and args.layer:
        found = from_parent(args.def_file, args.lef, args.instance, args.layer)
    else:
        sys.exit("IR FAIL give --bumps, or --def, --instance and --layer")
    for net in nets:
        write(args.out, net, found[net], args.size, args.volts if net == "VDD" else 0)


if __name__ == "__main__":
    main()
