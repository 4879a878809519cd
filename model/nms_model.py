#!/usr/bin/env python3
"""Cheaha-NMS reference model at the ports of nms_top, bit exact.

Usage, from the repository root:

    python3 model/nms_model.py FRAMES.txt [-o OUT.hex] [--input IN.hex]
                               [--counters COUNTERS.txt]

FRAMES.txt holds one item a line, ``#`` starts a comment, numbers are decimal
or 0x hex:

    config score_thresh=-4 out_thresh=0x1000 sigma=0x800
        Apply. Named registers (score_thresh, out_thresh, cls_scale,
        box_scale, sigma, strides) take the value given, the others keep theirs,
        and the set is in force for every frame whose first beat follows.
    frame [camera=C]
        Starts a frame: the next beat carries tuser.
    anchor class=3 logit=40 left=2.5 top=3 right=2 bottom=4 col=10 row=7 level=1
        One anchor, three beats. Logits are either ``logits=v0,...,v15`` or
        ``class=C logit=V`` (the others -128). A side is a distance in bins
        (a multiple of 0.5, made into peak bins) or sixteen comma-separated
        bins. camera defaults to the frame's camera, the rest to 0.
    random N [seed=S] [grid=G]
        N random anchors on a G x G grid (default 32).
    end
        tlast on the last beat sent. With no anchor since ``frame``, one beat
        with tuser and tlast is sent (an empty frame).
    beat data=0x... [user=1] [last=1]
        One raw beat.
    reset
        Core reset: framing, frame numbers and counters restart.

The expected output is written one beat a line as ``tuser tlast tdata``
(tdata 32 hex digits), the input the same way with 64 hex digits, and the
counters as ``name value`` lines. Without -o the decoded beats and the counters
are printed.
"""
import argparse
import random
import sys
from dataclasses import dataclass, field, fields, replace
from typing import List, NamedTuple, Optional

from numerics import (box_area, decay, decode_box, derive_config, iou, sigmoid,
                      square)

MAX_SURVIVORS = 512
CANDIDATES = 256
CLASSES = 16
BINS = 16
LOGIT_MIN = -128
LOGIT_MAX = 127


# Configuration

@dataclass(frozen=True)
class Config:
    """Programmed register values, as written on the register port."""
    score_thresh: int = 0x00
    out_thresh: int = 0x0000
    cls_scale: int = 0x1800
    box_scale: int = 0x1000
    sigma: int = 0x0800
    strides: int = 0x40201008

    def changed(self, **values):
        return replace(self, **values)


@dataclass(frozen=True)
class Snapshot:
    """Active settings that a frame takes at its first beat."""
    score_thresh: int
    out_thresh: int
    cls_k: int
    box_k: int
    decay_k: int
    strides: tuple

    @classmethod
    def of(cls, config):
        derived = derive_config(config.cls_scale & 0xFFFF, config.box_scale & 0xFFFF,
                                config.sigma & 0xFFFF)
        return cls(score_thresh=signed8(config.score_thresh),
                   out_thresh=config.out_thresh & 0xFFFF,
                   cls_k=derived["cls_k"],
                   box_k=derived["box_k"],
                   decay_k=derived["decay_k"],
                   strides=tuple((config.strides >> (8 * level)) & 0xFF for level in range(4)))


def as_config(value):
    """A Config from a Config, a dict of register values or None."""
    if value is None:
        return Config()
    if isinstance(value, dict):
        return Config(**value)
    return value


def signed8(value):
    value &= 0xFF
    return value - 256 if value >= 128 else value


# Beats and anchors

class Beat(NamedTuple):
    tdata: int
    tuser: int = 0
    tlast: int = 0


@dataclass
class Anchor:
    logits: List[int]
    left: List[int]
    top: List[int]
    right: List[int]
    bottom: List[int]
    col: int = 0
    row: int = 0
    level: int = 0
    camera: int = 0


def pack8(values):
    word = 0
    for i, value in enumerate(values):
        word |= (value & 0xFF) << (8 * i)
    return word


def unpack8(word):
    return [signed8(word >> (8 * i)) for i in range(16)]


def anchor_words(anchor):
    """The three tdata words of an anchor."""
    beat0 = pack8(anchor.logits) | pack8(anchor.left) << 128
    beat1 = pack8(anchor.top) | pack8(anchor.right) << 128
    beat2 = pack8(anchor.bottom)
    beat2 |= (anchor.col & 0xFFF) << 128
    beat2 |= (anchor.row & 0xFFF) << 144
    beat2 |= (anchor.level & 0x3) << 160
    beat2 |= (anchor.camera & 0x7) << 168
    return [beat0, beat1, beat2]


def unpack_anchor(words):
    beat0, beat1, beat2 = words
    return Anchor(logits=unpack8(beat0), left=unpack8(beat0 >> 128),
                  top=unpack8(beat1), right=unpack8(beat1 >> 128),
                  bottom=unpack8(beat2),
                  col=(beat2 >> 128) & 0xFFF, row=(beat2 >> 144) & 0xFFF,
                  level=(beat2 >> 160) & 0x3, camera=(beat2 >> 168) & 0x7)


def frame_beats(anchors, last=True):
    """Beats of one frame: tuser on the first, tlast on the last (if last)."""
    beats = [Beat(word) for anchor in anchors for word in anchor_words(anchor)]
    if not beats:
        return [Beat(0, 1, 1 if last else 0)]
    beats[0] = beats[0]._replace(tuser=1)
    if last:
        beats[-1] = beats[-1]._replace(tlast=1)
    return beats


def class_logits(cls, logit, floor=LOGIT_MIN):
    logits = [floor] * CLASSES
    logits[cls] = logit
    return logits


def peak_bins(distance):
    """Bins whose expected distance is exactly `distance` (a multiple of 0.5).

    One bin at 127 gives an integer distance and two equal neighbours a half.
    The others sit at -128, which exp2neg takes to zero at any BOX_SCALE of
    0x0C00 or more."""
    halves = round(distance * 2)
    assert halves == distance * 2 and 0 <= halves <= 2 * (BINS - 1)
    bins = [LOGIT_MIN] * BINS
    bins[halves // 2] = LOGIT_MAX
    if halves % 2:
        bins[halves // 2 + 1] = LOGIT_MAX
    return bins


def make_anchor(cls=0, logit=0, left=1, top=1, right=1, bottom=1, col=0, row=0,
                level=0, camera=0, logits=None):
    """An anchor from a class and logit (or all logits) and four sides, each
    a distance in bins or a list of sixteen bins."""
    def side(value):
        return list(value) if isinstance(value, (list, tuple)) else peak_bins(value)
    return Anchor(logits=list(logits) if logits is not None else class_logits(cls, logit),
                  left=side(left), top=side(top), right=side(right), bottom=side(bottom),
                  col=col, row=row, level=level, camera=camera)


def random_anchor(rng, grid=32, camera=0):
    """One random class over a low background, and peaked bins, so that
    scores spread and boxes vary in size and overlap."""
    def side():
        centre = rng.uniform(0, BINS - 1)
        return [max(LOGIT_MIN, min(LOGIT_MAX, int(100 - 24 * abs(i - centre)) + rng.randint(-12, 12)))
                for i in range(BINS)]
    logits = [rng.randint(LOGIT_MIN, -20) for _ in range(CLASSES)]
    logits[rng.randrange(CLASSES)] = rng.randint(-60, LOGIT_MAX)
    return Anchor(logits=logits,
                  left=side(), top=side(), right=side(), bottom=side(),
                  col=rng.randrange(grid), row=rng.randrange(grid),
                  level=rng.randrange(4), camera=camera)


# Score filter, sigmoid and decoder

class Survivor(NamedTuple):
    index: int
    score: int
    cls: int
    box: tuple


def score_filter(logits, score_thresh):
    """Largest logit and its class, lowest class on a tie, and the verdict."""
    best = max(logits)
    cls = logits.index(best)
    return best >= score_thresh, best, cls


def decode_survivor(anchor, best, cls, index, snapshot):
    score = sigmoid(best, snapshot.cls_k)
    stride = snapshot.strides[anchor.level]
    box = decode_box(anchor.left, anchor.top, anchor.right, anchor.bottom,
                     anchor.col, anchor.row, stride, snapshot.box_k)
    return Survivor(index, score, cls, box)


# Keys and sort

def make_key(score, cls, index):
    return (score & 0xFFFF) << 16 | (cls & 0xF) << 12 | (index & 0x1FF) << 3


def key_fields(key):
    """(score, class, arrival index) of a key."""
    return key >> 16, (key >> 12) & 0xF, (key >> 3) & 0x1FF


def digit(key, position):
    return (key >> (16 + 4 * position)) & 0xF


def digit_histograms(keys):
    """The four histograms that the sorter counts while keys are written."""
    histograms = [[0] * 16 for _ in range(4)]
    for key in keys:
        for position in range(4):
            histograms[position][digit(key, position)] += 1
    return histograms


def radix_pass(keys, position, histogram, limit=None):
    """One stable counting pass, largest digit first."""
    prefix = [0] * 16
    total = 0
    for value in range(15, -1, -1):
        prefix[value] = total
        total += histogram[value]
    destination = [None] * len(keys)
    for key in keys:
        value = digit(key, position)
        destination[prefix[value]] = key
        prefix[value] += 1
    if limit is not None:
        destination = destination[:limit]
    return destination


def sort_keys(keys):
    """Four LSD passes (A to B, B to A, A to B, B to A); the last keeps 256."""
    histograms = digit_histograms(keys)
    passes = [keys]
    for position in range(4):
        limit = CANDIDATES if position == 3 else None
        passes.append(radix_pass(passes[-1], position, histograms[position], limit))
    result = passes[-1]
    assert result == sorted(keys, key=lambda key: -(key >> 16))[:CANDIDATES]
    return result


# IoU array

class Candidate(NamedTuple):
    rank: int
    index: int
    score: int
    cls: int
    box: tuple
    area: int


def load_candidates(sorted_keys, boxes):
    """Feeder load phase: each key with its box and area, in sorted order."""
    candidates = []
    for rank, key in enumerate(sorted_keys):
        score, cls, index = key_fields(key)
        box = boxes[index]
        candidates.append(Candidate(rank, index, score, cls, box, box_area(box)))
    return candidates


def fold(row, column, row_csq, cmax, dmax):
    """One lane visit: returns the column's new (cmax, dmax)."""
    value = iou(row.box, column.box, row.area, column.area, row.cls == column.cls)
    return max(cmax, value), max(dmax, square(value) - row_csq)


@dataclass
class ArrayResult:
    cmax: List[int]
    csq: List[int]
    dmax: List[int]
    returns: List[tuple]


def rescore_array(candidates):
    """Slots 0 to N-2. Slot r folds row r into every column j > r and returns
    column r + 1 as (csq, dmax). Row r uses csq of its own column, which slot
    r - 1 finished, and row 0 uses 0."""
    count = len(candidates)
    cmax = [0] * count
    dmax = [0] * count
    csq = [0] * count
    returns = []
    for r in range(count - 1):
        row = candidates[r]
        for j in range(r + 1, count):
            cmax[j], dmax[j] = fold(row, candidates[j], csq[r], cmax[j], dmax[j])
        csq[r + 1] = square(cmax[r + 1])
        returns.append((csq[r + 1], dmax[r + 1]))
    return ArrayResult(cmax, csq, dmax, returns)


def decay_scores(candidates, dmax, decay_k):
    """Candidate 0 passes unchanged, every other one is decayed."""
    return [c.score if c.rank == 0 else decay(c.score, dmax[c.rank], decay_k)
            for c in candidates]


# Output

def format_beat(box=(0, 0, 0, 0), rescored=0, score=0, cls=0, camera=0, empty=0,
                rank=0, frame=0):
    x1, y1, x2, y2 = box
    word = x1 & 0xFFFF
    word |= (y1 & 0xFFFF) << 16
    word |= (x2 & 0xFFFF) << 32
    word |= (y2 & 0xFFFF) << 48
    word |= (rescored & 0xFFFF) << 64
    word |= (score & 0xFFFF) << 80
    word |= (cls & 0xF) << 96
    word |= (camera & 0x7) << 100
    word |= (empty & 1) << 103
    word |= (rank & 0xFF) << 104
    word |= (frame & 0xFFFF) << 112
    return word


def parse_output(word):
    return {
        "x1": word & 0xFFFF, "y1": (word >> 16) & 0xFFFF,
        "x2": (word >> 32) & 0xFFFF, "y2": (word >> 48) & 0xFFFF,
        "rescored": (word >> 64) & 0xFFFF, "score": (word >> 80) & 0xFFFF,
        "cls": (word >> 96) & 0xF, "camera": (word >> 100) & 0x7,
        "empty": (word >> 103) & 1, "rank": (word >> 104) & 0xFF,
        "frame": (word >> 112) & 0xFFFF,
    }


def output_beats(candidates, rescored, out_thresh, camera, frame):
    words = [format_beat(c.box, rescored[c.rank], c.score, c.cls, camera, 0, c.rank, frame)
             for c in candidates if rescored[c.rank] >= out_thresh]
    detections = len(words)
    if not words:
        words = [format_beat(camera=camera, empty=1, frame=frame)]
    beats = [Beat(word) for word in words]
    beats[0] = beats[0]._replace(tuser=1)
    beats[-1] = beats[-1]._replace(tlast=1)
    return beats, detections


# Frames and the stream

@dataclass
class Counters:
    frames: int = 0
    anchors: int = 0
    survivors: int = 0
    dropped_survivors: int = 0
    dropped_beats: int = 0
    detections: int = 0

    def as_dict(self):
        return {f.name: getattr(self, f.name) for f in fields(self)}


@dataclass
class Frame:
    """One frame from its first beat on, with every stage kept for comparison."""
    number: int
    snapshot: Snapshot
    camera: int = 0
    anchors: int = 0
    partial: List[int] = field(default_factory=list)
    survivors: List[Survivor] = field(default_factory=list)
    dropped_survivors: int = 0
    keys: List[int] = field(default_factory=list)
    sorted_keys: List[int] = field(default_factory=list)
    candidates: List[Candidate] = field(default_factory=list)
    array: Optional[ArrayResult] = None
    rescored: List[int] = field(default_factory=list)
    beats: List[Beat] = field(default_factory=list)
    detections: int = 0


class NmsModel:
    """Feed beats with push(); apply() and reset() stand for the register
    port and the core reset. Finished frames collect in `frames`."""

    def __init__(self, config=None):
        self.config = as_config(config)
        self.frames = []
        self.reset()

    def reset(self):
        self.counters = Counters()
        self.frames_started = 0
        self.frame = None

    def apply(self, config):
        self.config = as_config(config)

    def push(self, beat):
        """Take one accepted beat; return the frames that it ended."""
        finished = []
        if beat.tuser:
            if self.frame is not None:
                finished.append(self.end_frame())
            self.start_frame()
        elif self.frame is None:
            self.counters.dropped_beats += 1
            return finished

        self.frame.partial.append(beat.tdata)
        if len(self.frame.partial) == 3:
            self.accept_anchor(unpack_anchor(self.frame.partial))
            self.frame.partial = []

        if beat.tlast:
            finished.append(self.end_frame())
        return finished

    def start_frame(self):
        self.frame = Frame(self.frames_started & 0xFFFF, Snapshot.of(self.config))
        self.frames_started += 1

    def accept_anchor(self, anchor):
        frame = self.frame
        if frame.anchors == 0:
            frame.camera = anchor.camera
        frame.anchors += 1
        self.counters.anchors += 1
        survives, best, cls = score_filter(anchor.logits, frame.snapshot.score_thresh)
        if not survives:
            return
        if len(frame.survivors) == MAX_SURVIVORS:
            frame.dropped_survivors += 1
            self.counters.dropped_survivors += 1
            return
        frame.survivors.append(decode_survivor(anchor, best, cls, len(frame.survivors), frame.snapshot))
        self.counters.survivors += 1

    def end_frame(self):
        """Frame end: drop an incomplete anchor, then the back end's steps."""
        frame = self.frame
        self.frame = None
        self.counters.dropped_beats += len(frame.partial)
        frame.partial = []

        frame.keys = [make_key(s.score, s.cls, s.index) for s in frame.survivors]
        frame.sorted_keys = sort_keys(frame.keys)
        frame.candidates = load_candidates(frame.sorted_keys, [s.box for s in frame.survivors])
        frame.array = rescore_array(frame.candidates)
        frame.rescored = decay_scores(frame.candidates, frame.array.dmax, frame.snapshot.decay_k)
        frame.beats, frame.detections = output_beats(frame.candidates, frame.rescored,
                                                     frame.snapshot.out_thresh, frame.camera,
                                                     frame.number)

        self.counters.detections += frame.detections
        self.counters.frames += 1
        self.frames.append(frame)
        return frame

    def run(self, items):
        """Beats, configurations (an apply) and CORE_RESET, in stream order."""
        for item in items:
            if isinstance(item, (Config, dict)):
                self.apply(item)
            elif item is CORE_RESET:
                self.reset()
            else:
                self.push(item)
        return self


CORE_RESET = object()


def run_stream(items, config=None):
    """Model a stream; return (finished frames, counters). A frame still open
    at the end of the stream has no output."""
    model = NmsModel(config).run(items)
    return model.frames, model.counters


def run_frame(anchors, config=None):
    """One complete frame from a fresh model; returns the Frame."""
    frames, _ = run_stream(frame_beats(anchors), config)
    return frames[0]


def output_stream(frames):
    return [beat for frame in frames for beat in frame.beats]


# Text description

def number(text):
    return int(text, 0)


def side_value(text):
    if "," in text:
        values = [number(v) for v in text.split(",")]
        assert len(values) == BINS, f"a side needs {BINS} bins: {text}"
        return values
    return float(text)


def parse_fields(tokens):
    values = {}
    for token in tokens:
        name, _, value = token.partition("=")
        values[name] = value
    return values


def read_description(lines):
    """Turn the text description into stream items for NmsModel.run()."""
    items = []
    config = Config()
    camera = 0
    opened = False
    frame_beat_count = 0
    rng = random.Random(0)

    def add_beats(beats):
        nonlocal opened, frame_beat_count
        for beat in beats:
            if opened and frame_beat_count == 0:
                beat = beat._replace(tuser=1)
            items.append(beat)
            frame_beat_count += 1

    for line_number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].split()
        if not line:
            continue
        keyword, values = line[0], parse_fields(line[1:])
        try:
            if keyword == "config":
                config = config.changed(**{name: number(v) for name, v in values.items()})
                items.append(config)
            elif keyword == "frame":
                camera = number(values.get("camera", "0"))
                opened = True
                frame_beat_count = 0
            elif keyword == "anchor":
                if "logits" in values:
                    logits = [number(v) for v in values["logits"].split(",")]
                    assert len(logits) == CLASSES, "logits needs 16 values"
                else:
                    logits = class_logits(number(values.get("class", "0")), number(values.get("logit", "0")))
                anchor = make_anchor(logits=logits,
                                     left=side_value(values.get("left", "1")),
                                     top=side_value(values.get("top", "1")),
                                     right=side_value(values.get("right", "1")),
                                     bottom=side_value(values.get("bottom", "1")),
                                     col=number(values.get("col", "0")),
                                     row=number(values.get("row", "0")),
                                     level=number(values.get("level", "0")),
                                     camera=number(values.get("camera", str(camera))))
                add_beats(Beat(word) for word in anchor_words(anchor))
            elif keyword == "random":
                count = number(line[1])
                values = parse_fields(line[2:])
                if "seed" in values:
                    rng = random.Random(number(values["seed"]))
                grid = number(values.get("grid", "32"))
                for _ in range(count):
                    add_beats(Beat(word) for word in anchor_words(random_anchor(rng, grid, camera)))
            elif keyword == "end":
                if opened and frame_beat_count == 0:
                    add_beats([Beat(0)])
                if not items or not isinstance(items[-1], Beat):
                    raise ValueError("end without a beat before it")
                items[-1] = items[-1]._replace(tlast=1)
                opened = False
            elif keyword == "beat":
                items.append(Beat(number(values.get("data", "0")),
                                  number(values.get("user", "0")),
                                  number(values.get("last", "0"))))
                opened = False
            elif keyword == "reset":
                items.append(CORE_RESET)
                opened = False
            else:
                raise ValueError(f"unknown item {keyword}")
        except (ValueError, AssertionError, TypeError, IndexError) as error:
            raise SystemExit(f"line {line_number}: {error}")
    return items


def beat_lines(beats, digits):
    return [f"{b.tuser} {b.tlast} {b.tdata:0{digits}x}" for b in beats]


def describe_beat(beat):
    f = parse_output(beat.tdata)
    if f["empty"]:
        text = "empty"
    else:
        text = (f"rank {f['rank']:3d} class {f['cls']:2d} box {f['x1']} {f['y1']} {f['x2']} {f['y2']}"
                f" score 0x{f['score']:04x} rescored 0x{f['rescored']:04x}")
    return f"frame {f['frame']} camera {f['camera']} user {beat.tuser} last {beat.tlast} {text}"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Expected nms_top output for a frame description.")
    parser.add_argument("description", help="frame description, - for standard input")
    parser.add_argument("-o", "--output", help="expected output beats")
    parser.add_argument("--input", help="input beats")
    parser.add_argument("--counters", help="counter values")
    args = parser.parse_args(argv)

    source = sys.stdin if args.description == "-" else open(args.description)
    with source:
        items = read_description(source.readlines())
    frames, counters = run_stream(items)
    beats = output_stream(frames)

    if args.input:
        with open(args.input, "w") as out:
            out.write("\n".join(beat_lines([i for i in items if isinstance(i, Beat)], 64)) + "\n")
    if args.output:
        with open(args.output, "w") as out:
            out.write("\n".join(beat_lines(beats, 32)) + "\n")
    if args.counters:
        with open(args.counters, "w") as out:
            out.write("".join(f"{name} {value}\n" for name, value in counters.as_dict().items()))
    if not args.output:
        for beat in beats:
            print(describe_beat(beat))
        print(" ".join(f"{name}={value}" for name, value in counters.as_dict().items()))


if __name__ == "__main__":
    main()
