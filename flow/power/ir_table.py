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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--folder", required=True, help="results of the drop analysis")
    parser.add_argument("--limits", required=True, help="the level's limits file")
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--layout", required=True, help="record of the layout analysed")
    parser.add_argument("--activity-layout", required=True, help="record of the layout that gave the activity")
    parser.add_argument("--sources", required=True, help="how the level is fed, for the table")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        layout = read_layout(args.layout)
        activity_layout = read_layout(args.activity_layout)
        if layout[0] != activity_layout[0]:
            raise Failure(f"the activity comes from {activity_layout[2]} of {activity_layout[1]}, "
                          f"the grid from the one of {layout[1]}")
        limits = tomllib.load(open(args.limits, "rb"))
        limit = limits.get("limits", {}).get("ir_drop_pct")
        if limit is None:
            raise Failure(f"{args.limits}: no ir_drop_pct")
        reports = read_reports(os.path.join(args.folder, "ir.log"))
        rows = []
        for net in ("VDD", "VSS"):
            if net not in reports:
                raise Failure(f"{net}: the grid was not solved")
            report = reports[net]
            ground = net == "VSS"
            if abs(report["Supply voltage"] - (0 if ground else args.volts)) > 1e-6:
                raise Failure(f"{net}: supply {report['Supply voltage']} V")
            if report["Total power"] <= 0:
                raise Failure(f"{net}: no power drawn")
            volts, inst, layer, x, y = worst_node(os.path.join(args.folder, f"{net}.voltage.csv"), ground)
            drop = report["Worstcase IR drop"]
            if abs(volts - report["Supply voltage"]) > drop + 5e-5:
                raise Failure(f"{net}: a node at {volts} V lies beyond the reported worst drop")
            images = sorted(name for name in os.listdir(args.folder) if name.startswith(f"{net}.") and name.endswith(".png"))
            if not images:
                raise Failure(f"{net}: no picture")
            rows.append((net, report, drop, inst, layer, x, y, images))
    except (Failure, OSError, tomllib.TOMLDecodeError) as failure:
        print(f"IR FAIL {failure}")
        return 1

    failed = 0
    lines = [
        f"Static IR drop of {args.level}",
        "=" * len(f"Static IR drop of {args.level}"),
        "",
        f"Static drop of ``{os.path.relpath(layout[2])}`` of {layout[1]} (SHA-1 {layout[0][:12]}) at full-load power, the activity of the testbench's workload run at the "
        f"typical corner. {args.sources} The supply is {args.volts:.2f} V. The limit is the level's share of the drop "
        f"allowed at full-load power, {limit}% of the supply, which is {1.25 * limit:.2f}% at 1.25 times full load, "
        "where the drop is 1.25 times as large.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - net",
        "     - power (mW)",
        "     - worst drop (mV)",
        "     - worst drop",
        "     - at 1.25 times full load",
        "     - limit",
        "     - worst node",
        "     - maps",
    ]
    for net, report, drop, inst, layer, x, y, images in rows:
        percent = 100 * drop / args.volts
        passed = percent <= limit
        failed += not passed
        print(f"IR {'PASS' if passed else 'FAIL'} {args.level} {net}: worst drop {1e3 * drop:.2f} mV, "
              f"{percent:.2f}% of {args.volts:.2f} V, limit {limit}%, at {inst} ({x:.1f}, {y:.1f}) on {layer}")
        lines += [
            f"   * - {net}",
            f"     - {1e3 * report['Total power']:.2f}",
            f"     - {1e3 * drop:.2f}",
            f"     - {percent:.2f}%",
            f"     - {1.25 * percent:.2f}%",
            f"     - {limit}%",
            f"     - ``{inst}`` at ({x:.1f}, {y:.1f}) um, {layer}",
            f"     - {', '.join(images)}",
        ]
    lines.append("")
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"table in {args.out}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
