from csc_model.ramp import (
    DOPPLER_CAPACITY,
    Entry,
    Ramp,
    lfsr_step,
    pack_record,
    pack_word,
    phase_increment,
    signed,
)


def make_ramp(last_chirp=3):
    ramp = Ramp(last_chirp=last_chirp)
    ramp.center = [16 * index + 100 for index in range(16)]
    ramp.slope = [0x080, 0xF80, 0x010, 0x000, 0x7FF, 0x800, 0x123, 0xFED]
    ramp.offset = [64 * index + 5 for index in range(16)]
    ramp.lfsr_seed = 0x1234
    for index in range(8):
        entry = Entry(offset=index * 10 - 30, dwell=200 + index, listen=index & 1, transmit=1).pack()
        ramp.bus_write(index << 1, entry & 0xFFFFFFFF)
        ramp.bus_write(index << 1 | 1, entry >> 32)
    ramp.request_swap()
    ramp.set_run(True)
    return ramp


def test_entry_pack_round_trip():
    entry = Entry(offset=-1024, dwell=8191, listen=1, transmit=0, reserved=0x3FFFFF)
    assert Entry.unpack(entry.pack()) == entry


def test_phase_increment_matches_integral():
    for frequency in (-1024, -1, 0, 1, 517, 2046 - 1024):
        for slope in (-2048, -1, 0, 1, 2047):
            for dwell in (0, 1, 16, 4095, 8191):
                exact = frequency * dwell * 256 + (slope * dwell * dwell) // 2
                assert phase_increment(frequency, slope, dwell) == exact % (1 << 16)


def test_first_frame_uses_seed_and_swapped_table():
    ramp = make_ramp()
    chirp = ramp.strobe()
    assert chirp.frame_start and chirp.index == 0
    assert ramp.active == 1
    frequency = signed(ramp.center[0] - 30, 12)
    word = pack_word(frequency, ramp.slope[0], 200, ramp.offset[0] + (0x1234 & 15), 0, 1, 0)
    assert chirp.word == word
    assert chirp.record == pack_record(0x1234, ramp.offset[0], 0, 0, 1)


def test_phase_and_jitter_advance_per_chirp():
    ramp = make_ramp()
    first = ramp.strobe()
    second = ramp.strobe()
    assert second.index == 1 and not second.frame_start
    frequency = signed(ramp.center[0] - 30, 12)
    phase = phase_increment(frequency, ramp.slope[0], 200)
    assert (second.record >> 17) & 0xFFFF == phase
    assert second.record & 15 == lfsr_step(0x1234) & 15
    assert first.record >> 41 == 1


def test_result_in_force_only_at_frame_start():
    ramp = make_ramp(last_chirp=1)
    ramp.strobe()
    ramp.search_done(True, 3, 1, 2, 0)
    mid = ramp.strobe()
    assert (mid.word >> 12) & 0xFFF == ramp.slope[0]
    start = ramp.strobe()
    assert start.frame_start
    assert (start.word >> 12) & 0xFFF == ramp.slope[1]
    assert start.record & 15 == 0xACE1 & 15
    assert start.record >> 41 == 0


def test_invalid_result_keeps_previous():
    ramp = make_ramp(last_chirp=0)
    ramp.search_done(True, 2, 2, 2, 0x5555)
    ramp.strobe()
    ramp.search_done(False, 9, 3, 9, 0x1)
    chirp = ramp.strobe()
    assert chirp.frame_start
    assert (chirp.word >> 12) & 0xFFF == ramp.slope[2]
    assert chirp.record & 15 == 0x5555 & 15


def test_pending_word_drops_next_chirp():
    ramp = make_ramp()
    ramp.strobe()
    dropped = ramp.strobe(word_pending=True)
    assert dropped.word is None and dropped.record is None
    assert ramp.syn_overruns == 1
    assert ramp.strobe().index == 2


def test_doppler_drop_after_capacity():
    ramp = make_ramp(last_chirp=255)
    records = [ramp.strobe().record for _ in range(DOPPLER_CAPACITY + 2)]
    assert all(record is not None for record in records[:DOPPLER_CAPACITY])
    assert records[DOPPLER_CAPACITY:] == [None, None]
    assert ramp.dop_drops == 2
    ramp.doppler_drain()
    assert ramp.strobe().record is not None


def test_run_cleared_restarts_frame():
    ramp = make_ramp()
    ramp.strobe()
    ramp.strobe()
    ramp.set_run(False)
    assert ramp.strobe() is None
    ramp.set_run(True)
    chirp = ramp.strobe()
    assert chirp.frame_start and chirp.index == 0


def test_bus_reads_shadow_halves():
    ramp = Ramp()
    ramp.bus_write(10, 0x89ABCDEF)
    ramp.bus_write(11, 0xFFFF1234)
    assert ramp.bus_read(10) == 0x89ABCDEF
    assert ramp.bus_read(11) == 0x1234
    ramp.request_swap()
    ramp.set_run(True)
    ramp.strobe()
    assert ramp.bus_read(10) == 0
