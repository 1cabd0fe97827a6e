#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

import feq_model as model

SEED = 20474
SLOPE = -27739          # 16'h93A5, about 64 degrees at SLICE 37
SLICE = 37              # bin indices -3456 .. -3329
MU = 6
ROTATE_EN = 1
ADAPT_EN = 1
BLOCKS = 8
ERROR_BLOCKS = 5        # for input blocks 0 .. 4
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


# SCENARIO

def scenario(seed=SEED):
    rng = random.Random(seed)

    def near(centre):
        return (centre + rng.randint(-4096, 4096), rng.randint(-4096, 4096))

    preset = [[near(model.UNITY), near(0), near(0), near(model.UNITY)] for _ in range(model.SHARE)]
    preset[3][0] = (32767, -32768)
    preset[64][1] = (-32768, -32768)
    preset[90][2] = (32767, 32767)
    preset[127][3] = (-32768, 32767)

    def part(bits):
        return rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)

    def pair(bits):
        return ((part(bits), part(bits)), (part(bits), part(bits)))

    blocks = [[pair(10) for _ in range(model.SHARE)] for _ in range(BLOCKS)]
    blocks[0][0] = ((-512, -512), (-512, -512))
    blocks[1][1] = ((511, 511), (511, 511))
    blocks[2][64] = ((-512, 511), (511, -512))
    blocks[7][127] = ((511, -512), (-512, 511))

    errors = [[pair(8) for _ in range(model.SHARE)] for _ in range(ERROR_BLOCKS)]
    errors[0][0] = ((-128, -128), (-128, -128))
    errors[1][1] = ((127, 127), (127, 127))
    errors[4][127] = ((-128, 127), (127, -128))
    errors += [None] * (BLOCKS - ERROR_BLOCKS)

    return preset, blocks, errors


# FILE IMAGES

def word(parts, bits):
    value = 0
    for part in parts:
        value = value << bits | (part & ((1 << bits) - 1))
    return f"{value:0{len(parts) * bits // 4}x}"


def tap_lines(taps):
    return [word(tap, 16) for bin_taps in taps for tap in bin_taps]


def bin_lines(blocks, bits):
    return [word((x[0], x[1], y[0], y[1]), bits) for block in blocks for x, y in block]


def build(seed=SEED):
    preset, blocks, errors = scenario(seed)
    outputs, final = model.simulate(preset, SLOPE, SLICE, MU, ROTATE_EN, ADAPT_EN, blocks, errors)
    silent = [((0, 0), (0, 0))] * model.SHARE
    config = [f"{SLOPE & 0xFFFF:04x}", f"{SLICE:02x}", f"{MU:x}", f"{ROTATE_EN:x}", f"{ADAPT_EN:x}", f"{BLOCKS:02x}"]
    return {
        "vec_config.hex": config,
        "vec_taps.hex": tap_lines(preset),
        "vec_in.hex": bin_lines(blocks, 10),
        "vec_err.hex": bin_lines([block or silent for block in errors], 8),
        "vec_out.hex": bin_lines(outputs, 10),
        "vec_taps_final.hex": tap_lines(final),
    }


def stale_files(folder, images):
    stale = []
    for name, lines in images.items():
        path = folder / name
        if not path.is_file() or path.read_text().splitlines() != lines:
            stale.append(name)
    return stale


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=CASES)
    parser.add_argument("--check", action="store_true", help="compare the files with the model, write nothing")
    args = parser.parse_args()

    images = build()
    if args.check:
        stale = stale_files(args.out, images)
        for name in stale:
            print(f"{args.out / name}: missing or differs from the model")
        print(f"{len(images) - len(stale)} passed, {len(stale)} failed")
        return 1 if stale else 0

    args.out.mkdir(parents=True, exist_ok=True)
    for name, lines in images.items():
        (args.out / name).write_text("\n".join(lines) + "\n")
    print(f"wrote {len(images)} files to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
