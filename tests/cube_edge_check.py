#!/usr/bin/env python3
"""The tile is hardened with its own CUBE_EDGE default and its floorplan's
CUBE_EDGE setting, and the top instantiates it without a parameter, so all
three must equal the top's default."""
import argparse
import re
import sys
from pathlib import Path


def value(path, pattern):
    found = re.findall(pattern, Path(path).read_text(), re.MULTILINE)
    if len(found) != 1:
        sys.exit(f"CUBE EDGE FAIL: {len(found)} CUBE_EDGE definitions in {path}, expected one")
    return int(found[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="rtl/top/rgd_top.sv")
    parser.add_argument("--tile", default="rtl/tile/rgd_tile.sv")
    parser.add_argument("--config", default="flow/rgd_tile/config.mk")
    args = parser.parse_args()

    parameter = r"^\s*parameter\s+int\s+CUBE_EDGE\s*=\s*(\d+)\b"
    values = {
        args.top: value(args.top, parameter),
        args.tile: value(args.tile, parameter),
        args.config: value(args.config, r"^export\s+CUBE_EDGE\s*=\s*(\d+)\s*$"),
    }
    for path, edge in values.items():
        print(f"{path}: CUBE_EDGE {edge}")
    if len(set(values.values())) != 1:
        print("CUBE EDGE FAIL: the tile's defaults differ from the top's")
        return 1
    print("CUBE EDGE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
