import argparse
import hashlib
import os
import re
import sys

groups = ("Sequential", "Combinational", "Clock", "Macro", "Pad")
cell_groups = ("Sequential", "Combinational", "Clock")
number = r"(-?\d+\.\d+e[-+]\d+)"
group_line = re.compile(rf"^(\w+)\s+{number}\s+{number}\s+{number}\s+{number}\s+(\d+\.\d+)%$")
share_line = re.compile(r"^\s+(\d+\.\d+)%\s+(\d+\.\d+)%\s+(\d+\.\d+)%$")
rule_line = re.compile(r"^-+$")


class Failure(Exception):
    pass


def read_power(path):
    """Groups of a power report as (internal, switching, leakage, total) in mW."""
    if not os.path.exists(path):
        raise Failure(f"{path}: missing")
    found = {}
    with open(path) as report:
        for count, raw in enumerate(report, 1):
            line = raw.rstrip("\n")
            if not line.strip() or rule_line.match(line) or share_line.match(line):
                continue
            if line.split()[:2] == ["Group", "Internal"] or line.split() == ["Power", "Power", "Power", "Power",
                                                                               "(Watts)"]:
                continue
            row = group_line.match(line)
            if not row or row.group(1) not in groups + ("Total",):
                raise Failure(f"{path}:{count}: unread line: {line}")
            found[row.group(1)] = tuple(1e3 * float(row.group(i)) for i in range(2, 6))
    missing = [name for name in groups + ("Total",) if name not in found]
    if missing:
        raise Failure(f"{path}: no {', '.join(missing)} row")
    summed = sum(found[name][3] for name in groups)
    if abs(summed - found["Total"][3]) > 1e-3 * max(found["Total"][3], 1e-6) + 1e-6:
        raise Failure(f"{path}: groups add up to {summed:.6f} mW, total {found['Total'][3]:.6f} mW")
    return found


def cells(power):
    return sum(power[name][3] for name in cell_groups)


def read_annotation(path):
    if not os.path.exists(path):
        raise Failure(f"{path}: missing")
    counts = {}
    with open(path) as report:
        for count, raw in enumerate(report, 1):
            fields = raw.split()
            if not fields:
                continue
            if len(fields) != 2 or not fields[1].isdigit():
                raise Failure(f"{path}:{count}: unread line: {raw.rstrip()}")
            counts[fields[0]] = int(fields[1])
    annotated = counts.get("saif", 0)
    unannotated = counts.get("unannotated", 0)
    if annotated == 0:
        raise Failure(f"{path}: no pin has activity from the simulation")
    if unannotated > 0.01 * (annotated + unannotated):
        raise Failure(f"{path}: {unannotated} of {annotated + unannotated} pins without activity")
    return annotated, unannotated


def read_units(path, power):
    """Standard-cell power by unit in mW, which must add up to the report's cells."""
    if not os.path.exists(path):
        raise Failure(f"{path}: missing")
    units = {}
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or lines[0] != "unit,internal (W),switching (W),leakage (W),total (W)":
        raise Failure(f"{path}: no header")
    for count, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        try:
            values = [1e3 * float(value) for value in fields[1:]]
        except ValueError:
            values = []
        if len(fields) != 5 or len(values) != 4:
            raise Failure(f"{path}:{count}: unread line: {line}")
        units[fields[0]] = values[3]
    macros = units.pop("macros", 0.0)
    summed = sum(units.values())
    if abs(summed - cells(power)) > 1e-3 * cells(power) + 1e-6:
        raise Failure(f"{path}: units add up to {summed:.6f} mW, the report's cells to {cells(power):.6f} mW")
    if abs(macros - power["Macro"][3]) > 1e-3 * max(power["Macro"][3], 1e-3):
        raise Failure(f"{path}: macros {macros:.6f} mW, the report {power['Macro'][3]:.6f} mW")
    clock = units.get("clock network", 0.0)
    if abs(clock - power["Clock"][3]) > 1e-2 * power["Clock"][3] + 1e-6:
        raise Failure(f"{path}: clock network {clock:.6f} mW, the report's clock group {power['Clock'][3]:.6f} mW")
    return units


def read_window(path):
    if not os.path.exists(path):
        raise Failure(f"{path}: missing")
    text = open(path).read()
    start = re.search(r"^POWER WINDOW START (\d+\.\d+)$", text, re.M)
    end = re.search(r"^POWER WINDOW END (\d+\.\d+)$", text, re.M)
    cycles = re.search(r"^POWER WINDOW CYCLES (\d+)$", text, re.M)
    if not (start and end and cycles) or not re.search(r"^POWER WINDOW PASS$", text, re.M):
        raise Failure(f"{path}: the activity window did not open and close")
    if re.search(r"^BENCH FAIL", text, re.M):
        raise Failure(f"{path}: the testbench failed")
    return float(start.group(1)), float(end.group(1)), int(cycles.group(1))


def read_enables(path, srams):
    """Duty of each SRAM's chip select over the window, from the simulator's net activity."""
    if not os.path.exists(path):
        raise Failure(f"{path}: missing")
    duration = None
    duties = {}
    current = None
    with open(path) as saif:
        for raw in saif:
            line = raw.strip()
            if line.startswith("(DURATION "):
                duration = int(line[len("(DURATION "):-1])
            elif line.startswith("(INSTANCE "):
                current = line[len("(INSTANCE "):].replace("\\", "")
            elif current in srams and line.startswith("(ce_in "):
                values = re.match(r"^\(ce_in \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)", line)
                if not values:
                    raise Failure(f"{path}: unread line: {line}")
                low, high, unknown, _ = (int(value) for value in values.groups())
                if unknown:
                    raise Failure(f"{path}: chip select of {current} unknown for {unknown} ps of the window")
                duties[current] = high / (low + high)
    if not duration:
        raise Failure(f"{path}: no duration")
    missing = sorted(set(srams) - set(duties))
    if missing:
        raise Failure(f"{path}: no chip select activity of {', '.join(missing)}")
    return duration, duties


def read_srams(def_file, masters):
    if not os.path.exists(def_file):
        raise Failure(f"{def_file}: missing")
    found = {}
    pattern = re.compile(r"^\s*- (\S+) (" + "|".join(re.escape(name) for name in masters) + r") ")
    with open(def_file) as layout:
        for line in layout:
            row = pattern.match(line)
            if row:
                found[row.group(1).replace("\\", "")] = row.group(2)
            elif line.startswith("END COMPONENTS"):
                break
    if not found:
        raise Failure(f"{def_file}: no SRAM instance")
    return found


def read_layout(path):
    """Content hash, date and path of each layout file that a step read."""
    if not os.path.exists(path):
        raise Failure(f"{path}: missing")
    files = []
    for line in open(path):
        fields = line.split()
        if len(fields) != 4 or not re.fullmatch(r"[0-9a-f]{40}", fields[0]):
            raise Failure(f"{path}: unread line: {line.rstrip()}")
        files.append((fields[0], f"{fields[1]} {fields[2]}", fields[3]))
    if not files:
        raise Failure(f"{path}: empty")
    return files


def check_layouts(args):
    """Every step of every case read the layouts that the simulated netlists came from."""
    layouts = {}
    for level in ("rgd_top", "rgd_tile"):
        simulated = read_layout(os.path.join(args.netlists, f"{level}.v.layout"))[0]
        analysed = None
        for case in args.cases:
            files = read_layout(os.path.join(args.build, case, "reports", f"{level}.layout"))
            if files[0][0] != simulated[0]:
                raise Failure(f"{case}: {level} analysed on {files[0][2]} of {files[0][1]}, simulated on the one of "
                              f"{simulated[1]}")
            if analysed and [entry[0] for entry in files] != [entry[0] for entry in analysed]:
                raise Failure(f"{case}: {level} analysed on other files than {args.cases[0]}")
            analysed = files
        if digest(simulated[2]) != simulated[0]:
            raise Failure(f"{simulated[2]} has changed since it was simulated")
        layouts[level] = simulated
    return layouts


def digest(path):
    if not os.path.exists(path):
        raise Failure(f"{path}: missing")
    sha = hashlib.sha1()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def measure(args, srams):
    figures = {}
    for case in args.cases:
        folder = os.path.join(args.build, case)
        start, end, cycles = read_window(os.path.join(folder, "gate", "run.log"))
        duration, duties = read_enables(os.path.join(folder, "activity.saif"), srams)
        if abs(duration - round(1000 * (end - start))) > 1:
            raise Failure(f"{case}: activity covers {duration} ps, the window {end - start:.3f} ns")
        top = read_power(os.path.join(folder, "reports", "dut.power"))
        read_annotation(os.path.join(folder, "reports", "dut.annotation"))
        units = {"top": read_units(os.path.join(folder, "reports", "dut.units"), top)}
        tiles = {}
        for tile in args.tiles:
            tiles[tile] = read_power(os.path.join(folder, "reports", f"{tile}.power"))
            read_annotation(os.path.join(folder, "reports", f"{tile}.annotation"))
            units[tile] = read_units(os.path.join(folder, "reports", f"{tile}.units"), tiles[tile])
            if tiles[tile]["Macro"][3] > 0:
                raise Failure(f"{case}: {tile} reports macro power")
        sram_mw = {name: args.sram[master] * duties[name] for name, master in srams.items()}
        figures[case] = {
            "start": start, "end": end, "cycles": cycles,
            "top": top, "tiles": tiles, "units": units, "duties": duties, "sram_mw": sram_mw,
        }
        if cells(top) <= 0 or any(cells(power) <= 0 for power in tiles.values()):
            raise Failure(f"{case}: zero standard-cell power")
    return figures


def cell(value):
    return f"{value:.2f}"


def describe(layout):
    digest, date, path = layout
    return f"``{os.path.relpath(path)}`` of {date} (SHA-1 {digest[:12]})"


def table(args, figures, srams, checks, layouts):
    full = args.cases[-1]
    names = {"idle": "idle", "quarter": "quarter load", "workload": "full load"}
    lines = []

    def row(label, values):
        lines.append(f"   * - {label}")
        for value in values:
            lines.append(f"     - {value}")

    lines += [
        "Block power at the typical corner",
        "=================================",
        "",
        "Standard-cell power of the routed netlists at the typical corner (TT, 0.70 V, 25 C) with the "
        "routed parasitics and clock tree, from the switching activity of gate-level runs of the testbench. "
        f"The tile is {describe(layouts['rgd_tile'])}, the top {describe(layouts['rgd_top'])}. "
        "Each tile is analysed on its own activity inside the block, and the top without its macros. "
        "SRAM power is an estimate from the specification's figures scaled by each chip select's duty in the "
        "same window, and so is every total that contains it.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    row("mW", [names.get(case, case) for case in args.cases])
    row("window (ns)", [f"{figures[c]['start']:.0f} to {figures[c]['end']:.0f}" for c in args.cases])
    row("window (cycles)", [str(figures[c]["cycles"]) for c in args.cases])
    row(f"tile {args.tile}", [cell(cells(figures[c]["tiles"][args.tile])) for c in args.cases])
    row("tiles, least and most", [
        f"{cell(min(cells(p) for p in figures[c]['tiles'].values()))} to "
        f"{cell(max(cells(p) for p in figures[c]['tiles'].values()))}" for c in args.cases])
    row("eight tiles", [cell(sum(cells(p) for p in figures[c]["tiles"].values())) for c in args.cases])
    row("eight tiles, clock network", [
        cell(sum(p["Clock"][3] for p in figures[c]["tiles"].values())) for c in args.cases])
    row("top's own cells", [cell(cells(figures[c]["top"])) for c in args.cases])
    row("top's own cells, clock network", [cell(figures[c]["top"]["Clock"][3]) for c in args.cases])
    row("block standard cells", [cell(checks[c]["block"]) for c in args.cases])
    row("share of full load", [f"{checks[c]['share']:.1f}%" for c in args.cases])
    row("limit", [f"{args.limit[c]:.0f}%" if c in args.limit else "" for c in args.cases])
    row("SRAMs (estimate)", [cell(sum(figures[c]["sram_mw"].values())) for c in args.cases])
    row("block total (estimate)", [
        cell(checks[c]["block"] + sum(figures[c]["sram_mw"].values())) for c in args.cases])
    lines.append("")

    lines += [
        f"At {names.get(full, full)} the standard-cell power divides as below.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    row("mW", ["sequential", "combinational", "clock", "leakage", "total"])
    for label, power in ((f"tile {args.tile}", figures[full]["tiles"][args.tile]), ("top", figures[full]["top"])):
        row(label, [cell(power[name][3]) for name in cell_groups]
            + [cell(sum(power[name][2] for name in cell_groups)), cell(cells(power))])
    lines.append("")

    for level, label in (("top", "the top's own cells"), (args.tile, f"tile {args.tile}")):
        lines += [
            f"Standard-cell power of {label} by unit. A unit is named by the first part of its cells' "
            "names, which keep the RTL hierarchy. Clock buffers and gates are counted apart as the clock "
            "network wherever they sit, and cells added by the layout tools without a unit's name are "
            "unnamed.",
            "",
            ".. list-table::",
            "   :header-rows: 1",
            "",
        ]
        row("mW", [names.get(case, case) for case in args.cases])
        grouped = {}
        for unit in sorted({unit for c in args.cases for unit in figures[c]["units"][level]}):
            grouped.setdefault(re.sub(r"_\d+$", "_N", unit), []).append(unit)
        order = sorted(grouped, key=lambda group: (group in ("clock network", "unnamed cells"), group))
        for group in order:
            members = grouped[group]
            label_text = f"{group} ({len(members)})" if len(members) > 1 else group
            row(label_text, [cell(sum(figures[c]["units"][level].get(m, 0.0) for m in members)) for c in args.cases])
        row("total", [cell(sum(figures[c]["units"][level].values())) for c in args.cases])
        lines.append("")

    lines += [
        "The SRAM estimate takes each macro's chip-select duty over the window.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    row("SRAMs", ["macro", "mW at full duty"] + [f"duty, {names.get(c, c)}" for c in args.cases])
    for prefix in sorted({re.sub(r"_\d+\.", "_N.", name) for name in srams}):
        members = [name for name in srams if re.sub(r"_\d+\.", "_N.", name) == prefix]
        master = srams[members[0]]
        row(f"{prefix} ({len(members)})", [master, f"{args.sram[master]:.1f}"] + [
            f"{100 * min(figures[c]['duties'][m] for m in members):.1f}% to "
            f"{100 * max(figures[c]['duties'][m] for m in members):.1f}%" for c in args.cases])
    lines.append("")

    lines += [
        "Each SRAM's estimate in mW, its figure at full duty times its measured duty.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    row("SRAM", [names.get(case, case) for case in args.cases])
    for name in sorted(srams, key=lambda name: [int(part) if part.isdigit() else part
                                               for part in re.split(r"(\d+)", name)]):
        row(name, [f"{figures[c]['sram_mw'][name]:.3f}" for c in args.cases])
    lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="folder of the runs, one per case")
    parser.add_argument("--cases", nargs="+", required=True, help="cases of the testbench, full load last")
    parser.add_argument("--tiles", nargs="+", required=True)
    parser.add_argument("--tile", required=True, help="the tile given alone in the table")
    parser.add_argument("--netlists", required=True, help="folder of the simulated netlists")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--sram", nargs="+", required=True, help="MACRO=mW at an enable every cycle")
    parser.add_argument("--limit", nargs="*", default=[], help="CASE=most percent of full load")
    parser.add_argument("--out", help="table (.rst)")
    parser.add_argument("--macro-power", help="full-load power of each macro instance (CSV, W)")
    args = parser.parse_args()
    args.sram = {name: float(value) for name, value in (item.split("=") for item in args.sram)}
    args.limit = {name: float(value) for name, value in (item.split("=") for item in args.limit)}

    try:
        layouts = check_layouts(args)
        srams = read_srams(args.top_def, list(args.sram))
        figures = measure(args, srams)
    except Failure as failure:
        print(f"POWER FAIL {failure}")
        return 1

    full = args.cases[-1]
    checks = {}
    for case in args.cases:
        block = cells(figures[case]["top"]) + sum(cells(power) for power in figures[case]["tiles"].values())
        checks[case] = {"block": block}
    for case in args.cases:
        checks[case]["share"] = 100 * checks[case]["block"] / checks[full]["block"]

    if args.macro_power:
        with open(args.macro_power, "w") as out:
            for tile, power in sorted(figures[full]["tiles"].items()):
                out.write(f"{tile},{power['Total'][3] * 1e-3:.6e}\n")
            for name, milliwatts in sorted(figures[full]["sram_mw"].items()):
                out.write(f"{name},{milliwatts * 1e-3:.6e}\n")

    failed = 0
    for case in args.cases:
        print(f"{case}: tile {args.tile} {cells(figures[case]['tiles'][args.tile]):.3f} mW, "
              f"top {cells(figures[case]['top']):.3f} mW, block cells {checks[case]['block']:.3f} mW "
              f"({checks[case]['share']:.1f}% of {full}), SRAMs {sum(figures[case]['sram_mw'].values()):.3f} mW "
              "(estimate)")
        if case in args.limit:
            passed = checks[case]["share"] <= args.limit[case]
            failed += not passed
            print(f"POWER {'PASS' if passed else 'FAIL'} {case}: {checks[case]['share']:.1f}% of {full}, "
                  f"limit {args.limit[case]:.0f}%")
    for case in args.limit:
        if case not in args.cases:
            print(f"POWER FAIL {case}: no such run")
            failed += 1

    if args.out:
        with open(args.out, "w") as out:
            out.write(table(args, figures, srams, checks, layouts))
        print(f"table in {args.out}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
