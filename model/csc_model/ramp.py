"""Bit-exact model of the ramp sequencer (csc_ramp), one call per chirp."""

from dataclasses import dataclass, field

ENTRIES = 256
LFSR_TAPS = 0xB400
LFSR_ZERO_SEED = 0xACE1
DOPPLER_CAPACITY = 5


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def lfsr_step(state):
    return (state >> 1) ^ (LFSR_TAPS if state & 1 else 0)


def lfsr_fix(seed):
    seed &= 0xFFFF
    return seed if seed else LFSR_ZERO_SEED


@dataclass
class Entry:
    offset: int = 0
    dwell: int = 0
    listen: int = 0
    transmit: int = 0
    reserved: int = 0

    @classmethod
    def unpack(cls, word):
        return cls(
            offset=signed(word, 11),
            dwell=(word >> 11) & 0x1FFF,
            listen=(word >> 24) & 1,
            transmit=(word >> 25) & 1,
            reserved=(word >> 26) & 0x3FFFFF,
        )

    def pack(self):
        return ((self.offset & 0x7FF)
                | (self.dwell & 0x1FFF) << 11
                | (self.listen & 1) << 24
                | (self.transmit & 1) << 25
                | (self.reserved & 0x3FFFFF) << 26)


def start_frequency(center, offset):
    return (center + offset) & 0xFFF


def start_delay(offset, lfsr):
    return offset + (lfsr & 0xF)


def phase_increment(frequency, slope, dwell):
    # fractional part of f0*T + slope*T*T/2 in Q.16, from 17-bit products
    linear = ((frequency << 9) + slope * dwell) & 0x1FFFF
    product = (dwell * linear) & 0x1FFFF
    return product >> 1


def pack_word(frequency, slope, dwell, delay, listen, transmit, phase):
    return ((frequency & 0xFFF)
            | (slope & 0xFFF) << 12
            | (dwell & 0x1FFF) << 24
            | (delay & 0x3FFF) << 37
            | (listen & 1) << 51
            | (transmit & 1) << 52
            | ((phase >> 5) & 0x7FF) << 53)


def pack_record(jitter, offset, phase, index, parity):
    return ((jitter & 0xF)
            | (offset & 0x1FFF) << 4
            | (phase & 0xFFFF) << 17
            | (index & 0xFF) << 33
            | (parity & 1) << 41)


@dataclass
class Chirp:
    index: int
    frame_start: bool
    listen: int
    word: int | None
    record: int | None


@dataclass
class Ramp:
    center: list = field(default_factory=lambda: [0] * 16)
    slope: list = field(default_factory=lambda: [0] * 8)
    offset: list = field(default_factory=lambda: [0] * 16)
    lfsr_seed: int = 0
    last_chirp: int = 0
    run: bool = False

    def __post_init__(self):
        self.tables = [[0] * ENTRIES, [0] * ENTRIES]
        self.active = 0
        self.swap_pending = False
        self.staged = 0
        self.best = (0, 0, 0, 0)
        self.have_result = False
        self.result = None
        self.restart = True
        self.index = 0
        self.parity = 0
        self.lfsr = 0
        self.phase = 0
        self.values = (0, 0, 0)
        self.doppler_held = 0
        self.dop_drops = 0
        self.syn_overruns = 0
        self.frames = 0

    # bus port on the shadow table
    def bus_write(self, address, data):
        entry, half = address >> 1, address & 1
        if half == 0:
            self.staged = data & 0xFFFFFFFF
        else:
            self.tables[1 - self.active][entry] = ((data & 0xFFFF) << 32) | self.staged

    def bus_read(self, address):
        entry, half = address >> 1, address & 1
        word = self.tables[1 - self.active][entry]
        return (word >> 32) & 0xFFFF if half else word & 0xFFFFFFFF

    def request_swap(self):
        self.swap_pending = True

    def search_done(self, valid, center, slope, offset, lfsr):
        self.result = (center & 15, slope & 7, offset & 15, lfsr & 0xFFFF) if valid else None

    def set_run(self, run):
        self.run = run
        if not run:
            self.restart = True

    def _frame_start(self):
        if self.result is not None:
            self.best = self.result
            self.have_result = True
            self.result = None
        if self.swap_pending:
            self.active ^= 1
            self.swap_pending = False
        c, s, o, lfsr = self.best
        self.values = (self.center[c] & 0x3FF, signed(self.slope[s], 12), self.offset[o] & 0x1FFF)
        self.lfsr = lfsr_fix(lfsr if self.have_result else self.lfsr_seed)
        self.phase = 0
        self.index = 0
        self.parity ^= 1
        self.restart = False
        self.frames += 1

    def strobe(self, word_pending=False):
        """One accepted strobe. word_pending: the previous word is still unaccepted at issue."""
        if not self.run:
            return None
        first = self.restart or self.index == 0
        if first:
            self._frame_start()
        entry = Entry.unpack(self.tables[self.active][self.index])
        center, slope, offset = self.values
        frequency = signed(start_frequency(center, entry.offset), 12)
        delay = start_delay(offset, self.lfsr)
        word = pack_word(frequency, slope, entry.dwell, delay, entry.listen, entry.transmit, self.phase)
        record = pack_record(self.lfsr, offset, self.phase, self.index, self.parity)
        if word_pending:
            self.syn_overruns += 1
            word = None
            record = None
        elif self.doppler_held >= DOPPLER_CAPACITY:
            self.dop_drops += 1
            record = None
        else:
            self.doppler_held += 1
        chirp = Chirp(self.index, first, entry.listen, word, record)

        self.phase = (self.phase + phase_increment(frequency, slope, entry.dwell)) & 0xFFFF
        self.lfsr = lfsr_step(self.lfsr)
        self.index = 0 if self.index >= self.last_chirp else self.index + 1
        return chirp

    def doppler_drain(self):
        """Doppler processing took every held record."""
        self.doppler_held = 0
