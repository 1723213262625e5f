#!/usr/bin/env python3
"""Write the command stream of the track map unit testbench (tests/cases/trackmap_commands.hex)."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from csc_model.trackmap import BANKS, SLOTS, TrackMap  # noqa: E402

SLOT = 0x01
CONFIG = 0x02
COEF = 0x03
PEAK = 0x04
CHECK = 0x05
TRACK = 0x06
CLEAR = 0x07
HAMMER = 0x08
END = 0x0F

LIST_DEPTH = 10
ALL_BINS = (1 << 64) - 1
SLOT_CYCLES = 1536


def bins(*numbers):
    word = 0
    for number in numbers:
        word |= 1 << number
    return word


class Stream:
    def __init__(self, coef, threshold):
        self.lines = []
        self.model = TrackMap(coef, threshold, lanes=LIST_DEPTH)
        self.vote_en = True
        self.config(threshold, True)
        for klass, value in enumerate(coef):
            self.coef(klass, value)

    def command(self, op, arg=0, index=0, data=0):
        self.lines.append(f"{op:02x}{arg & 0xFFFF:04x}{index & 0xFFFF:04x}{data & ALL_BINS:016x}")

    def config(self, threshold, vote_en):
        self.model.threshold = threshold
        self.vote_en = vote_en
        self.command(CONFIG, data=threshold | (int(vote_en) << 8))

    def coef(self, klass, value):
        self.model.class_coef[klass] = value & 0x3FF
        self.command(COEF, index=klass, data=value & 0x3FF)

    def slot(self, t, word, gap=0):
        self.model.slot(t, word, vote=self.vote_en)
        self.command(SLOT, arg=gap, index=t, data=word)

    def peak(self, hammer=False):
        self.model.peak()
        self.command(PEAK, arg=int(hammer))
        for index, entry in enumerate(self.model.tracks):
            self.command(TRACK, index=index, data=entry.packed())

    def clear(self):
        self.model.clear()
        self.command(CLEAR)

    def hammer(self, on):
        self.command(HAMMER, arg=int(on))

    def check(self, region, t):
        for half in (0, 1):
            address = region << 10 | t << 1 | half
            self.command(CHECK, index=address, data=self.model.bus_read(address))

    def check_map(self, slots=range(SLOTS)):
        for t in slots:
            for bank in range(BANKS):
                self.check(bank + 1, t)

    def check_hits(self, slots):
        for t in slots:
            self.check(0, t)


def directed(stream):
    # right after reset the clear pass must have zeroed every bank
    stream.check_map([0, 1, 2, 255, 510, 511])

    # votes to one word, saturation and both plateau kinds
    stream.slot(40, bins(0, 1, 2))
    for _ in range(4):
        stream.slot(7, ALL_BINS)
    stream.slot(7, bins(9))
    for t in (20, 21, 22):
        stream.slot(t, bins(0, 1))
    for t in (300, 301):
        for _ in range(4):
            stream.slot(t, ALL_BINS)

    # two classes of bank 1 peaking in one word
    stream.slot(200, bins(5, 6))

    # votes dropped at both edges
    for t in (0, 1, 2, 509, 510, 511):
        stream.slot(t, bins(3, 31, 63))

    stream.check_hits([0, 7, 40, 200, 511])
    stream.peak()
    stream.check_map()
    stream.peak()
    stream.check_map([7, 20, 21, 22, 300, 301])


def directed_coef():
    coef = [0] * 32
    coef[8] = 0
    coef[9] = 0
    for klass in range(10, 16):
        coef[klass] = 320
    coef[16] = 16
    coef[17] = -16
    coef[18] = 511
    coef[19] = -512
    coef[20] = 7
    coef[21] = -9
    coef[22] = 24
    coef[23] = -40
    for klass in range(24, 32):
        coef[klass] = (klass - 28) * 37
    return coef


def random_frames(stream, rng):
    stream.clear()
    for klass in range(32):
        stream.coef(klass, rng.randrange(-512, 512))
    stream.config(3, True)

    # interferer lines plus scattered hits, paced like a window
    lines = [(rng.randrange(0, 400), rng.randrange(8, 48)) for _ in range(4)]
    stream.hammer(True)
    for frame in range(2):
        for t in range(frame * 40, frame * 40 + 40):
            word = 0
            for start, coef in lines:
                b = (t - start) * 16 // coef if coef else 0
                if 0 <= b < 64 and t >= start:
                    word |= 1 << b
            for _ in range(rng.randrange(0, 4)):
                word |= 1 << rng.randrange(64)
            stream.slot(t, word, gap=SLOT_CYCLES)
        stream.peak(hammer=True)
        stream.hammer(False)
        stream.check_map()
        stream.check_hits(range(frame * 40, frame * 40 + 40, 7))
        stream.hammer(True)
    stream.hammer(False)


def dense(stream):
    # every bin hits, slots at the shortest spacing
    stream.clear()
    stream.hammer(True)
    for t in range(100, 104):
        stream.slot(t, ALL_BINS, gap=SLOT_CYCLES)
    stream.hammer(False)
    stream.check_map()


def vote_disabled(stream):
    stream.config(3, False)
    stream.slot(450, ALL_BINS)
    stream.check_hits([450])
    stream.check_map([450, 449])
    stream.config(3, True)


def every_class_offers(stream):
    # all 32 classes qualify at every even slot
    stream.clear()
    for klass in range(32):
        stream.coef(klass, 0)
    stream.config(1, True)
    for t in range(0, SLOTS, 2):
        stream.slot(t, bins(0))
    stream.peak()
    stream.check_map(range(0, 16))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases/trackmap_commands.hex")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    stream = Stream(directed_coef(), threshold=2)
    directed(stream)
    random_frames(stream, rng)
    dense(stream)
    vote_disabled(stream)
    every_class_offers(stream)
    stream.command(END)

    header = (f"// generated by model/gen_trackmap_vectors.py --seed {args.seed}: "
              "op arg index data, one command a line")
    Path(args.out).write_text("\n".join([header] + stream.lines) + "\n")


if __name__ == "__main__":
    main()
