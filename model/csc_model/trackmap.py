"""Bit-exact model of the track map (csc_trackmap)."""

from dataclasses import dataclass

SLOTS = 512
BINS = 64
CLASSES = 32
BANKS = 4
CLASSES_PER_BANK = 8
COUNT_MAX = 255
ENTRY_BITS = 23


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def start_slot(t, b, coef):
    """Start slot t0 of the class with CLASS_COEF coef for hit (t, b), or None when dropped."""
    product = b * signed(coef, 10)
    t0 = t - ((product + 8) >> 4)
    return t0 if 0 <= t0 < SLOTS else None


@dataclass(frozen=True)
class TrackEntry:
    valid: bool = False
    count: int = 0
    klass: int = 0
    t0: int = 0

    def packed(self):
        if not self.valid:
            return 0
        return (1 << 22) | (self.count << 14) | (self.klass << 9) | self.t0


def sort_key(entry):
    return (-entry.count, entry.klass, entry.t0)


class TrackMap:
    def __init__(self, class_coef, threshold=1, lanes=8):
        if len(class_coef) != CLASSES:
            raise ValueError("class_coef needs 32 entries")
        if not 6 <= lanes <= 10:
            raise ValueError("lanes must lie in 6..10")
        self.class_coef = [coef & 0x3FF for coef in class_coef]
        self.threshold = threshold & 0xFF
        self.lanes = lanes
        self.hit = [0] * SLOTS
        self.counts = [[0] * SLOTS for _ in range(CLASSES)]
        self.tracks = [TrackEntry() for _ in range(lanes)]

    def clear(self):
        for row in self.counts:
            row[:] = [0] * SLOTS

    def slot(self, t, word, vote=True):
        word &= (1 << 64) - 1
        self.hit[t] = word
        if vote:
            for b in range(BINS):
                if word >> b & 1:
                    self.vote(t, b)

    def vote(self, t, b):
        for klass in range(CLASSES):
            t0 = start_slot(t, b, self.class_coef[klass])
            if t0 is not None:
                row = self.counts[klass]
                row[t0] = min(COUNT_MAX, row[t0] + 1)

    def offers(self):
        found = []
        for klass in range(CLASSES):
            row = self.counts[klass]
            for t in range(SLOTS):
                count = row[t]
                before = row[t - 1] if t > 0 else 0
                after = row[t + 1] if t < SLOTS - 1 else 0
                if count >= self.threshold and count > before and count >= after:
                    found.append(TrackEntry(True, count, klass, t))
        return found

    def peak(self):
        found = sorted(self.offers(), key=sort_key)[: self.lanes]
        self.tracks = found + [TrackEntry() for _ in range(self.lanes - len(found))]
        for row in self.counts:
            row[:] = [count >> 1 for count in row]
        return list(self.tracks)

    def bank_word(self, bank, t):
        word = 0
        for byte in range(CLASSES_PER_BANK):
            word |= self.counts[bank * CLASSES_PER_BANK + byte][t] << (8 * byte)
        return word

    def bus_read(self, address):
        """32-bit read at the unit-local word address {region[2:0], slot[8:0], half}."""
        region = address >> 10 & 7
        t = address >> 1 & 0x1FF
        half = address & 1
        if region == 0:
            word = self.hit[t]
        elif region <= BANKS:
            word = self.bank_word(region - 1, t)
        else:
            word = 0
        return word >> (32 * half) & 0xFFFFFFFF

    def packed_tracks(self):
        value = 0
        for index, entry in enumerate(self.tracks):
            value |= entry.packed() << (ENTRY_BITS * index)
        return value
