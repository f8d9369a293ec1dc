#!/usr/bin/env python3
"""Run the corner turn unit tests at one and two lanes."""

import argparse
import os
import pathlib
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
SOURCES = [
    ROOT / "rtl" / "corner_turn.sv",
    ROOT / "rtl" / "sram_256x64.sv",
    ROOT / "tb" / "models" / "fakeram_256x64.sv",
    HERE / "tb_corner_turn.sv",
]

# Column slot offset against the row slot that gives the full frame rate at
# two lanes with the row transform's 41-cycle latency
FULL_RATE_PHASE = 15


def build(lanes, args):
    work = args.build.resolve() / f"lanes{lanes}"
    work.mkdir(parents=True, exist_ok=True)
    print(f"run: building at LANES {lanes}", flush=True)
    result = subprocess.run(["verilator", "--binary", "-j", "2", "--timing", "--assert", "-Wno-fatal",
                             "-Wno-lint", "-Wno-style", f"-GLANES={lanes}", "--top-module", "tb_corner_turn",
                             "-Mdir", str(work), "-o", "tb_corner_turn", *map(str, SOURCES)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        return None
    return work / "tb_corner_turn"


def simulate(binary, name, options, quiet=False):
    result = subprocess.run([str(binary), *options], capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.startswith("ct:")]
    passed = result.returncode == 0 and "ct: PASS" in lines
    if not quiet or not passed:
        for line in lines:
            print(f"  {line}")
        print(result.stderr, end="")
    if not quiet or not passed:
        print(f"run: {name}: {'PASS' if passed else 'FAIL'}", flush=True)
    period = next((line.split()[3] for line in lines if line.startswith("ct: frame period")), "?")
    return passed, period


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frames", type=int, default=12)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "unit_ct")
    args = parser.parse_args()
    os.environ.setdefault("TMPDIR", "/tmp")

    results = {}
    for lanes in (2, 1):
        binary = build(lanes, args)
        if binary is None:
            results[f"l{lanes}_build"] = False
            continue
        common = [f"+frames={args.frames}", f"+seed={args.seed}", "+latency=41"]
        full = 512 if lanes == 2 else 1024
        phase = FULL_RATE_PHASE if lanes == 2 else 0

        # Back-to-back frames at the full rate
        name = f"l{lanes}_back_to_back"
        results[name], _ = simulate(binary, name, common + [f"+phase={phase}", f"+expect_period={full}"])

        # Random gaps between frames and between blocks
        for seed in (args.seed, args.seed + 1):
            name = f"l{lanes}_gaps_seed{seed}"
            results[name], _ = simulate(binary, name, [f"+frames={args.frames}", f"+seed={seed}", "+latency=41",
                                                       "+gaps=1", f"+phase={(7 * seed) % 32}"])

        # Data at every column slot offset, frame period for information
        periods = []
        for offset in range(32):
            name = f"l{lanes}_phase{offset}"
            passed, period = simulate(binary, name, common + [f"+phase={offset}"], quiet=True)
            results[name] = passed
            periods.append(period)
        print(f"run: LANES {lanes} frame period by column slot offset: "
              + " ".join(f"{offset}:{period}" for offset, period in enumerate(periods)), flush=True)

    failed = [name for name, passed in results.items() if not passed]
    if failed:
        print(f"FAIL: corner turn unit tests ({', '.join(failed)})")
        sys.exit(1)
    print(f"PASS: corner turn unit tests ({len(results)} cases)")


if __name__ == "__main__":
    main()
