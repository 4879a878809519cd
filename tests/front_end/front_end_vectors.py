#!/usr/bin/env python3
"""Front-end stimulus and expected records from the reference model.

Usage: front_end_vectors.py STIMULUS EXPECTED [SEED]

STIMULUS lines: "c SCORE_THRESH OUT_THRESH CLS_K BOX_K DECAY_K STRIDES" sets
the active configuration before the next beat, "b USER LAST CLOSES DATA" is
one beat (CLOSES when its tlast ends an open frame), "t" and "r" start
and end a throughput run (beats back to back, fe_ready high), and "x N" is a
core reset once the first N expected records have been seen.
EXPECTED lines: "s SCORE CLASS X1 Y1 X2 Y2" for a survivor, "m CAMERA FRAME
OUT_THRESH DECAY_K CLOSING" for an end marker, and one final
"n ANCHORS SURVIVORS DROPPED_SURVIVORS DROPPED_BEATS".
"""
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
from nms_model import (Anchor, Beat, Config, NmsModel, Snapshot, anchor_words,  # noqa: E402
                       random_anchor)

GENERATOR = "tests/front_end/front_end_vectors.py"


class Stream:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.model = NmsModel(Config())
        self.config = Config()
        self.stimulus = []
        self.expected = []
        self.apply(Config())

    def apply(self, config):
        self.config = config
        self.model.apply(config)
        snap = Snapshot.of(config)
        strides = sum(s << (8 * i) for i, s in enumerate(snap.strides))
        self.stimulus.append(f"c {config.score_thresh & 0xFF:x} {snap.out_thresh:x} {snap.cls_k:x} "
                             f"{snap.box_k:x} {snap.decay_k:x} {strides:x}")

    def beat(self, data, user=0, last=0):
        closes = int(bool(last) and (user or self.model.frame is not None))
        self.stimulus.append(f"b {user} {last} {closes} {data:064x}")
        for frame in self.model.push(Beat(data, user, last)):
            for survivor in frame.survivors:
                x1, y1, x2, y2 = survivor.box
                self.expected.append(f"s {survivor.score:x} {survivor.cls:x} {x1:x} {y1:x} {x2:x} {y2:x}")
            closing = int(bool(last) and frame is self.model.frames[-1] and self.model.frame is None)
            self.expected.append(f"m {frame.camera:x} {frame.number:x} {frame.snapshot.out_thresh:x} "
                                 f"{frame.snapshot.decay_k:x} {closing}")

    def reset(self):
        # An open frame would leave survivors at fe_ but none in the model, so
        # it is closed first with an empty frame.
        if self.model.frame is not None:
            self.beat(self.rng.getrandbits(256), 1, 1)
        records = sum(1 for line in self.expected if line[0] in "sm")
        self.stimulus.append(f"x {records}")
        self.model.reset()

    def anchor(self, anchor, first=False, last=False, cut=3):
        words = anchor_words(anchor)[:cut]
        for i, word in enumerate(words):
            self.beat(word, int(first and i == 0), int(last and i == len(words) - 1))

    def frame(self, anchors, last=True):
        for i, anchor in enumerate(anchors):
            self.anchor(anchor, first=i == 0, last=last and i == len(anchors) - 1)

    def random_config(self):
        rng = self.rng
        strides = 0
        for level in range(4):
            strides |= rng.choice([rng.randrange(1, 256), 8 << level, 255, 1]) << (8 * level)
        return Config(score_thresh=rng.randint(-40, 60) & 0xFF,
                      out_thresh=rng.randrange(0x10000),
                      cls_scale=rng.choice([rng.randrange(0x10000), 0x1800, 0xFFFF, 0]),
                      box_scale=rng.choice([rng.randrange(0x10000), 0x1000, 0xFFFF, 1]),
                      sigma=rng.randrange(0x10000),
                      strides=strides)

    def random_anchor(self, camera=None):
        rng = self.rng
        anchor = random_anchor(rng, grid=rng.choice([32, 4096]),
                               camera=rng.randrange(8) if camera is None else camera)
        kind = rng.randrange(10)
        if kind == 0:
            # ties in the class maximum
            top = rng.randint(-128, 127)
            anchor.logits = [rng.randint(-128, top) for _ in range(16)]
            for c in rng.sample(range(16), rng.randint(2, 5)):
                anchor.logits[c] = top
        elif kind == 1:
            anchor.logits = [rng.choice([-128, 127]) for _ in range(16)]
        elif kind == 2:
            # maximum at the threshold or just below it
            thresh = self.config.score_thresh - 256 if self.config.score_thresh >= 128 else self.config.score_thresh
            best = max(-128, min(127, thresh - rng.randint(0, 1)))
            anchor.logits = [rng.randint(-128, best) for _ in range(16)]
            anchor.logits[rng.randrange(16)] = best
        elif kind == 3:
            # flat and extreme bins
            anchor.left = [rng.choice([-128, 127])] * 16
            anchor.top = [rng.choice([-128, 127]) for _ in range(16)]
            anchor.right = [rng.randint(-128, 127) for _ in range(16)]
            anchor.bottom = [127 if i == 15 else -128 for i in range(16)]
        return anchor

    def garbage(self, count):
        for _ in range(count):
            self.beat(self.rng.getrandbits(256), 0, self.rng.randrange(2))


def build(seed):
    stream = Stream(seed)
    rng = stream.rng

    # beats before the first frame
    stream.garbage(4)

    # throughput: every anchor survives, back to back
    stream.stimulus.append("t")
    stream.apply(Config(score_thresh=0x80))
    stream.frame([stream.random_anchor() for _ in range(24)])
    stream.stimulus.append("r")

    for number in range(40):
        if rng.random() < 0.7:
            stream.apply(stream.random_config())
        kind = rng.randrange(12)
        count = rng.randint(1, 12)
        anchors = [stream.random_anchor() for _ in range(count)]
        if kind == 0:
            stream.beat(rng.getrandbits(256), 1, 1)                 # empty frame
        elif kind == 1:
            stream.frame(anchors, last=False)                         # cut by the next tuser
            stream.anchor(stream.random_anchor(), cut=rng.randint(0, 2))
        elif kind == 2:
            stream.frame(anchors, last=False)                         # tlast on beat 0 or 1
            cut = rng.randint(1, 2)
            stream.anchor(stream.random_anchor(), last=True, cut=cut)
        elif kind == 3:
            stream.frame(anchors, last=False)                         # tuser and tlast on one beat
            stream.anchor(stream.random_anchor(), cut=rng.randint(0, 2))
            stream.beat(rng.getrandbits(256), 1, 1)
        elif kind == 4:
            stream.apply(stream.config.changed(score_thresh=0x7F))    # no survivors
            stream.frame([stream.random_anchor() for _ in range(count)])
        else:
            stream.frame(anchors)
            if rng.random() < 0.3:
                # the active copy changes during a frame
                stream.apply(stream.random_config())
        if rng.random() < 0.3:
            stream.garbage(rng.randint(1, 3))
        if number in (15, 30):
            # core reset between frames, then beats before the first tuser
            stream.reset()
            stream.garbage(rng.randint(1, 4))

    # more than 512 survivors, a configuration change in the middle
    stream.apply(stream.random_config().changed(score_thresh=0x80))
    anchors = [stream.random_anchor() for _ in range(520)]
    stream.frame(anchors[:300], last=False)
    stream.apply(stream.random_config())
    for anchor in anchors[300:-1]:
        stream.anchor(anchor)
    stream.anchor(anchors[-1], last=True)

    # a last short frame after it
    stream.apply(stream.random_config())
    stream.frame([stream.random_anchor() for _ in range(5)])

    c = stream.model.counters
    stream.expected.append(f"n {c.anchors:x} {c.survivors:x} {c.dropped_survivors:x} {c.dropped_beats:x}")
    return stream


def main():
    stimulus = Path(sys.argv[1])
    expected = Path(sys.argv[2])
    seed = int(sys.argv[3]) if len(sys.argv) > 3 else 1
    stream = build(seed)
    header = f"# generated by {GENERATOR}, seed {seed}\n"
    stimulus.write_text(header + "\n".join(stream.stimulus) + "\n")
    expected.write_text(header + "\n".join(stream.expected) + "\n")


if __name__ == "__main__":
    main()
