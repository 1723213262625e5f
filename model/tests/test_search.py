import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from csc_model.search import (  # noqa: E402
    Config, Track, SearchUnit, PARALLEL, candidate_index, lane_terms, lane_score, lfsr_fix,
    lfsr_step, recip_image, recip_value, search)


def flat_config(**fields):
    config = Config()
    for name, value in fields.items():
        setattr(config, name, value)
    return config


# lfsr
def test_lfsr_first_steps():
    states = [0xACE1]
    for _ in range(4):
        states.append(lfsr_step(states[-1]))
    assert states == [0xACE1, 0xE270, 0x7138, 0x389C, 0x1C4E]


def test_lfsr_period_is_maximal():
    state = 1
    for step in range(1, 65536):
        state = lfsr_step(state)
        if state == 1:
            break
    assert step == 65535


def test_zero_seed_replaced():
    assert lfsr_fix(0) == 0xACE1
    assert lfsr_fix(0x1234) == 0x1234


def test_search_chains_lfsr():
    config = flat_config()
    unit = SearchUnit(seed=0x0001)
    first = unit.start_state()
    unit.run(config, [], [0] * 256)
    state = first
    for _ in range(2048):
        state = lfsr_step(state)
    assert unit.start_state() == state
    unit.seed_load(0)
    assert unit.start_state() == 0xACE1


def test_abort_repeats_start_state():
    unit = SearchUnit(seed=0x4321)
    unit.abort()
    assert unit.start_state() == 0x4321
    best = unit.run(flat_config(), [], [0] * 256)
    assert best.lfsr == 0x4321 and best.index == 0


# reciprocals
def test_recip_codes():
    assert recip_value(256, 256) == PARALLEL
    assert recip_value(257, 256) == 0x7FFF
    assert recip_value(255, 256) == 0x8001
    assert recip_value(512, 256) == 128
    assert recip_value(0, 256) == (-128) & 0xFFFF


# lane scoring
def test_parallel_track_collides_within_bandwidth():
    config = flat_config(class_slope=[256] + [0] * 31, slope=[256] * 8,
                         center=[100] * 16, offset=[16 * 20] * 16, bandwidth=40)
    track = Track(count=9, klass=0, t0=0, valid=True)
    # track at 20 slots on a unit slope sits at 20 bins = 320 (Q.4): d0 = 220
    assert lane_terms(config, track, PARALLEL, 0, 0, 0, 0)["d0"] == 220
    assert lane_score(config, track, PARALLEL, 0, 0, 0, 0) == 0
    config.bandwidth = 220
    assert lane_score(config, track, PARALLEL, 0, 0, 0, 0) == 9
    config.center = [540] * 16
    assert lane_terms(config, track, PARALLEL, 0, 0, 0, 0)["d0"] == -220
    assert lane_score(config, track, PARALLEL, 0, 0, 0, 0) == 9
    config.bandwidth = 219
    assert lane_score(config, track, PARALLEL, 0, 0, 0, 0) == 0


def test_near_parallel_saturated_recip_is_not_parallel():
    config = flat_config(class_slope=[257] + [0] * 31, slope=[256] * 8, center=[0] * 16,
                         offset=[0] * 16, bandwidth=16, active=1024)
    image = recip_image(config)
    assert image[0] == 0x7FFF
    track = Track(count=5, klass=0, t0=0, valid=True)
    # d0 = 0 at the chirp start, so the crossing lies at the start of the chirp
    terms = lane_terms(config, track, image[0], 0, 0, 0, 0)
    assert terms["d0"] == 0 and not terms["parallel"]
    assert terms["tx"] == 0 and terms["hw"] == (0x7FFF * 16) >> 7
    assert lane_score(config, track, image[0], 0, 0, 0, 0) == 5


@pytest.mark.parametrize("recip", [0x0013, 0x0080, 0x0300])
def test_crossing_at_window_end(recip):
    # a flat track 300 (Q.4) below the candidate crosses after the chirp start
    config = flat_config(class_slope=[0] * 32, center=[300] * 16, offset=[0] * 16, bandwidth=3)
    track = Track(count=7, klass=0, t0=0, valid=True)
    terms = lane_terms(config, track, recip, 0, 0, 0, 0)
    start = terms["tx"] - terms["hw"]
    assert 0 < start <= 8191
    config.active = start
    assert lane_score(config, track, recip, 0, 0, 0, 0) == 7
    config.active = start - 1
    assert lane_score(config, track, recip, 0, 0, 0, 0) == 0


@pytest.mark.parametrize("recip", [0xFF80, 0xFFED])
def test_crossing_at_window_start(recip):
    # negative reciprocals put the crossing before the chirp, and the interval end
    # tx + hw passes zero as the center moves up
    config = flat_config(class_slope=[0] * 32, offset=[0] * 16, active=8191, bandwidth=64)
    track = Track(count=3, klass=0, t0=0, valid=True)
    results = []
    for center in range(0, 1024):
        config.center = [center] * 16
        terms = lane_terms(config, track, recip, 0, 0, 0, 0)
        results.append((terms["tx"] + terms["hw"], lane_score(config, track, recip, 0, 0, 0, 0)))
    inside = [score for margin, score in results if margin == 0]
    outside = [score for margin, score in results if margin == -1]
    assert all(score == 3 for score in inside)
    assert all(score == 0 for score in outside)
    assert inside and outside


def test_invalid_track_scores_nothing():
    config = flat_config(bandwidth=1023, active=8191)
    track = Track(count=200, klass=0, t0=0, valid=False)
    assert lane_score(config, track, PARALLEL, 0, 0, 0, 0) == 0


# search
def test_limits_exclude_every_candidate():
    config = flat_config(band_lo=600, band_hi=500)
    best, _ = search(config, [Track(1, 0, 0, True)], [PARALLEL] * 256, 0xACE1)
    assert not best.found
    config = flat_config(slope=[5] * 8, slope_lo=6, slope_hi=100)
    best, _ = search(config, [Track(1, 0, 0, True)], [PARALLEL] * 256, 0xACE1)
    assert not best.found


def test_no_candidate_keeps_result():
    unit = SearchUnit(seed=7)
    unit.run(flat_config(), [], [0] * 256)
    kept = unit.result
    unit.run(flat_config(band_lo=1, band_hi=0), [], [0] * 256)
    assert unit.no_candidate and unit.result == kept


def test_tie_first_found_wins():
    config = flat_config(center=[0, 5, 6, 7] + [8] * 12, band_lo=5)
    best, _ = search(config, [], [0] * 256, 0xACE1)
    assert best.found and best.score == 0
    assert best.index == candidate_index(0, 1, 0)
    state = 0xACE1
    for _ in range(best.index):
        state = lfsr_step(state)
    assert best.lfsr == state


def test_lowest_score_wins():
    # parallel flat tracks: collide where center <= W, so only centers above W score 0
    config = flat_config(class_slope=[0] * 32, center=[10] * 15 + [900], bandwidth=500, slope_lo=-2048)
    tracks = [Track(count=4, klass=k, t0=0, valid=True) for k in range(3)]
    best, _ = search(config, tracks, [PARALLEL] * 256, 0xACE1)
    assert best.score == 0 and best.c == 15 and best.s == 0 and best.o == 0
