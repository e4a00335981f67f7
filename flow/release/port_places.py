import argparse
import re
import sys

HEADER = """# Port shapes of release 1.2's top, in DEF units: port, layer and box.
# Written by flow/release/port_places.py from release 1.2's pin-placed DEF
# (make port-places); the top's pin script places every port but the clock
# from this file, so that release 1.3 keeps release 1.2's abstract.
"""

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*?);", re.S | re.M)
SHAPE = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACE = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    text = open(args.def_file).read()
    start, end = text.find("\nPINS "), text.find("\nEND PINS")
    if start < 0 or end < 0:
        sys.exit(f"{args.def_file}: no PINS section")
    lines = []
    for match in PIN.finditer(text[start:end]):
        name, body = match.groups()
        if "USE POWER" in body or "USE GROUND" in body or name == "clk":
            continue
        shape, place = SHAPE.search(body), PLACE.search(body)
        if not shape or not place:
            sys.exit(f"{args.def_file}: port {name} is not placed")
        layer, *box = shape.groups()
        x, y, orientation = place.groups()
        if orientation != "N":
            sys.exit(f"{args.def_file}: port {name} has orientation {orientation}")
        x0, y0, x1, y1 = (int(value) for value in box)
        lines.append(f"{name} {layer} {int(x) + x0} {int(y) + y0} {int(x) + x1} {int(y) + y1}")
    if not lines:
        sys.exit(f"{args.def_file}: no signal ports")
    with open(args.output, "w") as handle:
        handle.write(HEADER + "\n".join(lines) + "\n")
    print(f"{len(lines)} ports written to {args.output}")


main()
