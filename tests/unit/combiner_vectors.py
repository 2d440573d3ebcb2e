#!/usr/bin/env python3
"""Write tone vectors for the combiner unit bench from the reference model's arithmetic."""

import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model.arithmetic import combine, decide, refine  # noqa: E402

# Field widths of one line, from the most significant end
FIELDS = (
    ("mod", 3), ("mu_shift", 3), ("csi_shift", 5), ("tone", 6), ("last", 1), ("d", 6), ("update", 1),
    ("y0_i", 16), ("y0_q", 16), ("h0_i", 16), ("h0_q", 16), ("c0_i", 16), ("c0_q", 16),
    ("y1_i", 16), ("y1_q", 16), ("h1_i", 16), ("h1_q", 16), ("c1_i", 16), ("c1_q", 16),
    ("x_i", 12), ("x_q", 12), ("csi", 12),
    ("c0_new_i", 16), ("c0_new_q", 16), ("c1_new_i", 16), ("c1_new_q", 16),
)
LINE_BITS = 320
CONSTELLATION_LEVELS = {0: 2, 1: 2, 2: 4, 3: 8}
SPACING = {0: 1024, 1: 724, 2: 324, 3: 158}


def pack(values):
    word = 0
    used = 0
    for name, width in FIELDS:
        word = (word << width) | (values[name] & ((1 << width) - 1))
        used += width
    return word << (LINE_BITS - used)


def clip16(value):
    return max(-32768, min(32767, value))


def channel(rng, kind):
    """One antenna's H by kind: full range, small (P below 2^15), zero, or typical."""
    if kind == "full":
        return rng.randint(-32768, 32767), rng.randint(-32768, 32767)
    if kind == "small":
        return rng.randint(-60, 60), rng.randint(-60, 60)
    if kind == "zero":
        return 0, 0
    if kind == "extreme":
        return rng.choice((-32768, 32767)), rng.choice((-32768, 32767))
    magnitude = rng.choice((300, 2000, 9000))
    return rng.randint(-magnitude, magnitude), rng.randint(-magnitude, magnitude)


def received(rng, h, point, kind):
    """Y near H times the transmitted point, or unrelated values for the wide cases."""
    if kind in ("full", "extreme"):
        return rng.randint(-32768, 32767), rng.randint(-32768, 32767)
    i = (h[0] * point[0] - h[1] * point[1]) // 1024
    q = (h[0] * point[1] + h[1] * point[0]) // 1024
    noise = rng.choice((0, 4, 64, 4000))
    return clip16(i + rng.randint(-noise, noise)), clip16(q + rng.randint(-noise, noise))


def correction(rng):
    return tuple(rng.choice((0, rng.randint(-200, 200), rng.randint(-32768, 32767), 32767, -32768))
                 for _ in range(2))


def four_squares(total, pairs):
    """Split total into the squares of four components below 256."""
    a = min(255, math.isqrt(total))
    while a >= 0:
        rest = total - a * a
        b = min(255, math.isqrt(rest))
        while b >= 0:
            if rest - b * b in pairs:
                return (a, b) + pairs[rest - b * b]
            b -= 1
        a -= 1
    raise ValueError(total)


def tone_line(rng, config, tone, last, h=None):
    modulation, mu_shift, csi_shift = config
    levels = CONSTELLATION_LEVELS.get(modulation, 16)
    spacing = SPACING.get(modulation, 79)
    point = tuple(rng.randrange(-levels + 1, levels, 2) * spacing for _ in range(2))
    if modulation == 0:
        point = (point[0], 0)

    kind = rng.choice(("full", "small", "zero", "extreme", "typical", "typical", "typical", "typical"))
    if kind == "zero" and rng.random() < 0.5:
        kinds = ("zero", "typical")
    else:
        kinds = (kind, kind)
    if h is None:
        h = [channel(rng, k) for k in kinds]
    else:
        kinds = ("full", "full")
    y = [received(rng, h[a], point, kinds[a]) for a in range(2)]
    c = [correction(rng) for _ in range(2)]

    x_i, x_q, csi = combine(h[0], y[0], h[1], y[1], csi_shift)
    decision, _ = decide(x_i, x_q, modulation)
    c_new = [refine(c[a], h[a], y[a], decision, mu_shift) for a in range(2)]

    values = {
        "mod": modulation, "mu_shift": mu_shift, "csi_shift": csi_shift, "tone": tone, "last": last,
        "d": rng.randrange(52), "update": rng.random() < 0.8,
        "x_i": x_i, "x_q": x_q, "csi": csi,
    }
    for a in range(2):
        values[f"y{a}_i"], values[f"y{a}_q"] = y[a]
        values[f"h{a}_i"], values[f"h{a}_q"] = h[a]
        values[f"c{a}_i"], values[f"c{a}_q"] = c[a]
        values[f"c{a}_new_i"], values[f"c{a}_new_q"] = c_new[a]
    return pack(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tones", type=int, default=120, help="tones per configuration")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    configs = [(modulation, mu_shift, rng.randrange(32)) for modulation in range(8) for mu_shift in (0, 7)]
    configs += [(rng.randrange(8), rng.randrange(8), csi_shift) for csi_shift in (0, 31)]
    configs += [(rng.randrange(8), rng.randrange(8), rng.randrange(32)) for _ in range(6)]

    lines = []
    for config in configs:
        for n in range(args.tones):
            tone = rng.choice([t for t in range(-28, 29) if t != 0])
            lines.append(tone_line(rng, config, tone, n == args.tones - 1))

    # Every normalized power g from 2^15 to 2^16 - 1, as P = g with signs at random
    pairs = {}
    for c in range(256):
        for d in range(c + 1):
            pairs.setdefault(c * c + d * d, (c, d))
    config = (4, 2, 12)
    for g in range(1 << 15, 1 << 16):
        parts = [part * rng.choice((-1, 1)) for part in four_squares(g, pairs)]
        h = [(parts[0], parts[1]), (parts[2], parts[3])]
        tone = rng.choice([t for t in range(-28, 29) if t != 0])
        lines.append(tone_line(rng, config, tone, g == (1 << 16) - 1, h))

    args.output.write_text("".join(f"{line:080x}\n" for line in lines))
    (args.output.parent / "count.hex").write_text(f"{len(lines):x}\n")


if __name__ == "__main__":
    main()
