import argparse
import re


def flop_names(chains):
    names = []
    for line in open(chains):
        fields = line.split()
        if len(fields) < 2 or fields[1].startswith("scan_lockup"):
            continue
        names.append(fields[1].replace("\\", ""))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the level")
    parser.add_argument("--macro-chains", help="scan_chains.txt of the hardened tile")
    parser.add_argument("--macro-instances", nargs="*", default=[])
    parser.add_argument("--include", required=True)
    parser.add_argument("--names", required=True)
    args = parser.parse_args()

    paths = flop_names(args.chains)
    if args.macro_instances:
        inner = flop_names(args.macro_chains)
        for instance in args.macro_instances:
            paths += [f"{instance}/{name}" for name in inner]
    if not paths:
        raise SystemExit("no flip-flops in the chain lists")

    # Each flop is read at its QN pin. A name that the netlist lacks stops
    # the compile, so every listed flop is read.
    lines = [f"localparam int FLOPS = {len(paths)};", "", "logic [FLOPS-1:0] flop_state;", "", "task automatic sample_flops();"]
    for index, path in enumerate(paths):
        parts = path.split("/")
        reference = ".".join(parts[:-1] + ["\\" + parts[-1] + " "])
        lines.append(f"  flop_state[{index}] = dut.{reference}.QN;")
    lines.append("endtask")
    open(args.include, "w").write("\n".join(lines) + "\n")
    open(args.names, "w").write("\n".join(re.sub(r"\$_.*", "", path) for path in paths) + "\n")
    print(f"{len(paths)} flip-flops")


if __name__ == "__main__":
    main()
