"""Bit-exact arithmetic of Cheaha-NMS: rounding, exponential, reciprocal and
the per-survivor and per-pair steps built on them."""
from gen_tables import exp_table, seed_table

L2E = 94548
C1 = 45426
C2 = 15743
EXP_TABLE = exp_table()
SEED_TABLE = seed_table()
Q16_MAX = 0xFFFF
BOX_MAX = 16383


def rnd(value, shift):
    """Round to nearest, ties away from zero, after a right shift."""
    if shift == 0:
        return value
    if value < 0:
        return -rnd(-value, shift)
    return (value + (1 << (shift - 1))) >> shift


def exp2neg(a):
    """2^(-a / 2^14) in Q1.16."""
    assert a >= 0
    x = -a
    n = x >> 8
    rr = x - (n << 8)
    j = n & 63
    m_exp = n >> 6
    shift = -m_exp
    poly = (1 << 20) + rnd(rr * C1, 10) + rnd(rr * rr * C2, 24)
    mant = EXP_TABLE[j] * poly
    return rnd(mant, 20 + shift)


def recip(d):
    """Return (y, k) with 1/d close to y * 2^-(18 + k)."""
    assert d >= 1
    k = d.bit_length() - 1
    if k <= 23:
        x = d << (23 - k)
    else:
        x = d >> (k - 23)
    y0 = SEED_TABLE[(x >> 16) & 127]
    p = rnd(x * y0, 13)
    t = (1 << 21) - p
    return rnd(y0 * t, 12), k


def divide(numerator, denominator, frac_bits):
    y, k = recip(denominator)
    return rnd(numerator * y, 18 + k - frac_bits)


def derive_config(cls_scale, box_scale, sigma):
    sg = max(sigma, 256)
    return {
        "cls_k": rnd(cls_scale * L2E, 16),
        "box_k": rnd(box_scale * L2E, 16),
        "decay_k": (2 * L2E * 4096 + sg) // (2 * sg),
    }


def sigmoid(logit, cls_k):
    y = logit * cls_k
    e = exp2neg(rnd(abs(y), 2))
    num = 65536 if logit >= 0 else e
    return min(Q16_MAX, divide(num, 65536 + e, 16))


def side_distance(bins, box_k):
    """Softmax expected distance of one side in bins, Q4.8."""
    bmax = max(bins)
    exps = [exp2neg(rnd((bmax - b) * box_k, 2)) for b in bins]
    total = sum(exps)
    weighted = sum(i * e for i, e in enumerate(exps))
    y, k = recip(total)
    return rnd(weighted * y, k + 10)


def decode_box(left, top, right, bottom, col, row, stride, box_k):
    """Box corners (x1, y1, x2, y2) in Q12.2 pixels."""
    dpx = [rnd(side_distance(bins, box_k) * stride, 6) for bins in (left, top, right, bottom)]
    cx = (2 * col + 1) * stride * 2
    cy = (2 * row + 1) * stride * 2
    corners = (cx - dpx[0], cy - dpx[1], cx + dpx[2], cy + dpx[3])
    return tuple(min(BOX_MAX, max(0, c)) for c in corners)


def box_area(box):
    x1, y1, x2, y2 = box
    return max(0, x2 - x1) * max(0, y2 - y1)


def iou(row_box, col_box, row_area, col_area, same_class):
    if not same_class:
        return 0
    iw = max(0, min(row_box[2], col_box[2]) - max(row_box[0], col_box[0]))
    ih = max(0, min(row_box[3], col_box[3]) - max(row_box[1], col_box[1]))
    inter = iw * ih
    union = row_area + col_area - inter
    if union == 0:
        return 0
    return min(Q16_MAX, divide(inter, union, 16))


def square(value):
    return rnd(value * value, 16)


def decay(score, dmax, decay_k):
    factor = exp2neg(rnd(dmax * decay_k, 18))
    return rnd(score * factor, 16)
