#!/usr/bin/env python3
"""Run the row and column transform unit tests at one and two lanes."""

import argparse
import os
import pathlib
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
SOURCES = [
    ROOT / "rtl" / "fft_twiddle.sv",
    ROOT / "rtl" / "complex_mult.sv",
    ROOT / "rtl" / "fft_lane.sv",
    ROOT / "rtl" / "row_fft.sv",
    ROOT / "rtl" / "col_fft.sv",
    HERE / "tb_fft.sv",
]


def run_case(unit, lanes, args):
    name = f"{unit}_l{lanes}"
    work = args.build / name
    vectors = work / "vectors"
    print(f"run: {name}: writing vectors", flush=True)
    subprocess.run([sys.executable, str(HERE / "gen_vectors.py"), "--unit", unit, "--lanes", str(lanes),
                    "--blocks", str(args.blocks), "--seed", str(args.seed), "--out", str(vectors)], check=True)

    # Build the testbench
    print(f"run: {name}: building", flush=True)
    build = subprocess.run(["verilator", "--binary", "-j", "2", "--timing", "--assert", "-Wno-fatal",
                            "-Wno-lint", "-Wno-style", f"-GLANES={lanes}", f"-GCOLUMN={int(unit == 'col')}",
                            "--top-module", "tb_fft", "-Mdir", str(work / "obj"), "-o", "tb_fft",
                            *map(str, SOURCES)], capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout + build.stderr)
        print(f"run: {name}: FAIL (build)")
        return False

    # Simulate
    print(f"run: {name}: simulating", flush=True)
    sim = subprocess.run([str(work / "obj" / "tb_fft"), f"+vectors={vectors}", f"+blocks={args.blocks}"],
                         capture_output=True, text=True)
    sys.stdout.write(sim.stdout + sim.stderr)
    passed = sim.returncode == 0 and "tb_fft: PASS" in sim.stdout
    print(f"run: {name}: {'PASS' if passed else 'FAIL'}", flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--blocks", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "unit_fft")
    args = parser.parse_args()
    os.environ.setdefault("TMPDIR", "/tmp")

    results = {}
    for unit in ("row", "col"):
        for lanes in (1, 2):
            results[f"{unit}_l{lanes}"] = run_case(unit, lanes, args)

    failed = [name for name, passed in results.items() if not passed]
    if failed:
        print(f"FAIL: transform unit tests ({', '.join(failed)})")
        sys.exit(1)
    print(f"PASS: transform unit tests ({len(results)} cases, {args.blocks} blocks each)")


if __name__ == "__main__":
    main()
