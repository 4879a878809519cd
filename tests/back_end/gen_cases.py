#!/usr/bin/env python3
"""Frames for the back-end testbench and the beats the reference gives for them.

Usage: gen_cases.py OUT_DIR [--seed N] [--break-beat K]
"""
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import nms_model as nms  # noqa: E402
import numerics as nm  # noqa: E402

MAX_KEPT = 512


def beats(frame):
    """Output beats of one frame from the reference model's back-end steps."""
    survivors = frame["survivors"]
    keys = [nms.make_key(score, cls, index) for index, (_, score, cls) in enumerate(survivors)]
    boxes = [box for box, _, _ in survivors]
    candidates = nms.load_candidates(nms.sort_keys(keys), boxes) if keys else []
    array = nms.rescore_array(candidates)
    rescored = nms.decay_scores(candidates, array.dmax, frame["decay_k"])
    result, _ = nms.output_beats(candidates, rescored, frame["out_thresh"], frame["camera"],
                                 frame["number"])
    return [[beat.tdata, beat.tuser, beat.tlast] for beat in result]


def random_box(rng, centre=None):
    if centre is None or rng.random() < 0.2:
        cx, cy = rng.randrange(0, 16384), rng.randrange(0, 16384)
        w, h = rng.randrange(0, 2000), rng.randrange(0, 2000)
    else:
        cx, cy, w, h = centre
        cx += rng.randrange(-120, 121)
        cy += rng.randrange(-120, 121)
        w = max(0, w + rng.randrange(-150, 151))
        h = max(0, h + rng.randrange(-150, 151))
    if rng.random() < 0.02:
        w = 0
    clamp = lambda v: min(16383, max(0, v))
    return (clamp(cx - w // 2), clamp(cy - h // 2), clamp(cx + w // 2), clamp(cy + h // 2))


def random_frame(rng, kept, classes=4, score_pool=None):
    centres = [(rng.randrange(0, 16384), rng.randrange(0, 16384), rng.randrange(100, 3000),
                rng.randrange(100, 3000)) for _ in range(max(1, kept // 8))]
    survivors = []
    for _ in range(kept):
        box = random_box(rng, rng.choice(centres))
        if score_pool:
            score = rng.choice(score_pool)
        else:
            score = rng.choice([rng.randrange(0, 65536), 0xFFFF, rng.randrange(30000, 34000)])
        survivors.append((box, score, rng.randrange(classes)))
    return survivors


def decay_k(sigma):
    return nm.derive_config(0x1800, 0x1000, sigma)["decay_k"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-beat", type=int, default=-1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    plans = [
        (256, 0x0800, 0x2000, {}),
        (0, 0x0800, 0x0000, {}),
        (1, 0x0100, 0x0000, {}),
        (2, 0x0400, 0x0000, {"classes": 1}),
        (255, 0x1000, 0x4000, {}),
        (300, 0x0200, 0x1000, {"score_pool": [0x9000, 0x9000, 0x8000, 0x7FFF, 0xFFFF]}),
        (512, 0x0800, 0x0000, {"score_pool": [0x1234, 0x4321, 0x4321, 0xFFFF]}),
        (40, 0x0800, 0xFFFF, {"score_pool": [0x1000, 0x2000, 0xFFFE]}),
    ]
    frames = []
    for kept, sigma, thresh, options in plans:
        frames.append({"survivors": random_frame(rng, kept, **options), "decay_k": decay_k(sigma),
                       "out_thresh": thresh})

    # A high cmax on candidate 254, then a frame whose candidates 0 and 1 overlap.
    survivors = random_frame(rng, 256)
    survivors = [(b, 60000 - 100 * i, c) for i, (b, _, c) in enumerate(survivors)]
    box = survivors[253][0]
    survivors[254] = (box, survivors[254][1], survivors[253][2])
    frames.append({"survivors": survivors, "decay_k": decay_k(0x0800), "out_thresh": 0})
    base = (1000, 1000, 1400, 1400)
    near = (1000, 1000, 1400, 1455)
    frames.append({"survivors": [(base, 50000, 2), (near, 40000, 2)] + random_frame(rng, 6),
                   "decay_k": decay_k(0x0800), "out_thresh": 0})
    frames.append({"survivors": random_frame(rng, 256, classes=2), "decay_k": decay_k(0x0300),
                   "out_thresh": 0x1000})

    out = Path(args.out_dir)
    out.mkdir(parents=True, exist_ok=True)
    records = []
    expected = []
    for number, frame in enumerate(frames):
        frame["number"] = (number * 7 + 3) & 0xFFFF
        frame["camera"] = number % 8
        assert len(frame["survivors"]) <= MAX_KEPT
        for box, score, cls in frame["survivors"]:
            x1, y1, x2, y2 = box
            records.append(0 << 140 | (x1 | y1 << 16 | x2 << 32 | y2 << 48) << 76 | score << 60 | cls << 56)
        records.append(1 << 140 | frame["camera"] << 53 | frame["number"] << 37
                       | frame["out_thresh"] << 21 | frame["decay_k"])
        expected.extend(beats(frame))
    if 0 <= args.break_beat < len(expected):
        expected[args.break_beat][0] ^= 1 << 64
    (out / "records.hex").write_text("".join(f"{r:036x}\n" for r in records))
    (out / "expected.hex").write_text("".join(f"{d | u << 128 | l << 129:036x}\n" for d, u, l in expected))
    (out / "counts.txt").write_text(f"{len(records)} {len(expected)} {len(frames)} "
                                    f"{sum(1 for d, _, _ in expected if not d >> 103 & 1)}\n")
    sizes = [min(len(f["survivors"]), nms.CANDIDATES) for f in frames]
    (out / "candidates.hex").write_text("".join(f"{n:03x}\n" for n in sizes))
    print(f"frames {len(frames)} records {len(records)} beats {len(expected)}")


if __name__ == "__main__":
    main()
