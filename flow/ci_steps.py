import os
import subprocess
import sys
import threading
import time
from pathlib import Path


STEPS = [
    ("model self-test", ["python3", "-m", "model.rgd_model", "--selftest"]),
    ("case files up to date", ["python3", "tests/gen_cases.py", "--check"]),
    ("top reset check, RTL", ["make", "xcheck"]),
    ("register bank, request held across its reset", ["make", "reg-bank-check"]),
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
    ("tile equivalence, routed", ["make", "equivalence", "LEVEL=rgd_tile"]),
    ("top placement", ["make", "place", "LEVEL=rgd_top"]),
    ("top layout check", ["make", "check", "LEVEL=rgd_top"]),
    ("top layout check, a flop off its chain", ["make", "check-scan-fault", "LEVEL=rgd_top"]),
    ("top routing and GDS", ["make", "finish", "LEVEL=rgd_top"]),
    # The frozen table's start is release 1.2's build from its own commit,
    # which a shallow checkout lacks, so it runs in make signoff only.
    ("top routed layout and timing", ["signoff", "run", "signoff/rgd_top.toml", "--only",
                                      "routing,antenna,slack", "-j", "4",
                                      "--out", "build/ci/rgd_top_routed"]),
    ("top equivalence, routed", ["make", "equivalence", "LEVEL=rgd_top"]),
    ("top reset check, routed", ["make", "xcheck-routed", "LEVEL=rgd_top"]),
    ("base checksums as released", ["make", "release-check"]),
]

# Every level from a clean checkout to GDS, the whole sign-off of each level
# and the project's own scripts. Each step runs even when an earlier one
# fails. A sign-off run's peak memory, summed over its processes, is printed
# with its verdict. The top's sign-off starts as soon as its layout is built.
# At most one top-level sign-off runs at a time, since two of them with the
# tile's runs and flat timing ran out of the machine's 47 GB in release
# 1.3's run. With SIGNOFF_TILE=0 the tile is built and held to its checksum
# but not signed off again, for a release that keeps the tile's layout.
SIGNOFF_TILE = os.environ.get("SIGNOFF_TILE", "1") != "0"

SIGNOFF_STEPS = [
    ("tile routing and GDS", ["make", "finish", "LEVEL=rgd_tile"]),
    ("tile views", ["make", "views", "LEVEL=rgd_tile"]),
    ("top routing and GDS", ["make", "finish", "LEVEL=rgd_top"]),
    ("top views", ["make", "views", "LEVEL=rgd_top"]),
    ("base checksums as released", ["make", "release-check"]),
    ("top equivalence, routed", ["make", "equivalence", "LEVEL=rgd_top"]),
    # release 1.2's pin-placed layouts, the start of both frozen tables, which
    # the top's sign-off reads
    ("release 1.2 starts", ["make", "release-1.2-starts"]),
    ("top port places as released", ["make", "port-places-check"]),
    ("top sign-off", ["signoff", "run", "signoff/rgd_top.toml", "-j", "4", "--out", "build/signoff/rgd_top"],
     None, "background"),
] + ([
    ("tile sign-off", ["signoff", "run", "signoff/rgd_tile.toml", "-j", "4", "--out", "build/signoff/rgd_tile"]),
    ("tile sign-off, release bars", ["signoff", "run", "signoff/rgd_tile.toml", "--release", "-j", "2",
                                     "--out", "build/signoff/rgd_tile_release"], None, "background"),
] if SIGNOFF_TILE else []) + [
    ("flat timing", ["make", "flat"], "flat_timing"),
    ("clock tree across the hierarchy", ["make", "clock-tree-report"]),
    ("power tables", ["make", "power"]),
    ("IR drop of the top", ["make", "LEVEL=rgd_top", "ir"]),
    ("IR drop of the tile", ["make", "LEVEL=rgd_tile", "ir"]),
    ("IR drop of both levels", ["make", "ir-total"]),
    ("tile timing model against flat timing", ["make", "model-compare"], "model_compare"),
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
    ("top reset check, RTL", ["make", "xcheck"]),
    ("register bank, request held across its reset", ["make", "reg-bank-check"]),
    ("stage and tile gate closing", ["make", "stage-gate-check"]),
    ("top layout check", ["make", "check", "LEVEL=rgd_top"]),
    ("top layout check, a flop off its chain", ["make", "check-scan-fault", "LEVEL=rgd_top"]),
    ("top reset check, netlist", ["make", "xcheck", "LEVEL=rgd_top"]),
    ("top reset check, routed", ["make", "xcheck-routed", "LEVEL=rgd_top"]),
    ("top reset check, routed with a reset removed", ["make", "xcheck-routed-fault", "LEVEL=rgd_top"]),
    ("top scan shift, routed", ["make", "scan-sim", "LEVEL=rgd_top", "SCAN_DEF=build/rgd_top/results/6_final.def"]),
    ("top scan load and reset", ["make", "scan-reset", "LEVEL=rgd_top"], "scan_reset_rgd_top"),
    ("top scan load and reset, a reset removed", ["make", "scan-reset-fault", "LEVEL=rgd_top"]),
    ("top endpoints with 20 ps of setup slack", ["make", "endpoint-slack", "LEVEL=rgd_top"]),
    ("top routed picture", ["make", "routed-image", "LEVEL=rgd_top"]),
    # The top's release bars wait for its whole run, after flat timing and
    # power.
    ("top sign-off, release bars", ["signoff", "run", "signoff/rgd_top.toml", "--release", "-j", "4",
                                    "--out", "build/signoff/rgd_top_release"], None, "after:top sign-off"),
]


# A step of the project's own scripts may name a key of signoff/pending. When
# it fails and that key is listed there, it counts as a listed miss.
def pending_keys():
    keys = set()
    for line in Path("signoff/pending").read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def report(name, log, returncode, minutes, peak, key, listed, results):
    passed, failed, missed = results
    miss = returncode != 0 and key and key in listed
    verdict = "PASS" if returncode == 0 else f"MISS (listed as {key})" if miss else "FAIL"
    print(f"{verdict} {name} ({minutes:.1f} min, peak memory {peak / 2**30:.1f} GiB, {log})", flush=True)
    lines = log.read_text(errors="replace").splitlines()
    shown = [line for line in lines if line.startswith(("SIGNOFF", "PASS", "FAIL", "BENCH"))]
    for line in (shown if returncode == 0 else lines)[-15:]:
        print(f"    {line}")
    (passed if returncode == 0 else missed if miss else failed).append(name)


# resident memory of a process and all its descendants, in bytes, from /proc
def tree_memory(root):
    children = {}
    for entry in Path("/proc").iterdir():
        if not entry.name.isdigit():
            continue
        try:
            fields = (entry / "stat").read_text().rsplit(")", 1)[1].split()
            children.setdefault(int(fields[1]), []).append(int(entry.name))
        except (OSError, IndexError, ValueError):
            continue
    total = 0
    pending = [root]
    while pending:
        pid = pending.pop()
        pending.extend(children.get(pid, []))
        try:
            for line in Path(f"/proc/{pid}/status").read_text().splitlines():
                if line.startswith("VmRSS:"):
                    total += int(line.split()[1]) * 1024
        except OSError:
            continue
    return total


class PeakMemory:
    """Samples the running steps every two seconds and keeps each one's peak."""

    def __init__(self):
        self.running = {}
        self.peaks = {}
        self.lock = threading.Lock()
        threading.Thread(target=self.sample, daemon=True).start()

    def start(self, name, pid):
        with self.lock:
            self.running[name] = pid
            self.peaks[name] = 0

    def stop(self, name):
        with self.lock:
            self.running.pop(name, None)
            return self.peaks.get(name, 0)

    def sample(self):
        while True:
            with self.lock:
                running = dict(self.running)
            for name, pid in running.items():
                memory = tree_memory(pid)
                with self.lock:
                    if name in self.running:
                        self.peaks[name] = max(self.peaks[name], memory)
            time.sleep(2)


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
    memory = PeakMemory()
    for number, (name, command, *options) in enumerate(steps, 1):
        command = recorded(command)
        key = options[0] if options else None
        stem = name.replace(" ", "_").replace(",", "").replace("'", "")
        log = logs / f"{number:02d}_{stem}.log"
        for option in options:
            if isinstance(option, str) and option.startswith("after:"):
                for waited in [entry for entry in background if entry[0] == option[len("after:"):]]:
                    background.remove(waited)
                    waited_name, waited_log, waited_key, waited_start, waited_out, waited_process = waited
                    returncode = waited_process.wait()
                    waited_out.close()
                    report(waited_name, waited_log, returncode, (time.time() - waited_start) / 60,
                           memory.stop(waited_name), waited_key, listed, results)
        start = time.time()
        out = open(log, "w")
        process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT)
        memory.start(name, process.pid)
        if "background" in options:
            background.append((name, log, key, start, out, process))
            print(f"START {name} ({log})", flush=True)
            continue
        returncode = process.wait()
        out.close()
        report(name, log, returncode, (time.time() - start) / 60, memory.stop(name), key, listed, results)
    for name, log, key, start, out, process in background:
        returncode = process.wait()
        out.close()
        report(name, log, returncode, (time.time() - start) / 60, memory.stop(name), key, listed, results)
    passed, failed, missed = results
    print(f"{len(passed)} passed, {len(missed)} listed misses, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
