import os
import subprocess
import sys
import time
from pathlib import Path


STEPS = [
    ("model self-test", ["python3", "-m", "model.rgd_model", "--selftest"]),
    ("case files up to date", ["python3", "tests/gen_cases.py", "--check"]),
    ("top reset check, RTL", ["make", "xcheck"]),
    ("CUBE_EDGE defaults", ["make", "cube-edge"]),
    ("tile root-gate assertions", ["make", "gate-check"]),
    ("stage and tile gate closing", ["make", "stage-gate-check"]),
    ("tile function", ["signoff", "run", "signoff/rgd_tile.toml", "--only", "lock,design,bench,mutants,coverage",
                       "--out", "build/ci/rgd_tile_function"]),
    # The top's mutant check, whose proofs take most of half an hour at its
    # patience, runs in make signoff only.
    ("top function", ["signoff", "run", "signoff/rgd_top.toml", "--only", "lock,design,bench,coverage",
                      "--out", "build/ci/rgd_top_function"]),
    ("tile placement", ["make", "place", "LEVEL=rgd_tile"]),
    ("tile layout check", ["make", "check", "LEVEL=rgd_tile"]),
    ("tile layout check, a flop off its chain", ["make", "check-scan-fault", "LEVEL=rgd_tile"]),
    ("tile early sign-off", ["signoff", "run", "signoff/rgd_tile.toml", "--early", "build/rgd_tile/placed.def",
                             "--out", "build/ci/rgd_tile_early"]),
    ("tile reset check, netlist", ["make", "xcheck", "LEVEL=rgd_tile"]),
    ("tile reset check, netlist with a reset removed", ["make", "xcheck-fault", "LEVEL=rgd_tile"]),
    ("tile routing and GDS", ["make", "finish", "LEVEL=rgd_tile"]),
    ("tile routed layout and timing", ["signoff", "run", "signoff/rgd_tile.toml", "--only",
                                       "routing,antenna,slack", "--out", "build/ci/rgd_tile_routed"]),
    ("tile scan shift, routed", ["make", "scan-sim", "LEVEL=rgd_tile", "SCAN_DEF=build/rgd_tile/results/6_final.def"]),
    ("tile scan load and reset, routed", ["make", "scan-reset", "LEVEL=rgd_tile"]),
    ("tile reset check, routed", ["make", "xcheck-routed", "LEVEL=rgd_tile"]),
    ("tile reset check, routed with a reset removed", ["make", "xcheck-routed-fault", "LEVEL=rgd_tile"]),
    ("tile views", ["make", "views", "LEVEL=rgd_tile"]),
    ("top placement", ["make", "place", "LEVEL=rgd_top"]),
    ("top layout check", ["make", "check", "LEVEL=rgd_top"]),
    ("top layout check, a flop off its chain", ["make", "check-scan-fault", "LEVEL=rgd_top"]),
    ("top early sign-off", ["signoff", "run", "signoff/rgd_top.toml", "--early", "build/rgd_top/placed.def",
                            "--out", "build/ci/rgd_top_early"]),
    ("top scan shift, placed", ["make", "scan-sim", "LEVEL=rgd_top"]),
    ("tile equivalence, routed", ["make", "equivalence", "LEVEL=rgd_tile"]),
    ("top routing and GDS", ["make", "finish", "LEVEL=rgd_top"]),
    ("top routed layout and timing", ["signoff", "run", "signoff/rgd_top.toml", "--only",
                                      "routing,antenna,slack", "-j", "4", "--out", "build/ci/rgd_top_routed"]),
    ("top equivalence, routed", ["make", "equivalence", "LEVEL=rgd_top"]),
    ("top reset check, routed", ["make", "xcheck-routed", "LEVEL=rgd_top"]),
    ("top reset check, routed with a reset removed", ["make", "xcheck-routed-fault", "LEVEL=rgd_top"]),
    ("base checksums as released", ["make", "release-check"]),
]

# Every level from a clean checkout to GDS, the whole sign-off of each, and
# the project's own scripts. Each step runs even when an earlier one fails.
SIGNOFF_STEPS = [
    # release 1.2's pin-placed layouts, the starts of both frozen tables
    ("release 1.2 starts", ["make", "release-1.2-starts"]),
    ("top port places as released", ["make", "port-places-check"]),
    ("tile routing and GDS", ["make", "finish", "LEVEL=rgd_tile"]),
    ("tile views", ["make", "views", "LEVEL=rgd_tile"]),
    ("tile sign-off", ["signoff", "run", "signoff/rgd_tile.toml", "-j", "4", "--out", "build/signoff/rgd_tile"]),
    # The release bars of the tile run beside the top's layout and checks.
    ("tile sign-off, release bars", ["signoff", "run", "signoff/rgd_tile.toml", "--release", "-j", "2",
                                     "--out", "build/signoff/rgd_tile_release"], None, "background"),
    ("tile layout check", ["make", "check", "LEVEL=rgd_tile"]),
    ("tile reset check, netlist", ["make", "xcheck", "LEVEL=rgd_tile"]),
    ("tile reset check, netlist with a reset removed", ["make", "xcheck-fault", "LEVEL=rgd_tile"]),
    ("tile reset check, routed", ["make", "xcheck-routed", "LEVEL=rgd_tile"]),
    ("tile reset check, routed with a reset removed", ["make", "xcheck-routed-fault", "LEVEL=rgd_tile"]),
    ("tile root-gate assertions", ["make", "gate-check"]),
    ("CUBE_EDGE defaults", ["make", "cube-edge"]),
    ("tile scan shift, routed", ["make", "scan-sim", "LEVEL=rgd_tile", "SCAN_DEF=build/rgd_tile/results/6_final.def"]),
    ("tile scan load and reset, routed", ["make", "scan-reset", "LEVEL=rgd_tile"]),
    ("tile equivalence, routed", ["make", "equivalence", "LEVEL=rgd_tile"]),
    ("tile endpoints with 20 ps of setup slack", ["make", "endpoint-slack", "LEVEL=rgd_tile"]),
    ("top routing and GDS", ["make", "finish", "LEVEL=rgd_top"]),
    ("base checksums as released", ["make", "release-check"]),
    ("top equivalence, routed", ["make", "equivalence", "LEVEL=rgd_top"]),
    ("top endpoints with 20 ps of setup slack", ["make", "endpoint-slack", "LEVEL=rgd_top"]),
    ("top views", ["make", "views", "LEVEL=rgd_top"]),
    # The top's sign-off runs beside the own scripts that follow, which read
    # the same layout and write nothing that it reads.
    ("top sign-off", ["signoff", "run", "signoff/rgd_top.toml", "-j", "4", "--out", "build/signoff/rgd_top"],
     None, "background"),
    ("top reset check, RTL", ["make", "xcheck"]),
    ("stage and tile gate closing", ["make", "stage-gate-check"]),
    ("top layout check", ["make", "check", "LEVEL=rgd_top"]),
    ("top reset check, routed", ["make", "xcheck-routed", "LEVEL=rgd_top"]),
    ("top reset check, routed with a reset removed", ["make", "xcheck-routed-fault", "LEVEL=rgd_top"]),
    ("top scan shift, routed", ["make", "scan-sim", "LEVEL=rgd_top", "SCAN_DEF=build/rgd_top/results/6_final.def"]),
    ("top scan load and reset, routed", ["make", "scan-reset", "LEVEL=rgd_top"]),
    ("top scan load and reset, a reset removed", ["make", "scan-reset-fault", "LEVEL=rgd_top"]),
    ("flat timing", ["make", "flat"]),
    ("clock tree across the hierarchy", ["make", "clock-tree-report"]),
    ("power tables", ["make", "power"]),
    ("top IR drop", ["make", "ir", "LEVEL=rgd_top"]),
    ("IR drop of both levels", ["make", "ir", "LEVEL=rgd_tile"]),
    ("IR drop summed", ["make", "ir-total"]),
    # The top's release bars start once flat timing and power are done: with
    # both top runs, the tile's release bars and flat timing together, the
    # machine's 47 GB ran out.
    ("top sign-off, release bars", ["signoff", "run", "signoff/rgd_top.toml", "--release", "-j", "3",
                                    "--out", "build/signoff/rgd_top_release"]),
]


# A step of the project's own scripts may name a key of signoff/pending. When
# it fails and that key is listed there, it counts as a listed miss.
def pending_keys():
    keys = set()
    for line in Path("signoff/pending").read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def report(name, log, returncode, minutes, key, listed, results):
    passed, failed, missed = results
    miss = returncode != 0 and key and key in listed
    verdict = "PASS" if returncode == 0 else f"MISS (listed as {key})" if miss else "FAIL"
    print(f"{verdict} {name} ({minutes:.1f} min, {log})", flush=True)
    lines = log.read_text(errors="replace").splitlines()
    shown = [line for line in lines if line.startswith(("SIGNOFF", "PASS", "FAIL", "BENCH"))]
    for line in (shown if returncode == 0 else lines)[-15:]:
        print(f"    {line}")
    (passed if returncode == 0 else missed if miss else failed).append(name)


# With SIGNOFF_RECORD=1 the whole sign-off runs write their figures to
# runs/signoff.csv, as a release run does once its layouts have changed.
def recorded(command):
    whole = command[:2] == ["signoff", "run"] and "--only" not in command and "--release" not in command
    return command + ["--record"] if whole and os.environ.get("SIGNOFF_RECORD") == "1" else command


def main():
    steps, logs = (SIGNOFF_STEPS, Path("build/signoff/logs")) if "--signoff" in sys.argv else (STEPS, Path("build/ci"))
    logs.mkdir(parents=True, exist_ok=True)
    listed = pending_keys()
    results = ([], [], [])
    background = []
    for number, (name, command, *options) in enumerate(steps, 1):
        command = recorded(command)
        key = options[0] if options else None
        log = logs / f"{number:02d}_{name.replace(' ', '_').replace(',', '')}.log"
        start = time.time()
        if "background" in options:
            out = open(log, "w")
            background.append((name, log, key, start, out, subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT)))
            print(f"START {name} ({log})", flush=True)
            continue
        with open(log, "w") as out:
            done = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
        report(name, log, done.returncode, (time.time() - start) / 60, key, listed, results)
    for name, log, key, start, out, process in background:
        returncode = process.wait()
        out.close()
        report(name, log, returncode, (time.time() - start) / 60, key, listed, results)
    passed, failed, missed = results
    print(f"{len(passed)} passed, {len(missed)} listed misses, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
