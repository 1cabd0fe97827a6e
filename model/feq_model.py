#!/usr/bin/env python3
import math
import sys

SHARE = 128             # bins per block share
UNITY = 1 << 14         # tap value of gain one
ERROR_DISTANCE = 3      # blocks between an input block and its errors


# ARITHMETIC

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1)) - (value < 0)) >> shift


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


# PHASE AND TABLE

T = [math.floor(2047 * math.sin(2 * math.pi * i / 512) + 0.5) for i in range(128)]


def sincos(p):
    quadrant, index = (p >> 7) & 3, p & 127
    low = T[index]
    high = T[128 - index] if index else 2047
    if quadrant == 0:
        return high, low
    if quadrant == 1:
        return -low, high
    if quadrant == 2:
        return -high, -low
    return low, -high


def bin_index(slice_number, j):
    return signed((slice_number & 63) << 7 | (j & 127), 13)


def phase(slope, slice_number, j):
    return (signed(slope, 16) * bin_index(slice_number, j) >> 20) & 0x1FF


# DATAPATH

def rotate(value, c, s):
    i, q = value
    return sat(rnd(i * c - q * s, 11), 10), sat(rnd(i * s + q * c, 11), 10)


def butterfly(taps, xr, yr):
    h = [(tap[0] >> 4, tap[1] >> 4) for tap in taps]
    outputs = []
    for first, second in ((h[0], h[1]), (h[2], h[3])):
        a = cmul(first, xr)
        b = cmul(second, yr)
        outputs.append((sat(rnd(a[0] + b[0], 10), 10), sat(rnd(a[1] + b[1], 10), 10)))
    return tuple(outputs)


def update(taps, error, xr, yr, mu):
    pairs = ((error[0], xr), (error[0], yr), (error[1], xr), (error[1], yr))
    result = []
    for tap, (e, q) in zip(taps, pairs):
        gradient = cmul(e, (q[0], -q[1]))
        result.append((sat(tap[0] + rnd(gradient[0], mu), 16), sat(tap[1] + rnd(gradient[1], mu), 16)))
    return tuple(result)


# BLOCK SIMULATION

def simulate(preset, slope, slice_number, mu, rotate_en, adapt_en, blocks, errors):
    taps = [tuple(tuple(tap) for tap in bin_taps) for bin_taps in preset]
    angles = [sincos(phase(slope, slice_number, j) if rotate_en else 0) for j in range(SHARE)]
    rotated = []
    outputs = []

    # Apply error block n after block n + 3 has read its taps. An error block with no
    # block n + 3 beside it still updates, because the update then issues its own read.
    for m in range(len(blocks) + ERROR_DISTANCE):
        if m < len(blocks):
            rotated.append([(rotate(x, *angles[j]), rotate(y, *angles[j])) for j, (x, y) in enumerate(blocks[m])])
            outputs.append([butterfly(taps[j], *rotated[m][j]) for j in range(SHARE)])

        n = m - ERROR_DISTANCE
        if adapt_en and 0 <= n < len(errors) and errors[n] is not None:
            taps = [update(taps[j], errors[n][j], *rotated[n][j], mu) for j in range(SHARE)]

    return outputs, taps


if __name__ == "__main__":
    if sys.argv[1:] != ["--selftest"]:
        sys.exit("usage: feq_model.py --selftest")
    from test_feq_model import main
    sys.exit(main())
