#!/usr/bin/env python3
"""Reciprocal test vectors from the reference model: one line "d y k" in hex."""
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
from numerics import recip  # noqa: E402


def divisors(width, count, seed):
    rng = random.Random(seed)
    top = (1 << width) - 1
    values = set(range(1, 1025))
    values.add(top)
    values.add(top - 1)
    for bit in range(width):
        for delta in (-1, 0, 1):
            value = (1 << bit) + delta
            if 1 <= value <= top:
                values.add(value)

    # both sides of every seed interval, at every exponent
    for position in range(7, width):
        for index in range(128):
            base = (128 + index) << (position - 7)
            for delta in (-1, 0, 1, (1 << (position - 7)) - 1):
                value = base + delta
                if 1 <= value <= top:
                    values.add(value)

    ordered = sorted(values)
    for _ in range(count):
        position = rng.randrange(width)
        ordered.append(rng.randrange(1 << position, 1 << (position + 1)))
    return ordered


def main():
    width = int(sys.argv[1])
    count = int(sys.argv[2])
    out = Path(sys.argv[3])
    with out.open("w") as handle:
        for value in divisors(width, count, seed=width):
            y, k = recip(value)
            handle.write(f"{value:x} {y:x} {k:x}\n")


if __name__ == "__main__":
    main()
