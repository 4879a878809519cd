#!/usr/bin/env python3
"""IoU tile test frames and the returns the reference model expects.

Each frame is written as "frame N MODE", N lines "x1 y1 x2 y2 area class" in
score order, then N - 1 lines "csq dmax", one for each slot r (candidate
r + 1). MODE 0 runs the slots back to back, 1 adds feeder stalls and 2 resets
the tiles for one cycle halfway through the slots.
"""
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
from numerics import BOX_MAX, box_area, iou, square  # noqa: E402


def expected_returns(boxes, classes):
    count = len(boxes)
    areas = [box_area(box) for box in boxes]
    cmax = [0] * count
    dmax = [0] * count
    row_square = [0] * count
    returns = []
    for row in range(count - 1):
        for column in range(row + 1, count):
            value = iou(boxes[row], boxes[column], areas[row], areas[column],
                        classes[row] == classes[column])
            cmax[column] = max(cmax[column], value)
            dmax[column] = max(dmax[column], square(value) - row_square[row])
        row_square[row + 1] = square(cmax[row + 1])
        returns.append((row_square[row + 1], dmax[row + 1]))
    return returns


def clamp(value):
    return min(BOX_MAX, max(0, value))


def jittered(rng, box, spread):
    return tuple(clamp(c + rng.randint(-spread, spread)) for c in box)


def random_box(rng, size_bits):
    size = 1 << size_bits
    x1 = rng.randrange(0, BOX_MAX + 1)
    y1 = rng.randrange(0, BOX_MAX + 1)
    return (x1, y1, clamp(x1 + rng.randrange(0, size)), clamp(y1 + rng.randrange(0, size)))


def clustered_frame(rng, count, classes_used, duplicate_share, size_bits):
    boxes = []
    classes = []
    centres = [random_box(rng, size_bits) for _ in range(max(1, count // 8))]
    for _ in range(count):
        pick = rng.random()
        if boxes and pick < duplicate_share:
            source = rng.randrange(len(boxes))
            boxes.append(boxes[source])
            classes.append(classes[source])
            continue
        if pick < duplicate_share + 0.05:
            x1 = rng.randrange(BOX_MAX + 1)
            y1 = rng.randrange(BOX_MAX + 1)
            boxes.append((x1, y1, x1 if rng.random() < 0.5 else clamp(x1 - rng.randrange(50)),
                          clamp(y1 + rng.randrange(50))))
        elif pick < duplicate_share + 0.10:
            boxes.append(random_box(rng, size_bits))
        else:
            centre = rng.choice(centres)
            boxes.append(jittered(rng, centre, 1 << max(0, size_bits - 3)))
        classes.append(rng.randrange(classes_used))
    return boxes, classes


def frames(rng):
    # a reset halfway through the first frame, then frames that must not see it
    yield (*clustered_frame(rng, 256, 2, 0.05, 10), 2)
    # a high cmax on candidate 254 first, so that the next frame shows whether
    # the cmax^2 registers were cleared
    boxes, classes = clustered_frame(rng, 256, 2, 0.05, 10)
    boxes[254] = boxes[253]
    classes[254] = classes[253]
    yield boxes, classes, 0
    yield (*clustered_frame(rng, 256, 4, 0.10, 8), 1)
    yield (*clustered_frame(rng, 256, 1, 0.30, 12), 0)
    yield (*clustered_frame(rng, 100, 3, 0.05, 10), 1)
    yield (*clustered_frame(rng, 33, 2, 0.05, 14), 1)
    yield (*clustered_frame(rng, 2, 1, 0.0, 10), 0)
    yield (*clustered_frame(rng, 1, 1, 0.0, 10), 0)
    yield (*clustered_frame(rng, 200, 16, 0.05, 4), 1)

    # full range: unions up to 2^29 and down to 1
    boxes = [(0, 0, BOX_MAX, BOX_MAX), (0, 0, BOX_MAX, BOX_MAX), (1, 1, BOX_MAX, BOX_MAX),
             (0, 0, 1, 1), (0, 0, 1, 1), (0, 0, 2, 1), (1, 0, 2, 1), (BOX_MAX - 1, BOX_MAX - 1, BOX_MAX, BOX_MAX),
             (0, 0, BOX_MAX, 1), (0, 0, 1, BOX_MAX), (5, 5, 5, 9), (5, 5, 9, 5), (9, 9, 5, 5)]
    while len(boxes) < 256:
        boxes.append(random_box(rng, rng.randrange(1, 15)))
    classes = [0] * len(boxes)
    yield boxes, classes, 1


def main():
    out = Path(sys.argv[1])
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    with out.open("w") as handle:
        for boxes, classes, mode in frames(rng):
            handle.write(f"frame {len(boxes)} {mode}\n")
            for box, category in zip(boxes, classes):
                handle.write(" ".join(f"{v:x}" for v in (*box, box_area(box), category)) + "\n")
            for csq, dmax in expected_returns(boxes, classes):
                handle.write(f"{csq:x} {dmax:x}\n")


if __name__ == "__main__":
    main()
