#!/usr/bin/env python3
"""Write correction unit test vectors from the reference model."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from efi_model import (PAIRS, coefficient_word, correct, pixel_stream, to_unsigned,  # noqa: E402
                       unpack_pixel_coefficients)

FRAMES = 5
# Coefficient set in use for each frame of the testbench sequence
FRAME_SETS = ["a", "a", "b", "b", "c"]


def random_matrix(rng, strong):
    if strong:
        return tuple((rng.choice((-128, -127, 127)), rng.choice((-128, 127))) for _ in range(4))
    return tuple((rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(4))


def random_set(rng):
    words = []
    for _ in range(PAIRS):
        strong = rng.random() < 0.2
        words.append(coefficient_word(random_matrix(rng, strong), random_matrix(rng, strong)))
    return words


def random_point(rng):
    kind = rng.random()
    if kind < 0.05:
        return rng.choice((-32768, 32767)), rng.choice((-32768, 32767))
    if kind < 0.2:
        return rng.randint(-32768, 32767), rng.randint(-32768, 32767)
    return rng.randint(-4000, 4000), rng.randint(-4000, 4000)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, choices=(1, 2), required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)

    # Write the three coefficient sets
    sets = {name: random_set(rng) for name in "abc"}
    for name, words in sets.items():
        (args.out / f"coef_{name}.hex").write_text("".join(f"{word:032x}\n" for word in words))

    # Write the input stream and the expected output, one line per cycle
    inputs = []
    expected = []
    clips = 0
    for frame in range(FRAMES):
        words = sets[FRAME_SETS[frame]]
        for cycle in pixel_stream(args.lanes):
            in_fields = 0
            out_fields = 0
            clip_any = False
            for lane, (u, s) in enumerate(cycle):
                index = 32 * (u // 2) + s
                half = u % 2
                matrix = unpack_pixel_coefficients(words[index] >> (64 * half))
                x = random_point(rng)
                y = random_point(rng)
                (xr, xi), (yr, yi), clipped = correct(x, y, matrix)
                clip_any |= clipped
                values = (x[0], x[1], y[0], y[1])
                results = (xr, xi, yr, yi)
                for k in range(4):
                    in_fields |= to_unsigned(values[k], 16) << (64 * lane + 16 * k)
                    out_fields |= to_unsigned(results[k], 16) << (64 * lane + 16 * k)
            u0, s0 = cycle[0]
            index = 32 * (u0 // 2) + s0
            odd = u0 % 2 if args.lanes == 1 else 0
            width = 16 * args.lanes
            inputs.append(f"{odd:x} {index:03x} {in_fields:0{width}x}\n")
            expected.append(f"{int(clip_any):x} {out_fields:0{width}x}\n")
            clips += clip_any
    (args.out / "inputs.hex").write_text("".join(inputs))
    (args.out / "expected.hex").write_text("".join(expected))
    print(f"gen_vectors: {FRAMES} frames at {args.lanes} lanes, {len(inputs)} cycles, {clips} with a clip")


if __name__ == "__main__":
    main()
