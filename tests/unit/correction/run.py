#!/usr/bin/env python3
"""Run the correction unit test at one and two lanes."""

import argparse
import os
import pathlib
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
SOURCES = [
    ROOT / "rtl" / "correction.sv",
    ROOT / "rtl" / "sram_256x128.sv",
    ROOT / "tb" / "models" / "fakeram_256x128.sv",
    HERE / "tb_correction.sv",
]


def run_case(lanes, args):
    name = f"lanes{lanes}"
    work = args.build / name
    vectors = work / "vectors"
    print(f"run: {name}: writing vectors", flush=True)
    subprocess.run([sys.executable, str(HERE / "gen_vectors.py"), "--lanes", str(lanes),
                    "--seed", str(args.seed), "--out", str(vectors)], check=True)

    # Build the testbench
    print(f"run: {name}: building", flush=True)
    result = subprocess.run(["verilator", "--binary", "-j", "2", "--timing", "--assert", "-Wno-fatal",
                             "-Wno-lint", "-Wno-style", f"-GLANES={lanes}", "--top-module", "tb_correction",
                             "-Mdir", str(work / "obj"), "-o", "tb_correction", *map(str, SOURCES)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print(f"run: {name}: FAIL (build)")
        return False

    # Simulate
    print(f"run: {name}: simulating", flush=True)
    result = subprocess.run([str(work / "obj" / "tb_correction"), f"+vectors={vectors}"],
                            capture_output=True, text=True)
    for line in result.stdout.splitlines():
        if line.startswith("correction:"):
            print(f"  {line}")
    print(result.stderr, end="")
    passed = result.returncode == 0 and "correction: PASS" in result.stdout
    print(f"run: {name}: {'PASS' if passed else 'FAIL'}", flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "unit_correction")
    args = parser.parse_args()
    os.environ.setdefault("TMPDIR", "/tmp")

    results = {f"lanes{lanes}": run_case(lanes, args) for lanes in (2, 1)}
    failed = [name for name, passed in results.items() if not passed]
    if failed:
        print(f"FAIL: correction unit tests ({', '.join(failed)})")
        sys.exit(1)
    print(f"PASS: correction unit tests ({len(results)} cases)")


if __name__ == "__main__":
    main()
