"""Port-level behaviour of the reference model."""
import math
import random

import pytest

import nms_model as nm
from nms_model import Beat, Candidate, Config, make_anchor
from numerics import box_area, iou, side_distance, sigmoid, square


def run(items, config=None):
    return nm.run_stream(items, config)


def frame_of(anchors, **config):
    frames, counters = run(nm.frame_beats(anchors), Config(**config))
    assert len(frames) == 1
    return frames[0], counters


def candidates_of(boxes, scores, classes=None):
    classes = classes or [0] * len(boxes)
    return [Candidate(rank, rank, score, cls, box, box_area(box))
            for rank, (box, score, cls) in enumerate(zip(boxes, scores, classes))]


def fields_of(frame):
    return [nm.parse_output(beat.tdata) for beat in frame.beats]


# Input packing

def test_anchor_packing_matches_the_beat_layout():
    anchor = make_anchor(logits=list(range(-8, 8)), left=[1] * 16, top=[2] * 16,
                         right=[3] * 16, bottom=[-4] * 16, col=0xABC, row=0x123, level=2, camera=5)
    beat0, beat1, beat2 = nm.anchor_words(anchor)
    assert (beat0 >> 8 * 3) & 0xFF == 0xFB
    assert (beat0 >> 128) & 0xFF == 1
    assert beat1 & 0xFF == 2
    assert (beat1 >> 248) & 0xFF == 3
    assert (beat2 >> 120) & 0xFF == 0xFC
    assert (beat2 >> 128) & 0xFFF == 0xABC
    assert (beat2 >> 144) & 0xFFF == 0x123
    assert (beat2 >> 160) & 0x3 == 2
    assert (beat2 >> 168) & 0x7 == 5
    assert nm.unpack_anchor([beat0, beat1, beat2]) == anchor


def test_reserved_header_bits_are_ignored():
    anchor = make_anchor(cls=2, logit=30, col=4, row=6, level=1, camera=3)
    words = nm.anchor_words(anchor)
    words[2] |= (1 << 140) | (1 << 156) | (1 << 163) | (1 << 171) | (1 << 255)
    assert nm.unpack_anchor(words) == anchor


def test_peak_bins_give_exact_distances():
    box_k = nm.Snapshot.of(Config()).box_k
    for halves in range(31):
        assert side_distance(nm.peak_bins(halves / 2), box_k) == halves * 128


# Score filter

def test_lowest_class_wins_a_tie():
    logits = [-50] * 16
    logits[7] = 40
    logits[3] = 40
    assert nm.score_filter(logits, 0) == (True, 40, 3)
    frame, _ = frame_of([make_anchor(logits=logits)])
    assert fields_of(frame)[0]["cls"] == 3


def test_threshold_is_signed_and_inclusive():
    anchors = [make_anchor(cls=0, logit=-5, col=0), make_anchor(cls=1, logit=-6, col=10),
               make_anchor(cls=2, logit=10, col=20)]
    frame, counters = frame_of(anchors, score_thresh=0xFB)
    assert [s.cls for s in frame.survivors] == [0, 2]
    assert counters.survivors == 2
    assert counters.anchors == 3

    frame, _ = frame_of([make_anchor(logit=127), make_anchor(logit=126)], score_thresh=0x7F)
    assert len(frame.survivors) == 1


def test_survivor_limit_and_dropped_count():
    anchors = [make_anchor(cls=i % 16, logit=(i * 7) % 100, col=i % 64, row=i // 64)
               for i in range(600)]
    frame, counters = frame_of(anchors)
    assert counters.survivors == 512
    assert counters.dropped_survivors == 88
    assert counters.anchors == 600
    assert [s.index for s in frame.survivors] == list(range(512))
    assert len(frame.candidates) == 256
    expected = sorted(frame.survivors[:512], key=lambda s: -s.score)[:256]
    assert [c.index for c in frame.candidates] == [s.index for s in expected]
    assert len(frame.beats) == counters.detections == 256
    assert [f["rank"] for f in fields_of(frame)] == list(range(256))


# Sigmoid and decoder

def test_score_of_the_largest_logit_at_a_large_scale():
    frame, _ = frame_of([make_anchor(logit=127)], cls_scale=0x1800)
    assert frame.survivors[0].score == 0xFFFF
    assert fields_of(frame)[0]["score"] == 0xFFFF


def test_box_uses_the_level_stride():
    anchor = make_anchor(left=1, top=2, right=3, bottom=4, col=3, row=1, level=2)
    frame, _ = frame_of([anchor])
    assert frame.survivors[0].box == (320, 0, 832, 704)

    frame, _ = frame_of([make_anchor(left=1, top=1, right=1, bottom=1, col=2, row=2, level=1)],
                        strides=0x00000500)
    assert frame.survivors[0].box == (30, 30, 70, 70)


def test_box_clamps_to_the_picture():
    frame, _ = frame_of([make_anchor(left=15, top=15, right=15, bottom=15, col=4095, row=4095, level=3)])
    assert frame.survivors[0].box == (16383, 16383, 16383, 16383)


# Sort

def test_equal_scores_keep_arrival_order():
    anchors = [make_anchor(cls=i % 3, logit=40, col=8 * i) for i in range(9)]
    anchors.insert(4, make_anchor(logit=60, col=100))
    frame, _ = frame_of(anchors)
    assert [c.index for c in frame.candidates] == [4, 0, 1, 2, 3, 5, 6, 7, 8, 9]


def test_radix_passes_equal_a_stable_sort():
    rng = random.Random(8)
    for count in (0, 1, 2, 255, 256, 257, 512):
        keys = [nm.make_key(rng.choice([0, 1, 0x00FF, 0x8000, 0xFFFF, rng.randrange(65536)]),
                            rng.randrange(16), index) for index in range(count)]
        histograms = nm.digit_histograms(keys)
        passes = [keys]
        for position in range(4):
            passes.append(nm.radix_pass(passes[-1], position, histograms[position]))
        assert passes[-1] == sorted(keys, key=lambda key: -(key >> 16))
        assert nm.sort_keys(keys) == passes[-1][:256]


def test_key_layout():
    key = nm.make_key(0xBEEF, 0xA, 0x1FF)
    assert key == 0xBEEF << 16 | 0xA << 12 | 0x1FF << 3
    assert nm.key_fields(key) == (0xBEEF, 0xA, 0x1FF)


# Matrix NMS

WORKED_BOXES = [(0, 0, 400, 400), (0, 0, 400, 360), (2000, 2000, 2400, 2400)]
WORKED_SCORES = [round(0.90 * 65536), round(0.85 * 65536), round(0.80 * 65536)]


def test_worked_example_rescore():
    candidates = candidates_of(WORKED_BOXES, WORKED_SCORES)
    array = nm.rescore_array(candidates)
    assert array.cmax == [0, 58982, 0]
    assert array.dmax == [0, square(58982), 0]
    decay_k = nm.Snapshot.of(Config(sigma=0x0800)).decay_k
    rescored = nm.decay_scores(candidates, array.dmax, decay_k)
    assert rescored[0] == WORKED_SCORES[0]
    assert rescored[2] == WORKED_SCORES[2]
    assert abs(rescored[1] / 65536 - 0.85 * math.exp(-0.81 / 0.5)) < 0.0005
    beats, detections = nm.output_beats(candidates, rescored, 0, 0, 0)
    assert [nm.parse_output(b.tdata)["rank"] for b in beats] == [0, 1, 2]
    assert detections == 3


def test_worked_example_at_the_ports():
    anchors = [make_anchor(cls=1, logit=35, left=5, top=5, right=5, bottom=5, col=20, row=20),
               make_anchor(cls=1, logit=28, left=5, top=5, right=5, bottom=4, col=20, row=20),
               make_anchor(cls=1, logit=22, left=5, top=5, right=5, bottom=5, col=60, row=20)]
    frame, counters = frame_of(anchors, cls_scale=0x1000, sigma=0x0800)
    beats = fields_of(frame)
    assert [b["rank"] for b in beats] == [0, 1, 2]
    assert [b["score"] for b in beats] == [sigmoid(m, frame.snapshot.cls_k) for m in (35, 28, 22)]
    assert beats[1]["rescored"] < beats[2]["rescored"]
    assert abs(beats[1]["rescored"] / 65536 - 0.852 * math.exp(-0.81 / 0.5)) < 0.001
    assert beats[0]["rescored"] == beats[0]["score"]
    assert beats[2]["rescored"] == beats[2]["score"]
    assert counters.detections == 3


def test_classes_never_suppress_each_other():
    boxes = [(0, 0, 400, 400)] * 3
    candidates = candidates_of(boxes, [60000, 50000, 40000], [2, 5, 9])
    array = nm.rescore_array(candidates)
    assert array.cmax == [0, 0, 0]
    assert array.dmax == [0, 0, 0]
    assert nm.decay_scores(candidates, array.dmax, 5000) == [60000, 50000, 40000]

    same = candidates_of(boxes, [60000, 50000, 40000], [2, 2, 9])
    rescored = nm.decay_scores(same, nm.rescore_array(same).dmax, 5000)
    assert rescored[1] < 50000
    assert rescored[2] == 40000


def test_folds_use_the_row_cmax():
    # B overlaps A strongly and C overlaps B but not A, so B's own cmax softens its pull on C
    a, b, c = (0, 0, 400, 400), (40, 0, 440, 400), (360, 0, 760, 400)
    candidates = candidates_of([a, b, c], [60000, 55000, 50000])
    area = box_area(a)
    iou_ab = iou(a, b, area, area, True)
    iou_bc = iou(b, c, area, area, True)
    iou_ac = iou(a, c, area, area, True)
    array = nm.rescore_array(candidates)
    assert array.cmax == [0, iou_ab, max(iou_ac, iou_bc)]
    assert array.csq == [0, square(iou_ab), square(max(iou_ac, iou_bc))]
    assert array.dmax[2] == max(0, square(iou_ac), square(iou_bc) - square(iou_ab))
    assert array.returns == [(array.csq[1], array.dmax[1]), (array.csq[2], array.dmax[2])]


def test_decay_maximum_never_raises_a_score():
    # C touches only B, whose own cmax is higher, so its only fold term is negative
    a, b, c = (0, 0, 400, 400), (40, 0, 440, 400), (400, 0, 800, 400)
    candidates = candidates_of([a, b, c], [60000, 55000, 50000])
    array = nm.rescore_array(candidates)
    assert 0 < square(iou(b, c, box_area(b), box_area(c), True)) < array.csq[1]
    assert array.dmax[2] == 0
    assert nm.decay_scores(candidates, array.dmax, 5000)[2] == 50000


def test_candidate_zero_keeps_its_score():
    anchors = [make_anchor(logit=50 - i, col=5, row=5) for i in range(6)]
    frame, _ = frame_of(anchors, cls_scale=0x0400)
    assert frame.rescored[0] == frame.candidates[0].score
    assert all(r < c.score for r, c in zip(frame.rescored[1:], frame.candidates[1:]))


def float_matrix_nms(candidates, sigma):
    def float_iou(p, q):
        if p.cls != q.cls:
            return 0.0
        iw = max(0, min(p.box[2], q.box[2]) - max(p.box[0], q.box[0]))
        ih = max(0, min(p.box[3], q.box[3]) - max(p.box[1], q.box[1]))
        union = p.area + q.area - iw * ih
        return iw * ih / union if union else 0.0
    count = len(candidates)
    table = [[float_iou(candidates[r], candidates[j]) for j in range(count)] for r in range(count)]
    cmax = [max([table[r][j] for r in range(j)], default=0.0) for j in range(count)]
    result = []
    for j, c in enumerate(candidates):
        worst = max([table[r][j] ** 2 - cmax[r] ** 2 for r in range(j)] + [0.0])
        result.append(c.score * math.exp(-worst / sigma))
    return result


def test_rescore_follows_float_matrix_nms():
    rng = random.Random(11)
    anchors = [nm.random_anchor(rng, grid=8) for _ in range(300)]
    frame, _ = frame_of(anchors, score_thresh=0xE0)
    assert len(frame.candidates) == 256
    expected = float_matrix_nms(frame.candidates, 0.5)
    errors = [abs(r - e) for r, e in zip(frame.rescored, expected)]
    assert max(errors) <= 8
    assert sum(1 for r, c in zip(frame.rescored, frame.candidates) if r < c.score // 2) > 10


# Output

def test_output_threshold_is_inclusive():
    anchors = [make_anchor(cls=1, logit=35, left=5, top=5, right=5, bottom=5, col=20, row=20),
               make_anchor(cls=1, logit=28, left=5, top=5, right=5, bottom=4, col=20, row=20)]
    frame, _ = frame_of(anchors, cls_scale=0x1000)
    low = frame.rescored[1]
    frame, counters = frame_of(anchors, cls_scale=0x1000, out_thresh=low)
    assert [f["rank"] for f in fields_of(frame)] == [0, 1]
    frame, counters = frame_of(anchors, cls_scale=0x1000, out_thresh=low + 1)
    assert [f["rank"] for f in fields_of(frame)] == [0]
    assert counters.detections == 1


def test_beat_layout():
    word = nm.format_beat((1, 2, 3, 4), rescored=0x1234, score=0x5678, cls=0xC, camera=6,
                          empty=0, rank=0xAB, frame=0xCDEF)
    assert word == 0xCDEF_AB_6C_5678_1234_0004_0003_0002_0001
    assert nm.parse_output(word)["camera"] == 6


def test_frame_without_survivors_sends_one_empty_beat():
    anchors = [make_anchor(logit=-20, camera=4), make_anchor(logit=-30, camera=1)]
    beats = nm.frame_beats([make_anchor(logit=5)]) + nm.frame_beats(anchors)
    frames, counters = run(beats)
    frame = frames[1]
    assert frame.beats == [Beat(nm.format_beat(camera=4, empty=1, frame=1), 1, 1)]
    assert counters.detections == 1
    assert counters.frames == 2


def test_everything_below_the_output_threshold_sends_one_empty_beat():
    frame, counters = frame_of([make_anchor(logit=-3, camera=2)], score_thresh=0x80, out_thresh=0xFFFF)
    assert len(frame.candidates) == 1
    assert frame.beats == [Beat(nm.format_beat(camera=2, empty=1, frame=0), 1, 1)]
    assert counters.detections == 0


def test_first_and_last_beat_flags():
    anchors = [make_anchor(logit=40, col=10 * i) for i in range(4)]
    frame, _ = frame_of(anchors)
    assert [(b.tuser, b.tlast) for b in frame.beats] == [(1, 0), (0, 0), (0, 0), (0, 1)]


# Framing

def anchor_beats(count, start=0, logit=40):
    return [Beat(word) for i in range(count)
            for word in nm.anchor_words(make_anchor(logit=logit, col=10 * (start + i), camera=start % 8))]


def test_tuser_restarts_an_open_frame():
    first = anchor_beats(3)[:7]
    first[0] = first[0]._replace(tuser=1)
    second = nm.frame_beats([make_anchor(logit=40, col=200)])
    frames, counters = run(first + second)
    assert [f.number for f in frames] == [0, 1]
    assert [f.anchors for f in frames] == [2, 1]
    assert counters.dropped_beats == 1
    assert counters.anchors == 3
    assert len(frames[0].beats) == 2


@pytest.mark.parametrize("position", [0, 1])
def test_tlast_before_beat_two_ends_the_frame(position):
    beats = anchor_beats(2)[:4 + position]
    beats[0] = beats[0]._replace(tuser=1)
    beats[-1] = beats[-1]._replace(tlast=1)
    frames, counters = run(beats + anchor_beats(1))
    assert len(frames) == 1
    assert frames[0].anchors == 1
    assert counters.dropped_beats == position + 1 + 3


def test_beats_outside_a_frame_are_dropped():
    beats = anchor_beats(2)[:5] + nm.frame_beats([make_anchor(logit=40)]) + anchor_beats(1)
    frames, counters = run(beats)
    assert len(frames) == 1
    assert counters.dropped_beats == 8
    assert counters.anchors == 1


def test_tuser_and_tlast_together_make_an_empty_frame():
    frames, counters = run([Beat(0, 1, 1)])
    assert frames[0].anchors == 0
    assert frames[0].beats == [Beat(nm.format_beat(empty=1), 1, 1)]
    assert counters.dropped_beats == 1


def test_open_frame_at_the_end_has_no_output():
    beats = nm.frame_beats([make_anchor(logit=40)], last=False)
    frames, counters = run(beats)
    assert frames == []
    assert counters.anchors == 1


def test_camera_comes_from_the_first_anchor():
    anchors = [make_anchor(logit=-60, camera=3), make_anchor(logit=40, camera=6)]
    frame, _ = frame_of(anchors)
    assert fields_of(frame)[0]["camera"] == 3


def test_frame_number_counts_started_frames_and_wraps():
    model = nm.NmsModel()
    model.frames_started = 0xFFFE
    model.run([Beat(0, 1, 0), Beat(0, 1, 1)] + nm.frame_beats([make_anchor(logit=40)]))
    assert [f.number for f in model.frames] == [0xFFFE, 0xFFFF, 0]
    assert nm.parse_output(model.frames[2].beats[0].tdata)["frame"] == 0


def test_core_reset_restarts_framing_and_counters():
    items = nm.frame_beats([make_anchor(logit=40)]) + anchor_beats(1)[:2]
    items.append(nm.CORE_RESET)
    items += anchor_beats(1) + nm.frame_beats([make_anchor(logit=40)])
    model = nm.NmsModel().run(items)
    assert [f.number for f in model.frames] == [0, 0]
    assert model.counters.dropped_beats == 3
    assert model.counters.frames == 1


def test_configuration_is_taken_at_the_first_beat():
    beats = nm.frame_beats([make_anchor(logit=50), make_anchor(logit=50, col=9)])
    items = beats[:1] + [Config(score_thresh=100)] + beats[1:] + list(beats)
    frames, counters = run(items)
    assert [len(f.survivors) for f in frames] == [2, 0]


# Command line

def test_command_line(tmp_path):
    description = tmp_path / "frames.txt"
    description.write_text(
        "config cls_scale=0x1000  # apply\n"
        "frame camera=2\n"
        "anchor class=1 logit=35 left=5 top=5 right=5 bottom=5 col=20 row=20 camera=2\n"
        "anchor class=1 logit=28 left=5 top=5 right=5 bottom=4 col=20 row=20\n"
        "end\n"
        "frame\n"
        "end\n"
        "beat data=0x5\n"
        "frame camera=1\n"
        "random 20 seed=3 grid=4\n"
        "end\n")
    out, inputs, counters = tmp_path / "out.hex", tmp_path / "in.hex", tmp_path / "counters.txt"
    nm.main([str(description), "-o", str(out), "--input", str(inputs), "--counters", str(counters)])
    lines = out.read_text().split("\n")[:-1]
    first = [int(x, 16) for x in lines[0].split()]
    assert first[:2] == [1, 0]
    assert nm.parse_output(first[2])["camera"] == 2
    assert lines[2].split()[:2] == ["1", "1"]
    assert nm.parse_output(int(lines[2].split()[2], 16))["empty"] == 1
    assert len(inputs.read_text().split("\n")) == 3 * 22 + 2 + 1
    values = dict(line.split() for line in counters.read_text().splitlines())
    assert values["frames"] == "3"
    assert values["anchors"] == "22"
    assert values["dropped_beats"] == "2"
    assert int(values["detections"]) == len(lines) - 1


def test_register_values_as_a_dict():
    anchors = [make_anchor(logit=50), make_anchor(logit=20, col=9)]
    frame = nm.run_frame(anchors, {"score_thresh": 30, "out_thresh": 0, "cls_scale": 0x1000,
                                   "box_scale": 0x1000, "sigma": 0x0800, "strides": 0x40201008})
    assert len(frame.survivors) == 1
    assert frame.snapshot == nm.Snapshot.of(Config(score_thresh=30, cls_scale=0x1000))
