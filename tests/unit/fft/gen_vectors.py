#!/usr/bin/env python3
"""Write transform unit test vectors from the reference model."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from efi_model import fft32, to_unsigned  # noqa: E402

# Largest row output component for 4-bit samples with grid columns 16..31 at zero
ROW_BOUND = 638


def random_samples(rng, points, kind):
    if kind == "random":
        return [(rng.randint(-8, 7), rng.randint(-8, 7)) for _ in range(points)]
    if kind == "extreme":
        return [(rng.choice((-8, 7)), rng.choice((-8, 7))) for _ in range(points)]
    if kind == "lowest":
        return [(-8, -8)] * points
    return [(7, 7)] * points


def row_block(rng, kind):
    """Row input: 4-bit samples; half the blocks have grid columns 16..31 at zero."""
    full = rng.random() < 0.5
    samples = random_samples(rng, 32 if full else 16, kind)
    samples += [(0, 0)] * (32 - len(samples))
    expected = fft32([(4 * re, 4 * im) for re, im in samples])
    return samples, expected


def column_block(rng, kind):
    """Column input: rows 0..15 within the row output range, rows 16..31 zero."""
    if rng.random() < 0.5:
        column = rng.randrange(32)
        points = []
        for _ in range(16):
            row = random_samples(rng, 16, kind) + [(0, 0)] * 16
            points.append(fft32([(4 * re, 4 * im) for re, im in row])[column])
    elif kind == "random":
        points = [(rng.randint(-ROW_BOUND, ROW_BOUND), rng.randint(-ROW_BOUND, ROW_BOUND)) for _ in range(16)]
    else:
        points = [(rng.choice((-ROW_BOUND, ROW_BOUND)), rng.choice((-ROW_BOUND, ROW_BOUND))) for _ in range(16)]
    for re, im in points:
        assert abs(re) <= ROW_BOUND and abs(im) <= ROW_BOUND
    points += [(0, 0)] * 16
    return points, fft32(points)


def word(point):
    re, im = point
    return f"{to_unsigned(re, 16):04x}{to_unsigned(im, 16):04x}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--unit", choices=("row", "col"), required=True)
    parser.add_argument("--lanes", type=int, choices=(1, 2), required=True)
    parser.add_argument("--blocks", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    make_block = column_block if args.unit == "col" else row_block
    out_bits = 16 if args.unit == "col" else 12

    headers = []
    inputs = []
    outputs = []
    for number in range(args.blocks):
        # Mostly back to back, some gaps of one to three slots
        gap = 0 if rng.random() < 0.7 else rng.randint(1, 3)
        if number == 0:
            gap = rng.randint(0, 2)
        sof = rng.random() < 0.3
        eof = rng.random() < 0.3
        void = rng.randint(0, 1)
        tag = rng.randrange(32)
        pair = rng.randrange(16)
        odd = rng.randint(0, 1)
        headers.append(gap | sof << 8 | eof << 9 | void << 10 | tag << 11 | pair << 16 | odd << 20)

        kind = rng.choices(("random", "extreme", "lowest", "highest"), weights=(70, 20, 5, 5))[0]
        lane_points = []
        lane_expected = []
        for _ in range(args.lanes):
            points, expected = make_block(rng, kind)
            for re, im in expected:
                to_unsigned(re, out_bits)
                to_unsigned(im, out_bits)
            lane_points.append(points)
            lane_expected.append(expected)
        for n in range(32):
            for lane in range(args.lanes):
                inputs.append(word(lane_points[lane][n]))
                outputs.append(word(lane_expected[lane][n]))

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "blocks.hex").write_text("".join(f"{h:08x}\n" for h in headers))
    (args.out / "points.hex").write_text("".join(f"{w}\n" for w in inputs))
    (args.out / "expect.hex").write_text("".join(f"{w}\n" for w in outputs))
    print(f"gen_vectors: {args.blocks} {args.unit} blocks, {args.lanes} lanes, seed {args.seed} in {args.out}")


if __name__ == "__main__":
    main()
