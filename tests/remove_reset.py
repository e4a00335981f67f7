import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s+)(\w+)\s+(\\\S+|\S+)\s+\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
MAX_DEPTH = 8


def register_cell(cells, register):
    prefix = "\\" + register + "$"
    found = [name for name in cells if name.startswith(prefix)]
    if len(found) != 1:
        sys.exit(f"{len(found)} flip-flops named {register}")
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reset", required=True, help="register that drives the local reset")
    parser.add_argument("--register", required=True, help="register whose reset is removed")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells = {}
    driver = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        kind, name = match.group(2), match.group(3)
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(4))}
        cells[name] = (kind, pins, match)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                loads.setdefault(net, []).append(name)

    # reset nets, by the level they take in reset
    kind, pins, _ = cells[register_cell(cells, args.reset)]
    active = {pins["QN"]: 0} if "QN" in pins else {pins["Q"]: 1}
    pending = list(active)
    while pending:
        net = pending.pop()
        for name in loads.get(net, []):
            kind, pins, _ = cells[name]
            if kind.startswith(("INV", "BUF")) and pins.get("Y") not in active:
                active[pins["Y"]] = active[net] ^ kind.startswith("INV")
                pending.append(pins["Y"])

    # Resets are synchronous, so a reset reaches the register through the
    # logic in front of D. The nearest gate that reads it and drives nothing
    # else gets its reset inputs tied to their inactive level.
    target = register_cell(cells, args.register)
    frontier = [(cells[target][1]["D"], 0)]
    seen = set()
    chosen = None
    while frontier and chosen is None:
        net, depth = frontier.pop(0)
        if net in seen or net not in driver or depth > MAX_DEPTH:
            continue
        seen.add(net)
        name = driver[net]
        kind, pins, _ = cells[name]
        if kind.startswith(("DFF", "SDF", "ICG", "DHL", "DLL")):
            continue
        inputs = {pin: wire for pin, wire in pins.items() if pin not in OUTPUT_PINS}
        tied = {pin: wire for pin, wire in inputs.items() if wire in active}
        if tied and len(loads.get(net, [])) == 1:
            chosen = (name, tied)
            break
        frontier.extend((wire, depth + 1) for wire in inputs.values())
    if chosen is None:
        sys.exit(f"no gate in front of {target} reads the reset alone")

    name, tied = chosen
    kind, pins, match = cells[name]
    body = match.group(4)
    for pin, wire in tied.items():
        level = "1'b0" if active[wire] else "1'b1"
        body = body.replace(f".{pin}({wire})", f".{pin}({level})")
        print(f"{target}: {kind} {name} pin {pin} on {wire} tied to {level}")
    start, end = match.span(4)
    open(args.output, "w").write(text[:start] + body + text[end:])


if __name__ == "__main__":
    main()
