import argparse
import fnmatch
import os
import re
import sys
import tomllib

import numpy
import odb

physical_only = ("TAPCELL", "FILLER", "DECAP")
repeaters = ("BUF", "INV", "HB")
lockups = ("DLL",)
layer_order = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1


def load(def_file, lef_files):
    db = odb.dbDatabase.create()
    for lef in lef_files:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), def_file)
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def distance(first, second):
    return ((first[0] - second[0]) ** 2 + (first[1] - second[1]) ** 2) ** 0.5


def cell_area(block):
    total = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(physical_only):
            continue
        total += microns(block, master.getWidth()) * microns(block, master.getHeight())
    return total


def pin_side(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    gaps = {
        "left": box.xMin() - die.xMin(),
        "right": die.xMax() - box.xMax(),
        "bottom": box.yMin() - die.yMin(),
        "top": die.yMax() - box.yMax(),
    }
    return min(gaps, key=gaps.get)


def pin_layer(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            return box.getTechLayer().getName()
    return None


def bit_of(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else None


def check_settings(report, targets, settings):
    plan = targets["floorplan"]
    if "utilization_percent" in plan:
        value = settings.get("START_UTILIZATION", "unset")
        report.item("setting START_UTILIZATION", value != "unset" and float(value) == plan["utilization_percent"],
                    f"{value} against {plan['utilization_percent']}%")
    lowest = layer_order.index(settings["MIN_ROUTING_LAYER"])
    highest = layer_order.index(settings["MAX_ROUTING_LAYER"])
    report.item("setting routing layers",
                lowest >= layer_order.index(plan["lowest_routing_layer"])
                and highest == layer_order.index(plan["highest_routing_layer"]),
                f"{settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']} within "
                f"{plan['lowest_routing_layer']} to {plan['highest_routing_layer']}")
    if "scan" in targets:
        value = settings.get("SCAN_CHAINS", "unset")
        report.item("setting SCAN_CHAINS", value == str(targets["scan"]["chains"]),
                    f"{value} against {targets['scan']['chains']}")


def check_floorplan(report, targets, block):
    plan = targets["floorplan"]
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    utilization = 100 * cell_area(block) / core_area
    if "utilization_percent" in plan:
        report.item("starting utilization",
                    abs(utilization - plan["utilization_percent"]) <= plan["utilization_tolerance"],
                    f"{utilization:.1f}% of {core_area:.0f} um2 against {plan['utilization_percent']}%")
    die = block.getDieArea()
    aspect = max(die.dx(), die.dy()) / min(die.dx(), die.dy())
    if "aspect_ratio_max" in plan:
        report.item("die aspect ratio", aspect <= plan["aspect_ratio_max"],
                    f"{microns(block, die.dx()):.2f} x {microns(block, die.dy()):.2f} um, {aspect:.3f}")
    highest = -1
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and layer.getName() in layer_order:
                    highest = max(highest, layer_order.index(layer.getName()))
    report.item("power grid top layer", highest == layer_order.index(plan["highest_power_layer"]),
                f"{layer_order[highest] if highest >= 0 else 'none'} against {plan['highest_power_layer']}")


def check_pins(report, targets, block):
    plan = targets["floorplan"]
    die = block.getDieArea()
    core = block.getCoreArea()
    edge = int(os.environ.get("CUBE_EDGE", "0"))
    keepout = plan["corner_keepout_um"] * block.getDbUnitsPerMicron()
    wrong_side, wrong_layer, unclaimed, in_corner, wrong_row = [], [], [], [], []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        rules = [rule for rule in targets["pins"] if any(fnmatch.fnmatchcase(name, p) for p in rule["ports"])]
        if len(rules) != 1:
            unclaimed.append(name)
            continue
        rule = rules[0]
        if not bterm.getBPins():
            wrong_side.append(f"{name} unplaced")
            continue
        side = pin_side(block, bterm)
        if side != rule["side"]:
            wrong_side.append(f"{name} on {side}")
        if pin_layer(bterm) not in rule["layers"]:
            wrong_layer.append(f"{name} on {pin_layer(bterm)}")
        box = bterm.getBBox()
        along = (box.xMin() + box.xMax()) // 2 if side in ("top", "bottom") else (box.yMin() + box.yMax()) // 2
        low, high = (die.xMin(), die.xMax()) if side in ("top", "bottom") else (die.yMin(), die.yMax())
        if along - low < keepout or high - along < keepout:
            in_corner.append(name)
        if edge and "row_of_bit" in rule and fnmatch.fnmatchcase(name, rule["row_of_bit"]):
            row = (along - core.yMin()) * edge // core.dy()
            if row != bit_of(name) % edge:
                wrong_row.append(f"{name} in row {row}")
    report.item("pins claimed by one side", not unclaimed, ", ".join(unclaimed[:8]) or "all")
    report.item("pin sides", not wrong_side, ", ".join(wrong_side[:8]) or "all as planned")
    report.item("pin layers", not wrong_layer, ", ".join(wrong_layer[:8]) or "all as planned")
    report.item("corner keep-out", not in_corner, ", ".join(in_corner[:8]) or "no pin within "
                f"{plan['corner_keepout_um']} um of a corner")
    if edge:
        report.item("face bits by array row", not wrong_row, ", ".join(wrong_row[:8]) or "every bit at its row")
    if "clock" in targets:
        clock = targets["clock"]
        box = block.findBTerm(clock["port"]).getBBox()
        offset = microns(block, abs((box.xMin() + box.xMax()) - (die.xMin() + die.xMax())) / 2)
        report.item("clock pin", pin_side(block, block.findBTerm(clock["port"])) == clock["middle_of"]
                    and offset <= clock["tolerance_um"], f"{offset:.2f} um from the middle of the {clock['middle_of']} edge")


def check_placement(report, targets, block):
    core = block.getCoreArea()
    outside = []
    for inst in block.getInsts():
        box = inst.getBBox()
        if inst.getMaster().isBlock():
            continue
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            outside.append(inst.getName())
    report.item("cells inside the core", not outside, ", ".join(outside[:8]) or "all")
    for rule in targets.get("macros", []):
        for inst in block.getInsts():
            if inst.getMaster().isBlock() and fnmatch.fnmatchcase(inst.getName(), rule["instances"]):
                report.item(f"orientation of {inst.getName()}", inst.getOrient() in rule["orientations"],
                            f"{inst.getOrient()} against {', '.join(rule['orientations'])}")
    if "channels" in targets:
        channels = targets["channels"]
        boxes = [inst.getBBox() for inst in block.getInsts()
                 if inst.getMaster().isBlock() and fnmatch.fnmatchcase(inst.getName(), channels["instances"])]
        widths = []
        for first in boxes:
            east = [second.xMin() - first.xMax() for second in boxes
                    if second.xMin() >= first.xMax()
                    and min(first.yMax(), second.yMax()) > max(first.yMin(), second.yMin())]
            north = [second.yMin() - first.yMax() for second in boxes
                     if second.yMin() >= first.yMax()
                     and min(first.xMax(), second.xMax()) > max(first.xMin(), second.xMin())]
            gaps_by_direction = {"east": east, "north": north}
            widths += [microns(block, min(gaps_by_direction[direction]))
                       for direction in channels.get("directions", ["east", "north"]) if gaps_by_direction[direction]]
        report.item("channel widths", bool(widths) and channels.get("min_um", 0) <= min(widths)
                    and max(widths) <= channels["max_um"],
                    f"{min(widths):.2f} to {max(widths):.2f} um against at most {channels['max_um']} um"
                    if widths else "no channel found")


def reached(net, flops):
    found = []
    pending = [net]
    visited = set()
    while pending:
        net = pending.pop()
        if net is None or net.getName() in visited:
            continue
        visited.add(net.getName())
        found += [("port", bterm.getName()) for bterm in net.getBTerms()
                  if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal():
                continue
            pin = iterm.getMTerm().getName()
            if pin == "SI" and inst.getName() in flops:
                found.append(("flop", inst))
            elif inst.getMaster().getName().startswith(repeaters + lockups) and pin in ("A", "D"):
                pending += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
            elif inst.getMaster().isBlock() and pin.startswith("scan_in["):
                # a hardened block's own chain, from its scan_in pin to the scan_out pin of the same index
                found.append(("block", inst.findITerm(pin.replace("scan_in", "scan_out"))))
    return found


def check_scan(report, targets, block, used):
    flops = {inst.getName() for inst in block.getInsts() if inst.findITerm("SI") is not None}
    lengths = []
    seen = set()
    problems = []
    segments = {}
    for chain in range(targets["scan"]["chains"]):
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        length = 0
        while True:
            found = reached(net, flops)
            if len(found) != 1:
                problems.append(f"chain {chain} branches or stops after {length} flops")
                break
            kind, item = found[0]
            if kind == "port":
                if item != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends at {item}")
                break
            if kind == "block":
                name = f"{item.getInst().getName()}/{item.getMTerm().getName()}"
                if name in seen:
                    problems.append(f"chain {chain} passes {name} twice")
                    break
                seen.add(name)
                segments[chain] = segments.get(chain, 0) + 1
                net = item.getNet()
                continue
            if item.getName() in seen:
                problems.append(f"chain {chain} loops at {item.getName()}")
                break
            seen.add(item.getName())
            length += 1
            net = item.findITerm("QN").getNet()
        lengths.append(length)
    # Spare flops are tied off and stay off the chains, so that a metal-only
    # ECO can take one into use without cutting a chain.
    spares = {name for name in flops - seen if is_spare_flop(block.findInst(name), used)}
    spares_used = len(spares & set(used))
    missing = sorted(flops - seen - spares)
    block_chains = [inst.getName() + "/" + iterm.getMTerm().getName() for inst in block.getInsts()
                    if inst.getMaster().isBlock() for iterm in inst.getITerms()
                    if iterm.getMTerm().getName().startswith("scan_out[")]
    missing_blocks = len(set(block_chains) - seen)
    through = sorted(set(segments.get(chain, 0) for chain in range(targets["scan"]["chains"])))
    report.item("scan chains", not problems and not missing and missing_blocks == 0,
                f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {len(missing)} flops on none"
                + (f" ({', '.join(missing[:4])})" if missing else "")
                + (f", {len(spares)} spare flops tied off and kept off the chains for metal-only ECOs" if spares else "")
                + (f" ({spares_used} of them used by the ECO)" if spares_used else "")
                + (f", through {'/'.join(map(str, through))} block chains each, {missing_blocks} block chains on none"
                   if block_chains else "")
                + (f"; {'; '.join(problems[:4])}" if problems else ""))
    mean = sum(lengths) / len(lengths)
    spread = 100 * (max(lengths) - min(lengths)) / mean if mean else 100
    report.item("scan chain balance", spread <= targets["scan"]["balance_percent"],
                f"{spread:.1f}% between the longest and the shortest chain")


def clock_source(net):
    """The cell that drives a clock pin's net, through repeaters, or the name of a port."""
    while net is not None:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return net.getBTerms()[0].getName() if net.getBTerms() else "none"
        inst = drivers[0].getInst()
        if not inst.getMaster().getName().startswith(repeaters):
            return inst
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return "none"


spare_name = re.compile(r"spare_(full|gate)_(\d+)_(.+)$")
spare_gate_masters = {"inv": "INV", "nand": "NAND2", "nor": "NOR2", "aoi": "AOI22", "oai": "OAI22",
                      "xor": "XOR2", "buf": "BUF"}


def spare_role(name):
    """The group and the role of a spare cell, from its name: tie, gate, flop or clock gate."""
    found = spare_name.match(name)
    if not found:
        return None
    kind, index, rest = found.groups()
    if rest == "tie":
        role = "tie"
    elif rest == "icg":
        role = "clock gate"
    elif re.fullmatch(r"flop_\d+", rest):
        role = "flop"
    elif re.fullmatch(r"[a-z]+_\d+", rest) and rest.split("_")[0] in spare_gate_masters:
        role = "gate"
    else:
        role = "unknown"
    return f"spare_{kind}_{index}", kind, role


def tie_low_driver(net):
    if net is None:
        return None
    drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) == 1 and not net.getBTerms() and drivers[0].getMaster().getName().startswith("TIELO"):
        return drivers[0]
    return None


def is_spare_flop(inst, used=()):
    """A spare flop by name and by structure: D, SI and SE tied low, clocked by a spare clock gate.
    A spare flop that the ECO's list names counts by its name alone."""
    role = spare_role(inst.getName())
    if role is None or role[1:] != ("full", "flop"):
        return False
    if inst.getName() in used:
        return True
    if any(inst.findITerm(pin) is None or tie_low_driver(inst.findITerm(pin).getNet()) is None
           for pin in ("D", "SI", "SE")):
        return False
    source = clock_source(inst.findITerm("CLK").getNet())
    return not isinstance(source, str) and spare_role(source.getName()) == (role[0], "full", "clock gate")


def has_load(iterm):
    net = iterm.getNet()
    if net is None:
        return False
    return bool(net.getBTerms()) or any(other.isInputSignal() for other in net.getITerms())


def check_spares(report, targets, block, used):
    rule = targets["spares"]
    groups = {}
    problems = []
    for inst in block.getInsts():
        role = spare_role(inst.getName())
        if role is None:
            continue
        group, kind, cell_role = role
        groups.setdefault(group, {"kind": kind, "tie": [], "gate": [], "flop": [], "clock gate": []})
        if cell_role == "unknown":
            problems.append(f"{inst.getName()} has no spare role")
            continue
        groups[group][cell_role].append(inst)

    # counts
    full = [name for name, group in groups.items() if group["kind"] == "full"]
    gate_only = [name for name, group in groups.items() if group["kind"] == "gate"]
    report.item("spare groups", len(full) == rule["full_groups"] and len(gate_only) == rule["gate_groups"],
                f"{len(full)} full groups against {rule['full_groups']}, "
                f"{len(gate_only)} gate-only groups against {rule['gate_groups']}")
    expected = {
        "full": {"tie": 1, "gate": rule["gates_per_full_group"], "flop": rule["flops_per_full_group"],
                 "clock gate": rule["clock_gates_per_full_group"]},
        "gate": {"tie": 1, "gate": rule["gates_per_gate_group"], "flop": 0, "clock gate": 0},
    }
    totals = {role: sum(len(group[role]) for group in groups.values()) for role in ("gate", "flop", "clock gate", "tie")}
    wrong_size = [f"{name} has " + ", ".join(f"{role} {len(group[role])}" for role in expected[group["kind"]])
                  for name, group in sorted(groups.items())
                  if any(len(group[role]) != count for role, count in expected[group["kind"]].items())]
    report.item("spare cells", bool(groups) and not wrong_size,
                f"{totals['gate']} gates, {totals['flop']} flops, {totals['clock gate']} clock gates, "
                f"{totals['tie']} tie cells in {len(groups)} groups"
                + (f"; {'; '.join(wrong_size[:6])}" if wrong_size else ""))

    # structure of each group
    always_on = block.findInst(rule["always_on_gate"])
    if always_on is None:
        problems.append(f"no always-on clock gate {rule['always_on_gate']}")
    clock_port = rule.get("pclk_port")
    pclk_groups = []
    for name, group in sorted(groups.items()):
        cells = group["tie"] + group["gate"] + group["flop"] + group["clock gate"]
        for inst in cells:
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
                problems.append(f"{inst.getName()} is {inst.getPlacementStatus()}, not FIXED")
        for inst in group["gate"]:
            prefix = spare_gate_masters[spare_name.match(inst.getName()).group(3).split("_")[0]]
            if not inst.getMaster().getName().startswith(prefix):
                problems.append(f"{inst.getName()} is a {inst.getMaster().getName()}, not {prefix}")
        for inst in group["flop"]:
            if not inst.getMaster().getName().startswith("SDFH"):
                problems.append(f"{inst.getName()} is a {inst.getMaster().getName()}, not a scan flop")
        for inst in group["clock gate"]:
            if not inst.getMaster().getName().startswith("ICG"):
                problems.append(f"{inst.getName()} is a {inst.getMaster().getName()}, not a clock gate")
        if len(group["tie"]) != 1 or not group["tie"][0].getMaster().getName().startswith("TIELO"):
            problems.append(f"{name} has no single TIELO tie cell")
            continue
        tie = group["tie"][0]
        tie_net = block.findNet(f"{name}_lo")
        driver = tie_low_driver(tie_net)
        if driver is None or driver.getName() != tie.getName():
            problems.append(f"{name}_lo is not driven by {tie.getName()} alone")
            continue

        # every unused input tied to the group's own tie net, and nothing
        # else on it but the pins that the ECO's list leaves there
        unused = {role: [inst for inst in group[role] if inst.getName() not in used]
                  for role in ("gate", "flop", "clock gate")}
        tied = {(inst.getName(), pin) for inst in unused["gate"] for pin in
                [iterm.getMTerm().getName() for iterm in inst.getITerms() if iterm.isInputSignal()]}
        tied |= {(inst.getName(), pin) for inst in unused["flop"] for pin in ("D", "SI", "SE")}
        tied |= {(inst.getName(), pin) for inst in unused["clock gate"] for pin in ("ENA", "SE")}
        for inst_name, pin in sorted(tied):
            net = block.findInst(inst_name).findITerm(pin).getNet()
            if net is None or net.getId() != tie_net.getId():
                problems.append(f"{inst_name}/{pin} on {net.getName() if net else 'no net'}, not {tie_net.getName()}")
        listed = {(inst_name, pin) for inst_name, cell in used.items()
                  for pin, net_name in cell["pins"].items() if net_name == tie_net.getName()}
        allowed = tied | listed
        for iterm in tie_net.getITerms():
            if iterm.isInputSignal() and (iterm.getInst().getName(), iterm.getMTerm().getName()) not in allowed:
                problems.append(f"{tie_net.getName()} also drives {iterm.getInst().getName()}/{iterm.getMTerm().getName()}")

        # unused outputs left open
        for inst in unused["gate"] + unused["flop"]:
            for iterm in inst.getITerms():
                if iterm.isOutputSignal() and has_load(iterm):
                    problems.append(f"{inst.getName()}/{iterm.getMTerm().getName()} drives {iterm.getNet().getName()}")

        # clocks
        for inst in group["flop"]:
            source = clock_source(inst.findITerm("CLK").getNet())
            if isinstance(source, str) or source.getName() not in [gate.getName() for gate in group["clock gate"]]:
                problems.append(f"{inst.getName()} is clocked from "
                                f"{source if isinstance(source, str) else source.getName()}, not its group's clock gate")
        for inst in group["clock gate"]:
            source = clock_source(inst.findITerm("CLK").getNet())
            if clock_port is not None and source == clock_port:
                pclk_groups.append(inst)
            elif isinstance(source, str) or always_on is None or source.getName() != always_on.getName():
                problems.append(f"{inst.getName()} is clocked from "
                                f"{source if isinstance(source, str) else source.getName()}, not the always-on branch")
    if not groups:
        problems.append("no spare group")
    held = "unused spares tied off with outputs open" if used else "tied off, outputs open"
    report.item("spare group structure", not problems,
                "; ".join(problems[:8]) + (f" and {len(problems) - 8} more" if len(problems) > 8 else "")
                if problems else f"{len(groups)} groups fixed, {held}, clocked from the always-on branch"
                + (f" or {clock_port}" if clock_port else ""))
    if "pclk_groups" in rule:
        detail = f"{len(pclk_groups)} against {rule['pclk_groups']}"
        apb_flops = [inst for inst in block.getInsts() if inst.findITerm("SI") is not None
                     and not spare_role(inst.getName()) and clock_source(inst.findITerm("CLK").getNet()) == clock_port]
        for gate in pclk_groups:
            if apb_flops:
                nearest = min(distance(centre(gate), centre(inst)) for inst in apb_flops)
                detail += f", {gate.getName()} {microns(block, nearest):.1f} um from the nearest {clock_port} flop"
        report.item(f"spare groups on {clock_port}", len(pclk_groups) == rule["pclk_groups"], detail)


def check_spare_distance(report, targets, block, used):
    rule = targets["spares"]
    spares = {"gate": [], "flop": []}
    for inst in block.getInsts():
        role = spare_role(inst.getName())
        if role is not None and role[2] in spares and inst.getName() not in used:
            spares[role[2]].append(centre(inst))
    logic = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(physical_only)
             and spare_role(inst.getName()) is None and inst.isPlaced()]
    points = numpy.array([centre(inst) for inst in logic], dtype=float)
    for role, bound_key in (("gate", "max_gate_distance_um"), ("flop", "max_flop_distance_um")):
        if not spares[role] or not logic:
            report.item(f"distance to a spare {role}", False, f"no spare {role} or no logic cell placed")
            continue
        sites = numpy.array(spares[role], dtype=float)
        nearest = numpy.concatenate([
            numpy.sqrt(((chunk[:, None, :] - sites[None, :, :]) ** 2).sum(axis=2)).min(axis=1)
            for chunk in numpy.array_split(points, max(1, len(points) // 2000))])
        farthest = int(nearest.argmax())
        detail = (f"at most {microns(block, nearest[farthest]):.1f} um, Euclidean between cell centres, "
                  f"from {logic[farthest].getName()}, mean {microns(block, nearest.mean()):.1f} um over {len(logic)} cells")
        if used:
            detail += f", to the {len(spares[role])} unused spare {role}s only"
        if bound_key in rule:
            report.item(f"distance to a spare {role}", microns(block, nearest[farthest]) <= rule[bound_key],
                        f"{detail}, against at most {rule[bound_key]} um")
        else:
            print(f"FIGURE distance to a spare {role}: {detail}")


def read_spares_used(path):
    """The ECO's list of used spare cells: instance, cell, pin and net on each line, tab-separated."""
    cells = {}
    problems = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return cells, [f"{path} unreadable: {error.strerror}"]
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not all(field.strip() == field and field for field in fields):
            problems.append(f"{path}:{number}: not four tab-separated fields: {line!r}")
            continue
        inst_name, cell, pin, net_name = fields
        entry = cells.setdefault(inst_name, {"cell": cell, "pins": {}})
        if entry["cell"] != cell:
            problems.append(f"{path}:{number}: {inst_name} listed as {cell} and as {entry['cell']}")
        if pin in entry["pins"]:
            problems.append(f"{path}:{number}: {inst_name}/{pin} listed twice")
        entry["pins"][pin] = net_name
    if not cells and not problems:
        problems.append(f"{path} lists no spare cell")
    return cells, problems


def spare_kind(name):
    return spare_name.match(name).group(3).split("_")[0]


def check_spares_used(report, block, used, problems):
    """Each listed cell is a spare of the listed cell type, with every pin on its listed net and no other pin."""
    problems = list(problems)
    roles = {"gate": 0, "flop": 0, "clock gate": 0}
    kinds = {}
    groups = set()
    pins = 0
    for inst_name, entry in sorted(used.items()):
        inst = block.findInst(inst_name)
        role = spare_role(inst_name)
        if inst is None:
            problems.append(f"{inst_name} is not in the layout")
            continue
        if role is None or role[2] not in roles:
            problems.append(f"{inst_name} is not a spare gate, flop or clock gate")
            continue
        roles[role[2]] += 1
        kinds[spare_kind(inst_name)] = kinds.get(spare_kind(inst_name), 0) + 1
        groups.add(role[0])
        if inst.getMaster().getName() != entry["cell"]:
            problems.append(f"{inst_name} is a {inst.getMaster().getName()}, listed as {entry['cell']}")
            continue
        present = set()
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                continue
            pin = iterm.getMTerm().getName()
            present.add(pin)
            # an open pin is listed with the net name -
            net = iterm.getNet()
            net_name = net.getName() if net is not None else "-"
            shown = net_name if net is not None else "no net"
            if pin not in entry["pins"]:
                problems.append(f"{inst_name}/{pin} on {shown} is not listed")
            elif entry["pins"][pin] != net_name:
                problems.append(f"{inst_name}/{pin} on {shown}, listed on {entry['pins'][pin]}")
            pins += 1
        for pin in sorted(set(entry["pins"]) - present):
            problems.append(f"{inst_name}/{pin} listed, but {entry['cell']} has no such signal pin")
    kind_list = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    report.item("spares used by the ECO", not problems,
                "; ".join(problems[:8]) + (f" and {len(problems) - 8} more" if len(problems) > 8 else "")
                if problems else f"{len(used)} cells of {len(groups)} spare groups as listed, {pins} pins each on its "
                f"listed net: {roles['gate']} gates, {roles['flop']} flops, {roles['clock gate']} clock gates "
                f"({kind_list})")


def check_spare_stock(report, block, used, module, radius):
    """Unused spare gates and flops of each kind within a radius of a module's cells' centroid."""
    prefixes = (module + ".", module + "/")
    cells = [centre(inst) for inst in block.getInsts()
             if inst.getName().startswith(prefixes) and not inst.getMaster().isBlock()
             and not inst.getMaster().getName().startswith(physical_only)]
    if not cells:
        report.item(f"spare stock near {module}", False, f"no placed cell of {module}")
        return
    middle = (sum(point[0] for point in cells) / len(cells), sum(point[1] for point in cells) / len(cells))
    reach = radius * block.getDbUnitsPerMicron()
    stock = {kind: 0 for kind in list(spare_gate_masters) + ["flop"]}
    groups = set()
    used_near = 0
    for inst in block.getInsts():
        role = spare_role(inst.getName())
        if role is None or role[2] not in ("gate", "flop") or distance(centre(inst), middle) > reach:
            continue
        if inst.getName() in used:
            used_near += 1
            continue
        stock[spare_kind(inst.getName())] += 1
        groups.add(role[0])
    gates = sum(count for kind, count in stock.items() if kind != "flop")
    print(f"FIGURE spare stock near {module}: {gates} unused spare gates within {radius:g} um of the centroid of its "
          f"{len(cells)} cells at ({microns(block, middle[0]):.1f}, {microns(block, middle[1]):.1f}) um, "
          + ", ".join(f"{count} {kind}" for kind, count in stock.items() if kind != "flop")
          + f", in {len(groups)} groups, and {stock['flop']} unused spare flops; "
          f"{len(used)} spares used by the ECO, {used_near} of them within that radius")


def check_cells(report, targets, block, used):
    rule = targets["cells"]
    logic = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(physical_only)]
    slvt = sum(1 for inst in logic if inst.getMaster().getName().endswith("_SL"))
    share = 100.0 * slvt / len(logic) if logic else 100.0
    report.item("SLVT share", share <= rule["slvt_max_percent"],
                f"{share:.1f}% of {len(logic)} cells against at most {rule['slvt_max_percent']}%")

    # A gate whose enable is tied high only buffers the clock, so its flops
    # count as ungated. A spare gate's enable is tied low until an ECO uses
    # it, and its flops count as gated.
    gated = 0
    spares_gated = 0
    flops = [inst for inst in logic if inst.findITerm("SI") is not None or inst.getMaster().getName().startswith("DFF")]
    spares = {inst.getName() for inst in flops if is_spare_flop(inst, used)}
    for inst in flops:
        source = clock_source(inst.findITerm("CLK").getNet())
        if isinstance(source, str) or not source.getMaster().getName().startswith("ICG"):
            continue
        enable = source.findITerm("ENA").getNet()
        enable_source = clock_source(enable) if enable is not None else "none"
        tied = isinstance(enable_source, str) and enable_source == "none" or (
            not isinstance(enable_source, str) and enable_source.getMaster().getName().startswith("TIEHI"))
        gated += 0 if tied else 1
        spares_gated += 0 if tied or inst.getName() not in spares else 1
    share = 100.0 * gated / len(flops) if flops else 0.0
    report.item("flops behind clock gates", share >= rule["gated_min_percent"],
                f"{gated} of {len(flops)}, {share:.1f}% against at least {rule['gated_min_percent']}%, "
                f"{spares_gated} of {len(spares)} spare flops among the gated")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--targets", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spares-used", metavar="FILE",
                        help="the ECO's used spare cells, a line for each pin: instance, cell, pin and net, "
                        "tab-separated, with - as the net of an open pin")
    parser.add_argument("--stock-near", metavar="MODULE", help="count the unused spares near this module's cells")
    parser.add_argument("--stock-radius", type=float, metavar="UM")
    args = parser.parse_args()
    if (args.stock_near is None) != (args.stock_radius is None):
        parser.error("--stock-near and --stock-radius go together")
    with open(args.targets, "rb") as handle:
        targets = tomllib.load(handle)
    report = Report()
    used, list_problems = read_spares_used(args.spares_used) if args.spares_used else ({}, [])
    check_settings(report, targets, os.environ)
    floorplan = load(args.floorplan, args.lef)
    check_floorplan(report, targets, floorplan)
    placed = load(args.placed, args.lef)
    check_pins(report, targets, placed)
    check_placement(report, targets, placed)
    if "scan" in targets:
        check_scan(report, targets, placed, used)
    if "cells" in targets:
        check_cells(report, targets, placed, used)
    if "spares" in targets:
        check_spares(report, targets, placed, used)
        if args.spares_used:
            check_spares_used(report, placed, used, list_problems)
        check_spare_distance(report, targets, placed, used)
    elif args.spares_used:
        report.item("spares used by the ECO", False, f"{args.targets} has no [spares] targets")
    if args.stock_near:
        check_spare_stock(report, placed, used, args.stock_near, args.stock_radius)
    print(f"{report.failed} failed")
    sys.exit(1 if report.failed else 0)


main()
