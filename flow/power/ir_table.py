import argparse
import csv
import os
import re
import sys
import tomllib

report_fields = {
    "Net": r"(\S+)",
    "Total power": r"(\S+) W",
    "Supply voltage": r"(\S+) V",
    "Worstcase voltage": r"(\S+) V",
    "Average voltage": r"(\S+) V",
    "Average IR drop": r"(\S+) V",
    "Worstcase IR drop": r"(\S+) V",
    "Percentage drop": r"(\S+) %",
}


class Failure(Exception):
    pass


def read_layout(path):
    if not os.path.exists(path):
        raise Failure(f"{path}: missing")
    fields = open(path).readline().split()
    if len(fields) != 4 or not re.fullmatch(r"[0-9a-f]{40}", fields[0]):
        raise Failure(f"{path}: unread first line")
    return fields[0], f"{fields[1]} {fields[2]}", fields[3]


def read_reports(path):
    if not os.path.exists(path):
        raise Failure(f"{path}: missing")
    text = open(path).read()
    for error in re.findall(r"^(\[ERROR .*|Error: .*)$", text, re.M):
        raise Failure(f"{path}: {error}")
    reports = {}
    for block in re.findall(r"^#+ IR report #+$(.*?)^#+$", text, re.M | re.S):
        values = {}
        for line in block.strip().splitlines():
            name, _, value = (part.strip() for part in line.partition(":"))
            if name not in report_fields:
                if name == "Corner":
                    continue
                raise Failure(f"{path}: unread line: {line}")
            found = re.fullmatch(report_fields[name], value)
            if not found:
                raise Failure(f"{path}: unread line: {line}")
            values[name] = found.group(1) if name == "Net" else float(found.group(1))
        missing = [name for name in report_fields if name not in values]
        if missing:
            raise Failure(f"{path}: IR report without {', '.join(missing)}")
        reports[values["Net"]] = values
    return reports


def worst_node(path, ground):
    if not os.path.exists(path) or os.path.getsize(path) == 0:
        raise Failure(f"{path}: missing or empty")
    worst = None
    with open(path) as nodes:
        for row in csv.DictReader(nodes):
            volts = float(row["Voltage"])
            if worst is None or (volts > worst[0] if ground else volts < worst[0]):
                worst = (volts, row["Instance"], row["Layer"], float(row["X location"]), float(row["Y location"]))
    if worst is None:
        raise Failure(f"{path}: no node")
    return worst


def read_scale(path):
    """Power scale and scaled cell and macro power that the analysis used, W."""
    text = open(path).read()
    found = re.findall(r"^IR POWER scale (\S+) cells (\S+) W macros (\S+) W given (\S+) W$", text, re.M)
    if len(found) != 1:
        raise Failure(f"{path}: no single IR POWER line")
    return tuple(float(value) for value in found[0])


def read_level(folder, volts, scale):
    """Worst node and report of each supply net of one level's analysis."""
    log = os.path.join(folder, "ir.log")
    if not os.path.exists(log):
        raise Failure(f"{log}: missing")
    used_scale, cell_watts, macro_watts, given_watts = read_scale(log)
    if abs(used_scale - scale) > 1e-9:
        raise Failure(f"{log}: solved at {used_scale} times full load, not {scale}")
    reports = read_reports(log)
    rows = {}
    for net in ("VDD", "VSS"):
        if net not in reports:
            raise Failure(f"{net}: the grid was not solved")
        report = reports[net]
        ground = net == "VSS"
        if abs(report["Supply voltage"] - (0 if ground else volts)) > 1e-6:
            raise Failure(f"{net}: supply {report['Supply voltage']} V")
        if cell_watts + macro_watts <= 0:
            raise Failure(f"{net}: no power drawn")
        # the solver reports only the power given on top of its own
        if abs(report["Total power"] - given_watts) > 1e-2 * (cell_watts + macro_watts):
            raise Failure(f"{net}: the solver took {report['Total power']:.4e} W on top of its own power, "
                          f"{given_watts:.4e} W were given")
        volts_at, inst, layer, x, y = worst_node(os.path.join(folder, f"{net}.voltage.csv"), ground)
        drop = report["Worstcase IR drop"]
        if abs(volts_at - report["Supply voltage"]) > drop + 5e-5:
            raise Failure(f"{net}: a node at {volts_at} V lies beyond the reported worst drop")
        images = sorted(name for name in os.listdir(folder) if name.startswith(f"{net}.") and name.endswith(".png"))
        if not images:
            raise Failure(f"{net}: no picture")
        rows[net] = (report, drop, inst, layer, x, y, images)
    return rows, cell_watts, macro_watts


def read_sram_power(path):
    """Estimated SRAM power of the full-load run, W, from the macro power file."""
    if not path:
        return 0.0
    total = 0.0
    for line in open(path):
        name, watts = line.strip().split(",")
        if "u_tile_" not in name:
            total += float(watts)
    return total


def level_table(args):
    layout = read_layout(args.layout)
    activity_layout = read_layout(args.activity_layout)
    if layout[0] != activity_layout[0]:
        raise Failure(f"the activity comes from {activity_layout[2]} of {activity_layout[1]}, "
                      f"the grid from the one of {layout[1]}")
    limits = tomllib.load(open(args.limits, "rb"))
    limit = limits.get("limits", {}).get("ir_drop_pct")
    if limit is None:
        raise Failure(f"{args.limits}: no ir_drop_pct")
    rows, cell_watts, macro_watts = read_level(args.folder, args.volts, args.scale)
    sram_watts = args.scale * read_sram_power(args.macro_power)

    macros = f", of which {1e3 * macro_watts:.2f} mW is in macros" if macro_watts > 0 else ""
    title = f"Static IR drop of {args.level}"
    estimate = ""
    if sram_watts > 0:
        estimate = (f" Of that power {1e3 * sram_watts:.2f} mW is the SRAMs' estimate from the specification's "
                    "figures and their enable duty, so the figures of this level are estimates.")
    lines = [
        title,
        "=" * len(title),
        "",
        f"Static drop of ``{os.path.relpath(layout[2])}`` of {layout[1]} (SHA-1 {layout[0][:12]}) at {args.scale:g} "
        "times full-load power, the activity of the testbench's workload run at the typical corner with every "
        f"cell's power scaled. {args.sources} The supply is {args.volts:.2f} V. The grid draws "
        f"{1e3 * (cell_watts + macro_watts):.2f} mW{macros}.{estimate} "
        f"The limit is the level's share of the drop, {limit}% of the supply at full-load power, which is "
        f"{args.scale * limit:.2f}% at {args.scale:g} times full load.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - net",
        "     - power (mW)",
        "     - worst drop (mV)",
        "     - worst drop",
        "     - limit",
        "     - at full load",
        "     - worst node",
        "     - maps",
    ]
    failed = 0
    for net in ("VDD", "VSS"):
        report, drop, inst, layer, x, y, images = rows[net]
        percent = 100 * drop / args.volts
        passed = percent <= args.scale * limit
        failed += not passed
        print(f"IR {'PASS' if passed else 'FAIL'} {args.level} {net}: worst drop {1e3 * drop:.2f} mV, "
              f"{percent:.2f}% of {args.volts:.2f} V at {args.scale:g} times full load, limit "
              f"{args.scale * limit:.2f}%, at {inst} ({x:.1f}, {y:.1f}) on {layer}")
        lines += [
            f"   * - {net}",
            f"     - {1e3 * (cell_watts + macro_watts):.2f}",
            f"     - {1e3 * drop:.2f}",
            f"     - {percent:.2f}%",
            f"     - {args.scale * limit:.2f}%",
            f"     - {percent / args.scale:.2f}%",
            f"     - ``{inst}`` at ({x:.1f}, {y:.1f}) um, {layer}",
            f"     - {', '.join(images)}",
        ]
    lines.append("")
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"table in {args.out}")
    return failed


def sum_table(args):
    levels = dict(item.split("=", 1) for item in args.sum)
    found = {level: read_level(folder, args.volts, args.scale) for level, folder in levels.items()}
    title = "Static IR drop of the hierarchy"
    lines = [
        title,
        "=" * len(title),
        "",
        f"The drops of the levels add, since a tile's grid hangs from the top's. Each is its worst node at "
        f"{args.scale:g} times full-load power, and the sum is held to {args.sum_limit:g}% of the "
        f"{args.volts:.2f} V supply on each rail. The top's figures rest on the SRAMs' power estimate.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - net",
    ] + [f"     - {level} (mV)" for level in levels] + [
        "     - sum (mV)",
        "     - sum",
        "     - limit",
    ]
    failed = 0
    for net in ("VDD", "VSS"):
        drops = [found[level][0][net][1] for level in levels]
        percent = 100 * sum(drops) / args.volts
        passed = percent <= args.sum_limit
        failed += not passed
        print(f"IR {'PASS' if passed else 'FAIL'} sum {net}: "
              + " + ".join(f"{level} {1e3 * drop:.2f} mV" for level, drop in zip(levels, drops))
              + f" = {1e3 * sum(drops):.2f} mV, {percent:.2f}%, limit {args.sum_limit:g}%")
        lines += [f"   * - {net}"] + [f"     - {1e3 * drop:.2f}" for drop in drops] + [
            f"     - {1e3 * sum(drops):.2f}",
            f"     - {percent:.2f}%",
            f"     - {args.sum_limit:g}%",
        ]
    lines.append("")
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"table in {args.out}")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level")
    parser.add_argument("--folder", help="results of the drop analysis")
    parser.add_argument("--limits", help="the level's limits file")
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--scale", type=float, required=True, help="multiple of full-load power solved")
    parser.add_argument("--layout", help="record of the layout analysed")
    parser.add_argument("--activity-layout", help="record of the layout that gave the activity")
    parser.add_argument("--sources", help="how the level is fed, for the table")
    parser.add_argument("--macro-power", help="full-load macro power file, for the SRAM estimate")
    parser.add_argument("--sum", nargs="+", help="LEVEL=FOLDER of every level whose drops add")
    parser.add_argument("--sum-limit", type=float, help="percent of the supply for the sum")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.sum:
        needed = {"--sum-limit": args.sum_limit}
    else:
        needed = {"--level": args.level, "--folder": args.folder, "--limits": args.limits, "--layout": args.layout,
                  "--activity-layout": args.activity_layout, "--sources": args.sources}
    missing = [name for name, value in needed.items() if value is None]
    if missing:
        parser.error(f"missing {', '.join(missing)}")
    try:
        failed = sum_table(args) if args.sum else level_table(args)
    except (Failure, OSError, ValueError, tomllib.TOMLDecodeError) as failure:
        print(f"IR FAIL {failure}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
