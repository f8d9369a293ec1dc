#!/usr/bin/env python3
"""Build and run the clock, register and framing unit tests in Verilator."""

import argparse
import pathlib
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
RTL = ROOT / "rtl"
KIT = ROOT / "tb" / "models" / "kit_cells.sv"

CLOCK_FILES = ["clock_gate.sv", "clock_buffer.sv", "clock_mux.sv", "reset_sync.sv"]

BENCHES = {
    "tb_clock_reset": CLOCK_FILES + ["clock_reset.sv"],
    "tb_axil_regs": CLOCK_FILES + ["clock_reset.sv", "axil_regs.sv"],
    "tb_frame_control": ["frame_control.sv"],
}

PARAMETERIZED = {"tb_axil_regs"}


def run(name, sources, seed, lanes):
    build = ROOT / "build" / "unit" / "ctrl" / f"{name}_l{lanes}"
    files = [str(KIT)] + [str(RTL / f) for f in sources] + [str(HERE / f"{name}.sv")]
    print(f"[build] {name}" + (f" LANES={lanes}" if name in PARAMETERIZED else ""), flush=True)
    build.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", name,
               "--Mdir", str(build), "-o", name] + files
    if name in PARAMETERIZED:
        command.append(f"-GLANES={lanes}")
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print(f"[fail] {name}: build failed", flush=True)
        return False
    print(f"[run] {name} seed {seed}", flush=True)
    result = subprocess.run([str(build / name), f"+verilator+seed+{seed}", "+verilator+rand+reset+2"])
    return result.returncode == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("benches", nargs="*", default=list(BENCHES))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lanes", type=int, default=2)
    args = parser.parse_args()

    passed = 0
    failed = 0
    for name in args.benches:
        if run(name, BENCHES[name], args.seed, args.lanes):
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
