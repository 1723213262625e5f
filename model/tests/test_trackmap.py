from csc_model.trackmap import TrackEntry, TrackMap, start_slot

FLAT = [0] * 32


def word_of(*bins):
    word = 0
    for b in bins:
        word |= 1 << b
    return word


def test_start_slot_rounding():
    assert start_slot(100, 1, 8) == 99
    assert start_slot(100, 1, 7) == 100
    assert start_slot(100, 1, -8 & 0x3FF) == 100
    assert start_slot(100, 1, -9 & 0x3FF) == 101
    assert start_slot(100, 3, 40) == 92


def test_votes_dropped_at_both_edges():
    coef = [0] * 32
    coef[0] = 16
    coef[1] = -16 & 0x3FF
    model = TrackMap(coef)
    model.slot(2, word_of(3))
    model.slot(510, word_of(3))
    assert model.counts[0][507] == 1
    assert sum(model.counts[0]) == 1
    assert model.counts[1][5] == 1
    assert sum(model.counts[1]) == 1
    assert model.counts[2][2] == 1
    assert model.counts[2][510] == 1


def test_votes_to_one_word_in_consecutive_cycles():
    model = TrackMap(FLAT)
    model.slot(40, word_of(0, 1, 2))
    for klass in range(32):
        assert model.counts[klass][40] == 3
    assert model.bank_word(1, 40) == int("03" * 8, 16)


def test_saturation_at_255():
    model = TrackMap(FLAT)
    everything = (1 << 64) - 1
    for _ in range(4):
        model.slot(7, everything)
    assert model.counts[5][7] == 255
    model.slot(7, word_of(9))
    assert model.counts[5][7] == 255


def test_flat_peak_offers_one_slot():
    model = TrackMap(FLAT, threshold=2)
    for t in (20, 21, 22):
        model.slot(t, word_of(0, 1))
    offers = [entry for entry in model.offers() if entry.klass == 0]
    assert offers == [TrackEntry(True, 2, 0, 20)]


def test_saturated_peak_offers_one_slot():
    model = TrackMap(FLAT, threshold=200)
    everything = (1 << 64) - 1
    for t in (300, 301):
        for _ in range(4):
            model.slot(t, everything)
    offers = [entry for entry in model.offers() if entry.klass == 3]
    assert offers == [TrackEntry(True, 255, 3, 300)]


def test_edge_neighbours_read_as_zero():
    model = TrackMap(FLAT)
    model.slot(0, word_of(0))
    model.slot(511, word_of(0))
    slots = sorted({entry.t0 for entry in model.offers()})
    assert slots == [0, 511]


def test_two_classes_peaking_in_one_bank_word():
    coef = [320] * 32
    coef[8] = 0
    coef[9] = 0
    model = TrackMap(coef, threshold=2, lanes=6)
    model.slot(200, word_of(5, 6))
    tracks = model.peak()
    assert tracks[:3] == [TrackEntry(True, 2, 8, 200), TrackEntry(True, 2, 9, 200), TrackEntry()]


def test_sort_order_and_halving():
    model = TrackMap(FLAT, threshold=1, lanes=6)
    model.slot(10, word_of(0, 1, 2))
    model.slot(30, word_of(0))
    tracks = model.peak()
    assert [(entry.count, entry.klass, entry.t0) for entry in tracks] == [
        (3, 0, 10), (3, 1, 10), (3, 2, 10), (3, 3, 10), (3, 4, 10), (3, 5, 10)]
    assert model.counts[0][10] == 1
    assert model.counts[0][30] == 0


def test_sort_ties_go_to_lower_slot():
    model = TrackMap(FLAT, threshold=1, lanes=8)
    model.slot(90, word_of(0))
    model.slot(60, word_of(0))
    tracks = model.peak()
    assert [(entry.klass, entry.t0) for entry in tracks[:4]] == [(0, 60), (0, 90), (1, 60), (1, 90)]


def test_bus_read_layout():
    model = TrackMap(FLAT)
    model.slot(3, 0x1122334455667788)
    assert model.bus_read(3 << 1) == 0x55667788
    assert model.bus_read(3 << 1 | 1) == 0x11223344
    model.slot(4, word_of(0))
    assert model.bus_read(2 << 10 | 4 << 1) == 0x01010101
    assert model.bus_read(7 << 10) == 0


def test_packed_tracks():
    model = TrackMap(FLAT, threshold=1, lanes=6)
    model.slot(5, word_of(0))
    model.peak()
    first = model.packed_tracks() & ((1 << 23) - 1)
    assert first == (1 << 22) | (1 << 14) | (0 << 9) | 5
