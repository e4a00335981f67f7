"""The worst setup (or hold) endpoints of a sign-off timing run, with where
each path starts and ends on the floorplan.

Reads the per-endpoint slack table that the sign-off command writes for a
mode and corner (timing/MODE/CORNER/sta.tsv in its output folder) and the
routed DEF, and prints a reStructuredText table. Ports are placed at their
pin, instances at their lower-left corner.

    python3 flow/reports/worst_paths.py OUT_DIR func SS build/rgd_top/results/6_final.def
"""
import argparse
import re
import sys
from pathlib import Path


def read_def(path):
    """Return (units per micron, {instance: (x, y)}, {port: (x, y)})."""
    units, cells, pins = None, {}, {}
    section = None
    current = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] in ("COMPONENTS", "PINS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section and words[0] == "-":
            current = words[1].replace("\\", "")
        if section and current and ("PLACED" in words or "FIXED" in words):
            key = "PLACED" if "PLACED" in words else "FIXED"
            at = words.index(key)
            xy = (int(words[at + 2]), int(words[at + 3]))
            (cells if section == "COMPONENTS" else pins)[current] = xy
            current = None
    if units is None:
        sys.exit("worst_paths: no UNITS line in " + str(path))
    return units, cells, pins


def place(pin, units, cells, pins):
    """Where a pin lies: a port by name, else its instance."""
    if pin in pins:
        x, y = pins[pin]
        return x / units, y / units
    instance = pin.rsplit("/", 1)[0]
    if instance not in cells:
        sys.exit(f"worst_paths: {instance} is not in the DEF")
    x, y = cells[instance]
    return x / units, y / units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="the sign-off run's output folder")
    parser.add_argument("mode")
    parser.add_argument("corner")
    parser.add_argument("def_file")
    parser.add_argument("--check", default="setup", choices=["setup", "hold"])
    parser.add_argument("-n", type=int, default=5)
    args = parser.parse_args()

    table = Path(args.out) / "timing" / args.mode / args.corner / "sta.tsv"
    if not table.is_file():
        sys.exit(f"worst_paths: {table} is missing")
    rows = []
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        # setup, latch setup and output setup (hold alike)
        if fields[0] != "slack" or fields[2].split()[-1] != args.check:
            continue
        if len(fields) != 7:
            sys.exit(f"worst_paths: unread line in {table}: {line}")
        rows.append((float(fields[4]), fields[5], fields[6]))
    if not rows:
        sys.exit(f"worst_paths: no {args.check} slack in {table}")
    rows.sort()
    units, cells, pins = read_def(args.def_file)

    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - slack (ps)\n     - start\n     - at (um)\n     - end\n     - at (um)")
    for slack, end, start in rows[: args.n]:
        sx, sy = place(start, units, cells, pins)
        ex, ey = place(end, units, cells, pins)
        print(f"   * - {slack * 1000:+.1f}")
        print(f"     - ``{start}``\n     - {sx:.1f}, {sy:.1f}")
        print(f"     - ``{end}``\n     - {ex:.1f}, {ey:.1f}")


if __name__ == "__main__":
    main()
