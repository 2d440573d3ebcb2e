#!/usr/bin/env python3
"""Vectors for the CORDIC unit bench: every phase in rotation, and wide values in vectoring.

Usage: cordic_vectors.py OUTPUT_FOLDER
"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model.arithmetic import cordic_angle, cordic_phasor  # noqa: E402
from tracker_vectors import angle, phasor  # noqa: E402

WIDTH = 40


def vector_cases(rng):
    limit = 1 << (WIDTH - 1)
    edges = [0, 1, -1, (1 << 14) - 1, -(1 << 14), 1 << 14, -(1 << 14) - 1, limit - 1, -limit]
    cases = [(x, y) for x in edges for y in edges]
    for _ in range(20000):
        bits = rng.randrange(1, WIDTH)
        cases.append((rng.randrange(-(1 << bits), 1 << bits), rng.randrange(-(1 << bits), 1 << bits)))
    return cases


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    rng = random.Random(7)
    mask = (1 << WIDTH) - 1

    lines = []
    for phase in range(1 << 16):
        c, s = phasor(phase)
        if (c, s) != cordic_phasor(phase):
            sys.exit(f"reference and model disagree on the phasor of {phase}")
        lines.append(f"0{phase:04x}{0:010x}{0:010x}{c & 0xFFF:03x}{s & 0xFFF:03x}")
    for x, y in vector_cases(rng):
        result = angle(x, y)
        if result != cordic_angle(x, y):
            sys.exit(f"reference and model disagree on the angle of {x}, {y}")
        lines.append(f"1{result & 0xFFFF:04x}{x & mask:010x}{y & mask:010x}000000")

    with open(os.path.join(folder, "cordic.hex"), "w") as file:
        file.write("\n".join(lines) + "\n")
    with open(os.path.join(folder, "cordic_count.hex"), "w") as file:
        file.write(f"{len(lines):x}\n")
    print(f"{len(lines)} CORDIC cases")


if __name__ == "__main__":
    main()
