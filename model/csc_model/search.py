"""Bit-exact model of the candidate search (csc_search and csc_lane)."""

from dataclasses import dataclass, field

CANDIDATES = 2048
LFSR_TAPS = 0xB400
LFSR_ZERO_SEED = 0xACE1
PARALLEL = 0x8000


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def lfsr_step(state):
    return (state >> 1) ^ (LFSR_TAPS if state & 1 else 0)


def lfsr_fix(seed):
    seed &= 0xFFFF
    return seed if seed else LFSR_ZERO_SEED


def candidate_fields(n):
    return (n >> 8) & 7, (n >> 4) & 15, n & 15


def candidate_index(s, c, o):
    return (s << 8) | (c << 4) | o


@dataclass
class Track:
    count: int = 0
    klass: int = 0
    t0: int = 0
    valid: bool = False


@dataclass
class Config:
    class_slope: list = field(default_factory=lambda: [0] * 32)
    center: list = field(default_factory=lambda: [0] * 16)
    slope: list = field(default_factory=lambda: [0] * 8)
    offset: list = field(default_factory=lambda: [0] * 16)
    band_lo: int = 0
    band_hi: int = 1023
    slope_lo: int = -2048
    slope_hi: int = 2047
    bandwidth: int = 0
    active: int = 0


def recip_address(s, klass):
    return ((s & 7) << 5) | (klass & 31)


def recip_value(class_slope, slope):
    """Reciprocal word as software is expected to write it (Q8.7 slots per bin)."""
    difference = class_slope - slope
    if difference == 0:
        return PARALLEL
    magnitude = (2 * 32768 + abs(difference)) // (2 * abs(difference))
    magnitude = min(magnitude, 0x7FFF)
    return (magnitude if difference > 0 else -magnitude) & 0xFFFF


def recip_image(config):
    image = [0] * 256
    for s in range(8):
        for klass in range(32):
            image[recip_address(s, klass)] = recip_value(
                signed(config.class_slope[klass], 12), signed(config.slope[s], 12))
    return image


def candidate_valid(config, s, c):
    center = config.center[c] & 0x3FF
    slope = signed(config.slope[s], 12)
    in_band = (config.band_lo & 0x3FF) <= center <= (config.band_hi & 0x3FF)
    in_slope = signed(config.slope_lo, 12) <= slope <= signed(config.slope_hi, 12)
    return in_band and in_slope


def start_time(config, o, lfsr):
    return (config.offset[o] & 0x1FFF) + (lfsr & 15)


def lane_terms(config, track, recip, s, c, o, lfsr):
    """Intermediate values of one lane, as named in the specification notes."""
    sigma = signed(config.class_slope[track.klass], 12)
    dt = start_time(config, o, lfsr) - ((track.t0 & 0x1FF) << 4)
    d0 = ((sigma * dt) >> 8) - (config.center[c] & 0x3FF)
    r = recip & 0xFFFF
    terms = {"dt": dt, "d0": d0, "parallel": r == PARALLEL}
    if r == PARALLEL:
        terms["collide"] = abs(d0) <= (config.bandwidth & 0x3FF)
        return terms
    r = signed(r, 16)
    tx = -((d0 * r) >> 7)
    hw = (abs(r) * (config.bandwidth & 0x3FF)) >> 7
    terms.update(tx=tx, hw=hw)
    terms["collide"] = tx + hw >= 0 and tx - hw <= (config.active & 0x1FFF)
    return terms


def lane_score(config, track, recip, s, c, o, lfsr):
    if not track.valid:
        return 0
    collide = lane_terms(config, track, recip, s, c, o, lfsr)["collide"]
    return (track.count & 0xFF) if collide else 0


def candidate_score(config, tracks, image, n, lfsr):
    s, c, o = candidate_fields(n)
    total = 0
    for track in tracks:
        recip = image[recip_address(s, track.klass)]
        total += lane_score(config, track, recip, s, c, o, lfsr)
    return total


@dataclass
class Result:
    found: bool
    score: int
    index: int
    lfsr: int

    @property
    def s(self):
        return candidate_fields(self.index)[0]

    @property
    def c(self):
        return candidate_fields(self.index)[1]

    @property
    def o(self):
        return candidate_fields(self.index)[2]


def search(config, tracks, image, start_state):
    """One full search; returns the best result and the LFSR state it ends on."""
    state = start_state
    best = Result(False, 0, 0, 0)
    for n in range(CANDIDATES):
        s, c, _ = candidate_fields(n)
        if candidate_valid(config, s, c):
            score = candidate_score(config, tracks, image, n, state)
            if not best.found or score < best.score:
                best = Result(True, score, n, state)
        state = lfsr_step(state)
    return best, state


class SearchUnit:
    """Search state kept between searches: LFSR chaining and the latched result."""

    def __init__(self, seed=0):
        self.seed = seed
        self.reload = True
        self.next_state = 0
        self.result = Result(False, 0, 0, 0)
        self.no_candidate = False

    def seed_load(self, seed):
        self.seed = seed
        self.reload = True

    def start_state(self):
        return lfsr_fix(self.seed) if self.reload else self.next_state

    def abort(self):
        self.next_state = self.start_state()
        self.reload = False

    def run(self, config, tracks, image):
        best, end_state = search(config, tracks, image, self.start_state())
        self.reload = False
        self.next_state = end_state
        self.no_candidate = not best.found
        if best.found:
            self.result = best
        return best
