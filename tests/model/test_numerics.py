"""Accuracy and corner cases of the fixed-point steps."""
import math
import random

from numerics import (box_area, decay, derive_config, exp2neg, iou, recip, rnd, side_distance,
                      sigmoid, square)

# accuracy bounds
EXP2NEG_LSB = 0.8
RECIP_RELATIVE = 2.1e-5
SIGMOID_LSB = 1.9
SIGMOID_SCALED_LSB = 6.0
DISTANCE_LSB = 0.75

ZERO_FROM = 19 << 14


def test_rnd_ties_away_from_zero():
    assert rnd(5, 1) == 3
    assert rnd(-5, 1) == -3
    assert rnd(4, 1) == 2
    assert rnd(7, 2) == 2
    assert rnd(6, 2) == 2
    assert rnd(9, 0) == 9


def test_exp2neg_against_pow():
    worst = 0.0
    for a in range(ZERO_FROM + 1024):
        worst = max(worst, abs(exp2neg(a) - 65536 * math.pow(2.0, -a / 16384)))
    assert worst <= EXP2NEG_LSB


def test_exp2neg_ends():
    assert exp2neg(0) == 65536
    assert exp2neg(1 << 14) == 32768
    for a in (ZERO_FROM, ZERO_FROM + 1, 1 << 24, 1 << 40):
        assert exp2neg(a) == 0


def recip_error(d):
    y, k = recip(d)
    return y * d / 2.0 ** (18 + k) - 1.0


def test_recip_relative_error():
    rng = random.Random(5)
    values = list(range(1, 1 << 16))
    values += [rng.randrange(1 << 16, 1 << 29) for _ in range(200000)]
    for k in range(16, 29):
        values += [(1 << k) + (1 << (k - 7)) * i - 1 for i in range(1, 129)]
    values.append((1 << 29) - 1)
    assert max(abs(recip_error(d)) for d in values) <= RECIP_RELATIVE


def test_recip_leading_one():
    for k in range(30):
        assert recip(1 << k)[1] == k
        assert recip((2 << k) - 1)[1] == k


def test_sigmoid_monotone_and_saturating():
    for scale in (0x0100, 0x0800, 0x1000, 0x1800, 0x4000, 0xFFFF):
        cls_k = derive_config(scale, 0, 256)["cls_k"]
        scores = [sigmoid(m, cls_k) for m in range(-128, 128)]
        assert all(a <= b for a, b in zip(scores, scores[1:]))
        assert scores[128] == 32768
        assert max(scores) <= 0xFFFF
    cls_k = derive_config(0x1800, 0, 256)["cls_k"]
    assert sigmoid(127, cls_k) == 0xFFFF


def test_sigmoid_against_float():
    rng = random.Random(3)
    scales = [0x0400, 0x0800, 0x1000, 0x1800, 0x2000, 0xFFFF]
    scales += [rng.randrange(0x0400, 0x10000) for _ in range(60)]
    for scale in scales:
        cls_k = derive_config(scale, 0, 256)["cls_k"]
        for m in range(-128, 128):
            s = sigmoid(m, cls_k)
            exact = min(65535.0, 65536 / (1 + math.exp(-m * scale / 65536)))
            rounded_k = min(65535.0, 65536 / (1 + 2.0 ** (-m * cls_k / 65536)))
            assert abs(s - exact) <= SIGMOID_SCALED_LSB, (scale, m)
            assert abs(s - rounded_k) <= SIGMOID_LSB, (scale, m)


def float_distance(bins, scale):
    z = [b * scale / 65536 for b in bins]
    top = max(z)
    e = [math.exp(v - top) for v in z]
    return 256 * sum(i * v for i, v in enumerate(e)) / sum(e)


def test_distance_against_float():
    rng = random.Random(4)
    for scale in (0x0400, 0x1000, 0x2000, 0x8000):
        box_k = derive_config(0, scale, 256)["box_k"]
        for n in range(1500):
            if n % 2:
                bins = [rng.randint(-128, 127) for _ in range(16)]
            else:
                centre = rng.uniform(0, 15)
                slope = rng.uniform(0.5, 40)
                bins = [max(-128, min(127, int(127 - slope * abs(i - centre)))) for i in range(16)]
            error = abs(side_distance(bins, box_k) - float_distance(bins, scale))
            assert error <= DISTANCE_LSB, (scale, bins)


def test_iou_of_equal_boxes_saturates():
    rng = random.Random(6)
    boxes = [(0, 0, 1, 1), (0, 0, 16383, 16383), (100, 200, 300, 260)]
    for _ in range(2000):
        x1, x2 = sorted(rng.sample(range(16384), 2))
        y1, y2 = sorted(rng.sample(range(16384), 2))
        boxes.append((x1, y1, x2, y2))
    for box in boxes:
        area = box_area(box)
        assert iou(box, box, area, area, True) == 0xFFFF, box


def test_iou_corner_cases():
    a = (0, 0, 400, 400)
    b = (0, 0, 400, 360)
    assert iou(a, b, box_area(a), box_area(b), False) == 0
    assert iou(a, b, box_area(a), box_area(b), True) == round(0.9 * 65536)
    empty = (50, 50, 50, 80)
    assert iou(empty, empty, 0, 0, True) == 0
    apart = (500, 500, 600, 600)
    assert iou(a, apart, box_area(a), box_area(apart), True) == 0


def test_decay_factor_one_when_dmax_zero():
    for sigma in (0x0000, 0x0100, 0x0800, 0xFFFF):
        decay_k = derive_config(0, 0, sigma)["decay_k"]
        assert exp2neg(rnd(0 * decay_k, 18)) == 65536
        for score in (0, 1, 32768, 0xFFFE, 0xFFFF):
            assert decay(score, 0, decay_k) == score


def test_decay_against_float():
    decay_k = derive_config(0, 0, 0x0800)["decay_k"]
    for dmax in range(0, 65536, 97):
        expected = 0xFFFF * math.exp(-dmax / 65536 / 0.5)
        assert abs(decay(0xFFFF, dmax, decay_k) - expected) <= 2.0


def test_square_rounds():
    assert square(0xFFFF) == 65534
    assert square(0) == 0
    assert square(32768) == 16384
    assert square(181) == 0
    assert square(182) == 1
