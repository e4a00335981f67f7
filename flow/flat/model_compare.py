import argparse
import os
import re
import sys

checks = {"SS": "setup", "FF": "hold"}
header_line = re.compile(r"^port paths of (\S+) in (\S+), (flat|model) view, (\S+)$")
row_line = re.compile(r"^(\S+)\s+(input|output|bidirect)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$")
end_line = re.compile(r"^END (\d+) pins, (\d+) timed$")


class Failure(Exception):
    pass


def slack(text, path, count):
    if text == "INF":
        return None
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{path}:{count}: unread slack {text}")


def read_paths(path, view, corner):
    if not os.path.exists(path):
        raise Failure(f"{path}: missing")
    with open(path) as report:
        lines = report.read().splitlines()
    if len(lines) < 4:
        raise Failure(f"{path}: too short")
    header = header_line.match(lines[0])
    if not header or header.group(3) != view or header.group(4) != corner:
        raise Failure(f"{path}: not the {view} view at {corner}: {lines[0]}")
    if not lines[1].startswith("tile: "):
        raise Failure(f"{path}: no line naming the tile's view")
    source = lines[1][len("tile: "):]
    if not lines[2].split()[:2] == ["pin", "dir"]:
        raise Failure(f"{path}: no column header")
    pins = {}
    end = None
    for count, line in enumerate(lines[3:], 4):
        if end:
            raise Failure(f"{path}:{count}: line after the end: {line}")
        end = end_line.match(line)
        if end:
            continue
        row = row_line.match(line)
        if not row:
            raise Failure(f"{path}:{count}: unread line: {line}")
        name, direction = row.group(1), row.group(2)
        if name in pins:
            raise Failure(f"{path}:{count}: {name} twice")
        pins[name] = {
            "direction": direction,
            "setup": slack(row.group(3), path, count),
            "hold": slack(row.group(4), path, count),
            "setup_at": row.group(5),
            "hold_at": row.group(6),
        }
    if not end:
        raise Failure(f"{path}: cut short, no END line")
    timed = sum(1 for pin in pins.values() if pin["setup"] is not None or pin["hold"] is not None)
    if int(end.group(1)) != len(pins) or int(end.group(2)) != timed:
        raise Failure(f"{path}: END counts {end.group(1)} pins and {end.group(2)} timed, the table "
                      f"{len(pins)} and {timed}")
    return source, pins


def kind(name):
    port = name.split("/")[-1]
    if port.startswith("face_"):
        return "face"
    if port.startswith("scan_"):
        return "scan"
    return "spine"


def compare(corner, check, flat, model, optimism, pessimism):
    """Pairs of slacks by tile pin, and every pin that cannot be paired."""
    problems = []
    pairs = []
    untimed = []
    for name in sorted(set(flat) | set(model)):
        if name not in model:
            problems.append(f"{name}: in the flat view only")
            continue
        if name not in flat:
            problems.append(f"{name}: in the model only")
            continue
        if flat[name]["direction"] != model[name]["direction"]:
            problems.append(f"{name}: {flat[name]['direction']} flat, {model[name]['direction']} in the model")
            continue
        flat_slack = flat[name][check]
        model_slack = model[name][check]
        if flat_slack is None and model_slack is None:
            untimed.append(name)
            continue
        if flat_slack is None or model_slack is None:
            timed_in = "flat" if model_slack is None else "model"
            problems.append(f"{name}: {check} timed in the {timed_in} view only")
            continue
        pairs.append((name, flat_slack, model_slack, model_slack - flat_slack))
    if not pairs:
        problems.append(f"no {check} path was timed in both views")
    for name, flat_slack, model_slack, difference in pairs:
        if difference > optimism or difference < -pessimism:
            problems.append(f"{name}: model {model_slack:.1f} ps against flat {flat_slack:.1f} ps, "
                            f"{difference:+.1f} ps, outside +{optimism:g} to -{pessimism:g} ps")
        if model_slack >= 0 > flat_slack:
            problems.append(f"{name}: the model meets {check} ({model_slack:.1f} ps) where flat timing fails "
                            f"({flat_slack:.1f} ps)")
    return pairs, untimed, problems


def section(corner, check, flat_source, model_source, pairs, untimed, problems, optimism, pessimism):
    lines = [
        f"{corner}, {check}",
        f"model: {model_source}",
        f"flat: {flat_source}",
        f"tile pins timed in both views: {len(pairs)}, untimed in both (tied or held by case analysis): {len(untimed)}",
        "difference is model slack less flat slack, so a positive one is optimism of the model",
        "",
        f"{'paths':8} {'pins':>5} {'worst flat':>11} {'worst model':>12} {'most optimistic':>16} "
        f"{'most pessimistic':>17} {'largest':>8}",
    ]
    for group in ("face", "spine", "scan", "all"):
        members = [pair for pair in pairs if group == "all" or kind(pair[0]) == group]
        if not members:
            continue
        differences = [pair[3] for pair in members]
        lines.append(f"{group:8} {len(members):5d} {min(p[1] for p in members):11.1f} "
                     f"{min(p[2] for p in members):12.1f} {max(differences):16.1f} {min(differences):17.1f} "
                     f"{max(abs(value) for value in differences):8.1f}")
    lines.append("")
    if pairs:
        largest = max(pairs, key=lambda pair: abs(pair[3]))
        optimistic = max(pairs, key=lambda pair: pair[3])
        worst = min(pairs, key=lambda pair: pair[1])
        lines += [
            f"largest difference: {largest[3]:+.1f} ps at {largest[0]} (flat {largest[1]:.1f} ps, "
            f"model {largest[2]:.1f} ps), bounds +{optimism:g} ps and -{pessimism:g} ps",
            f"largest optimism: {optimistic[3]:+.1f} ps at {optimistic[0]} (flat {optimistic[1]:.1f} ps)",
            f"worst {check} slack left on a port path: flat {worst[1]:.1f} ps, model {worst[2]:.1f} ps, "
            f"at {worst[0]}",
            f"largest difference against that slack: {abs(largest[3]):.1f} ps to {worst[1]:.1f} ps, "
            f"largest optimism {max(optimistic[3], 0.0):.1f} ps to {worst[1]:.1f} ps",
            "",
            "largest differences (pin, flat, model, difference, in ps)",
        ]
        for name, flat_slack, model_slack, difference in sorted(pairs, key=lambda pair: -abs(pair[3]))[:10]:
            lines.append(f"  {name:34} {flat_slack:9.1f} {model_slack:9.1f} {difference:+9.1f}")
        lines.append("")
    lines.append(f"{corner} RESULT: {'FAIL' if problems else 'PASS'}")
    for problem in problems[:20]:
        lines.append(f"  {problem}")
    if len(problems) > 20:
        lines.append(f"  and {len(problems) - 20} more")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder of the port path tables")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--model", nargs="+", action="extend", required=True,
                        help="CORNER=Liberty view the model run read")
    parser.add_argument("--optimism", type=float, required=True, help="most slack the model may add, ps")
    parser.add_argument("--pessimism", type=float, required=True, help="most slack the model may take, ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    models = dict(item.split("=", 1) for item in args.model)

    lines = ["Timing model of the tile against flat timing of the port paths", ""]
    failed = False
    sections = 0
    for corner in args.corners:
        try:
            if corner not in checks:
                raise Failure(f"no check is signed off at corner {corner}")
            check = checks[corner]
            flat_source, flat = read_paths(os.path.join(args.reports, f"port_paths_flat_{corner}.txt"), "flat", corner)
            model_source, model = read_paths(os.path.join(args.reports, f"port_paths_model_{corner}.txt"), "model",
                                             corner)
            if os.path.abspath(model_source) != os.path.abspath(models.get(corner, "")):
                raise Failure(f"the model table read {model_source}, not {models.get(corner)}")
            pairs, untimed, problems = compare(corner, check, flat, model, args.optimism, args.pessimism)
        except Failure as failure:
            lines += [f"{corner}", f"{corner} RESULT: FAIL", f"  {failure}", ""]
            failed = True
            continue
        lines += section(corner, check, flat_source, model_source, pairs, untimed, problems, args.optimism,
                         args.pessimism)
        failed |= bool(problems)
        sections += 1
    if sections != len(args.corners):
        failed = True
    lines.append(f"RESULT: {'FAIL' if failed else 'PASS'}")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
