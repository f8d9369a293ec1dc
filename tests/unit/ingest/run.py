#!/usr/bin/env python3
"""Build and run the ingest unit test in Verilator at one and two lanes."""

import argparse
import pathlib
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
SOURCES = [
    ROOT / "tb" / "models" / "kit_cells.sv",
    ROOT / "rtl" / "clock_gate.sv",
    ROOT / "rtl" / "ingest.sv",
    HERE / "tb_ingest.sv",
]


def run(lanes, seed):
    build = ROOT / "build" / "unit" / "ingest" / f"tb_ingest_l{lanes}"
    build.mkdir(parents=True, exist_ok=True)
    print(f"[build] tb_ingest LANES={lanes}", flush=True)
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", "tb_ingest", f"-GLANES={lanes}",
               "--Mdir", str(build), "-o", "tb_ingest"] + [str(s) for s in SOURCES]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print(f"[fail] tb_ingest LANES={lanes}: build failed", flush=True)
        return False
    print(f"[run] tb_ingest LANES={lanes} seed {seed}", flush=True)
    result = subprocess.run([str(build / "tb_ingest"), f"+verilator+seed+{seed}", "+verilator+rand+reset+2"])
    return result.returncode == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, nargs="*", default=[2, 1])
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    passed = 0
    failed = 0
    for lanes in args.lanes:
        if run(lanes, args.seed):
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
