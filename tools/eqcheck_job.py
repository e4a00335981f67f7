import argparse
import os
import re
import sys
from pathlib import Path


def remove_outputs(source, target, top, ports):
    text = source.read_text()
    module = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not module:
        sys.exit(f"{source}: no module {top}")
    header_end = text.index(");", module.end())
    start, header, body = text[:module.end()], text[module.end():header_end], text[header_end:]
    for port in ports:
        listed = re.compile(rf"(,\s*{re.escape(port)}(?=\s*$)|(?<![\w$\\.]){re.escape(port)}\s*,)")
        header, count = listed.subn("", header, count=1)
        if count != 1:
            sys.exit(f"{source}: port {port} not in the module header")
        declaration = re.compile(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
        body, count = declaration.subn(rf"\1wire\2{port};", body, count=1)
        if count != 1:
            sys.exit(f"{source}: no output declaration of {port}")
    target.write_text(start + header + body)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--netlist-copy", type=Path, required=True)
    parser.add_argument("--remove-output", nargs="*", default=[])
    parser.add_argument("--reference", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--hold-low", nargs="*", default=[])
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--memory", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--job", type=Path, required=True)
    options = parser.parse_args()

    remove_outputs(options.netlist, options.netlist_copy, options.top, options.remove_output)

    # paths in the job are taken from its own folder
    folder = options.job.parent
    reference = os.path.relpath(options.reference, folder)
    boxes = reference + ".boxes"
    lines = [
        "input_paths:",
        f"  - {quoted([reference, boxes])}",
        f"  - {quoted([os.path.relpath(options.netlist_copy, folder), boxes])}",
        f"verilog_design1_top: '{options.top}'",
        f"verilog_design2_top: '{options.top}'",
        f"liberty_files: {quoted(options.liberty)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(options.clock)}",
    ]

    # Glitches and crossings between the clocks go unchecked with the rule
    # off, which the tool asks for as soon as there is a second clock.
    if len(options.clock) > 1:
        lines.append("control_rule: off")

    if options.hold_low:
        lines.append("constants: {" + ", ".join(f"{name}: 0" for name in options.hold_low) + "}")

    lines += [
        f"hints: {quoted([os.path.relpath(options.stages, folder)])}",
        "report_json: report.json",
        "log_file: detail.log",
        "trace_vcd: difference.vcd",
        f"threads: {options.threads}",
        f"budget_wall_s: {options.wall}",
        f"budget_rss_gb: {options.memory}",
    ]
    options.job.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
