import argparse
import re
import sys

import odb

entry = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)( \(IG \d+\))?\)$")
header = re.compile(r"^\((SAIFILE|(SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER)( .*)?\))$")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([\[\]/])", r"\\\1", name)


def read_saif(path, scopes):
    nets = {scope: {} for scope in scopes}
    stack = []
    duration = None
    timescale = None
    in_net = False
    with open(path) as saif:
        for number, raw in enumerate(saif, 1):
            line = raw.strip()
            if not line:
                continue
            if line.startswith("(DURATION "):
                duration = int(line[len("(DURATION "):-1])
            elif line.startswith("(TIMESCALE "):
                timescale = line[len("(TIMESCALE "):-1]
            elif line.startswith("(INSTANCE "):
                stack.append(unescape(line[len("(INSTANCE "):]))
            elif line == "(NET":
                in_net = True
            elif line == ")":
                if in_net:
                    in_net = False
                elif stack:
                    stack.pop()
            elif in_net:
                found = entry.match(line)
                if not found:
                    sys.exit(f"POWER FAIL {path}:{number}: unread line: {line}")
                scope = "/".join(stack)
                if scope in nets:
                    name, low, high, unknown, toggles = found.group(1, 2, 3, 4, 5)
                    nets[scope][unescape(name)] = (int(low), int(high), int(unknown), int(toggles))
            elif not header.match(line):
                sys.exit(f"POWER FAIL {path}:{number}: unread line: {line}")
    if duration is None or timescale is None:
        sys.exit(f"POWER FAIL {path}: no DURATION or TIMESCALE")
    if duration <= 0:
        sys.exit(f"POWER FAIL {path}: duration {duration}")
    return nets, duration, timescale


def load(def_file, lef_files):
    db = odb.dbDatabase.create()
    for lef in lef_files:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), def_file)
    return db.getChip().getBlock()


# The simulator writes one entry per net of a module and none for the cells
# in it, while the power analysis annotates cell pins only. So each net's
# figures go to every cell pin and port on it.
def spread(block, nets):
    pins = {}
    ports = []
    missing = []
    signal_nets = 0
    toggles = 0
    unknown = 0.0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        signal_nets += 1
        values = nets.get(unescape(net.getName()))
        if values is None:
            missing.append(net.getName())
            continue
        toggles += values[3]
        low, high, unknown_time, count = values
        if count and unknown_time:
            unknown += count * unknown_time / max(low + high, 1)
        for iterm in net.getITerms():
            pins.setdefault(iterm.getInst().getName(), []).append((iterm.getMTerm().getName(), values))
        for bterm in net.getBTerms():
            ports.append((bterm.getName(), values))
    return pins, ports, missing, signal_nets, toggles, unknown


def figures(values):
    low, high, unknown, toggles = values
    return f"(T0 {low}) (T1 {high}) (TX {unknown}) (TC {toggles})"


def write_saif(path, scope, timescale, duration, ports, pins):
    levels = scope.split("/")
    with open(path, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n')
        out.write(f"(TIMESCALE {timescale})\n(DURATION {duration})\n")
        for level in levels:
            out.write(f"(INSTANCE {escape(level)}\n")
        out.write("(NET\n")
        for name, values in ports:
            out.write(f"({escape(unescape(name))} {figures(values)})\n")
        out.write(")\n")

        # instance names as the layout holds them, escapes included
        for inst in sorted(pins):
            out.write(f"(INSTANCE {inst}\n(NET\n")
            for pin, values in pins[inst]:
                out.write(f"({escape(pin)} {figures(values)})\n")
            out.write(")\n)\n")
        out.write(")\n" * len(levels))
        out.write(")\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scopes", nargs="+", required=True, help="instance paths of the layout (rgd_tb/dut)")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="folder of the pin activity, one file per scope")
    parser.add_argument("--least-named", type=float, default=0.99,
                        help="share of the layout's signal nets that must have activity")
    parser.add_argument("--most-unknown", type=float, default=0.05,
                        help="share of the toggles that may be lost to unknown values")
    args = parser.parse_args()

    nets, duration, timescale = read_saif(args.saif, args.scopes)
    block = load(args.def_file, args.lef)
    for scope in args.scopes:
        if not nets[scope]:
            sys.exit(f"POWER FAIL {args.saif}: no nets under {scope}")
        pins, ports, missing, signal_nets, toggles, unknown = spread(block, nets[scope])
        named = 1 - len(missing) / max(signal_nets, 1)
        print(f"{scope}: {len(nets[scope])} nets, {signal_nets} signal nets in the layout, {100 * named:.2f}% named, "
              f"{sum(len(entries) for entries in pins.values())} cell pins, {len(ports)} ports, {toggles} toggles, "
              f"about {unknown:.0f} more while unknown")
        if missing:
            print("  without activity: " + " ".join(missing[:10]) + (" ..." if len(missing) > 10 else ""))
        if named < args.least_named:
            sys.exit(f"POWER FAIL {scope}: only {100 * named:.2f}% of the signal nets have activity")
        # The simulator counts no toggle to or from X. A net that switches
        # while partly unknown is taken to switch at its known rate through
        # the unknown time, to bound what is lost.
        if unknown > args.most_unknown * toggles:
            sys.exit(f"POWER FAIL {scope}: about {unknown:.0f} toggles lost to unknown values, "
                     f"{100 * unknown / max(toggles, 1):.1f}% of {toggles}")
        if toggles == 0:
            sys.exit(f"POWER FAIL {scope}: no net toggles in the window")
        write_saif(f"{args.out}/{scope.split('/')[-1]}.saif", scope, timescale, duration, ports, pins)


if __name__ == "__main__":
    main()
