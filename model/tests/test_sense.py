import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from csc_model import fir_design, sense  # noqa: E402


def window_of(config, samples):
    events = [("start", config)] + [("sample", i, q) for i, q in samples]
    return sense.run_stream(events)[0]


def staircase(config, bins, level, count):
    """Constant in-band level while the staircase sits on `bins`, zero elsewhere."""
    samples = []
    for n in range(count):
        inside = n >= config.latency and ((n - config.latency) // (4 * config.dwell_outputs)) % 64 in bins
        samples.append((level, -level) if inside else (0, 0))
    return samples


def test_design_matches_constants():
    design = fir_design.build()
    assert tuple(design["coefficients"]) == sense.COEFFICIENTS
    assert design["fraction"] == sense.FRACTION
    assert tuple(tuple(slot["pairs"]) for slot in design["slots"]) == sense.PAIRS
    assert tuple(slot["digits"] for slot in design["slots"]) == sense.DIGITS
    assert tuple(slot["cut"] for slot in design["slots"]) == sense.CUTS
    assert design["start"] == sense.START
    attenuation, ripple = design["figures"]
    assert attenuation >= fir_design.STOP_MIN_DB
    assert ripple <= fir_design.RIPPLE_MAX_DB


def test_dc_gain_is_one():
    assert 2 * sum(sense.COEFFICIENTS) == 1 << sense.FRACTION


@pytest.mark.parametrize("seed", range(4))
def test_faithful_rounding(seed):
    rng = random.Random(seed)
    unit = 1 << sense.OUTPUT_COLUMN
    for trial in range(400):
        if trial % 4 == 0:
            line = [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(sense.TAPS)]
        else:
            line = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(sense.TAPS)]
        for channel in (0, 1):
            error = sense.mac(line, channel) * unit - sense.exact(line, channel)
            assert abs(error) < unit


def test_booth_digits_rebuild_every_coefficient():
    for slot, pairs in enumerate(sense.PAIRS):
        for pair in pairs:
            sense.booth_digits(sense.COEFFICIENTS[pair], sense.DIGITS[slot])


@pytest.mark.parametrize(
    "dwell, settle, latency",
    [(16, 12, 0), (16, 12, 5), (12, 11, 3), (40, 20, 130), (255, 254, 1)],
)
def test_single_bin_attribution(dwell, settle, latency):
    config = sense.Config(latency=latency, dwell=dwell, settle=settle, slots=1, threshold=0)
    bins = {0, 9, 63}
    count = latency + config.window_outputs * 4
    window = window_of(config, staircase(config, bins, 20000, count))
    assert len(window.words) == 1
    assert window.words[0][1] == sum(1 << b for b in bins)
    for index, energy in enumerate(window.energies):
        assert (energy > 0) == (index in bins)


@pytest.mark.parametrize("settle", [0, 4, 10])
def test_short_settle_leaks_into_the_next_bin(settle):
    config = sense.Config(latency=0, dwell=16, settle=settle, slots=1, threshold=0)
    window = window_of(config, staircase(config, {20}, 20000, config.window_outputs * 4))
    assert window.energies[21] > 0
    assert window.energies[22] == 0


def test_settle_not_below_dwell_sets_nothing():
    config = sense.Config(latency=0, dwell=5, settle=5, slots=1, threshold=0)
    window = window_of(config, staircase(config, set(range(64)), 20000, config.window_outputs * 4))
    assert window.energies == [0] * 64
    assert window.words[0][1] == 0


def test_delay_line_cleared_at_window_start():
    loud = [(30000, -30000)] * 400
    config = sense.Config(latency=0, dwell=3, settle=0, slots=1, threshold=0)
    events = [("start", config)] + [("sample", i, q) for i, q in loud]
    events += [("start", config)] + [("sample", 0, 0)] * 100
    windows = sense.run_stream(events)
    assert windows[1].outputs == [(0, 0)] * 25
    fresh = window_of(config, [(5, 7)] * 8)
    line = sense.taps_of([(5, 7)] * 4, 3)
    assert fresh.outputs[0] == sense.filter_output(line)
    assert line[4:] == [(0, 0)] * 44


def test_latency_and_decimation_phase():
    config = sense.Config(latency=6, dwell=4, settle=0, slots=1)
    samples = [(n, 0) for n in range(6 + 4 * 5)]
    window = window_of(config, samples)
    assert len(window.outputs) == 5
    expected = sense.filter_output(sense.taps_of(samples, 6 + 3))
    assert window.outputs[0] == expected


def test_energy_saturates():
    config = sense.Config(latency=0, dwell=255, settle=0, slots=1, threshold=0xFFFFFFFF)
    window = window_of(config, [(32767, -32768)] * (255 * 4))
    assert window.energy == sense.ENERGY_MAX
    assert sum(sense.square_sum(output) for output in window.outputs) > sense.ENERGY_MAX
    assert window.energies[0] > (0xFFFFFFFF << 8)


def test_threshold_is_strictly_greater():
    config = sense.Config(latency=0, dwell=13, settle=12, slots=1)
    window = window_of(config, [(64, 64)] * (13 * 4))
    assert window.outputs[12] == (128, 128)
    assert window.energies[0] == 32768
    assert not window.energies[0] > (128 << 8)
    assert window.energies[0] > (127 << 8)


def test_window_end_and_samples_outside_windows():
    config = sense.Config(latency=2, dwell=3, settle=0, slots=2, threshold=0)
    before = [("sample", 100, 100)] * 10
    inside = [("sample", 1, 1)] * (2 + config.window_outputs * 4)
    after = [("sample", 30000, 30000)] * 50
    windows = sense.run_stream(before + [("start", config)] + inside + after)
    window = windows[0]
    assert len(window.samples) == 2 + config.window_outputs * 4
    assert len(window.outputs) == config.window_outputs
    assert [index for index, _ in window.words] == [0, 1]


def test_register_wrap_values():
    assert sense.Config(dwell=0).dwell_outputs == 256
    assert sense.Config(slots=0).window_slots == 512


def test_ready_after_reset():
    reset = [1, 1, 1, 0, 0, 0, 0]
    valid = [1] * 7
    assert sense.accepted_transfers(reset, valid) == [4, 6]
    reset = [0, 0, 1, 0, 0]
    assert sense.accepted_transfers(reset, valid[:5]) == [1, 4]


def test_ready_paces_a_fast_source():
    valid = [1] * 20
    assert sense.accepted_transfers([0] * 20, valid) == list(range(1, 20, 2))

    # a source at the specified rate is never held up
    offered = [cycle % 2 == 1 for cycle in range(20)]
    assert sense.accepted_transfers([0] * 20, offered) == list(range(1, 20, 2))
    offered = [cycle % 3 == 1 for cycle in range(20)]
    assert sense.accepted_transfers([0] * 20, offered) == list(range(1, 20, 3))
