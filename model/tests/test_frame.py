from dataclasses import replace

from csc_model.frame import FRAME, GAP, IDLE, Frame, FrameInputs


def run_cycles(frame, inputs, count):
    return [frame.step(inputs) for _ in range(count)]


def start_frame(frame, base):
    frame.step(replace(base, frame_start=True))
    assert frame.phase == FRAME


def finish_frame(frame, base):
    frame.step(replace(base, chirp_start=True, chirp_index=base.last_chirp))
    assert frame.phase == GAP


def test_frame_then_gap_then_peak_then_search():
    frame = Frame()
    base = FrameInputs(run=True, search_en=True, last_chirp=3)
    start_frame(frame, base)
    frame.step(replace(base, chirp_start=True, chirp_index=1))
    assert frame.phase == FRAME
    finish_frame(frame, base)

    # peak waits for the window and the votes
    busy = replace(base, window_busy=True, vote_busy=True)
    outputs = run_cycles(frame, busy, 5)
    assert not any(out.peak_start for out in outputs)
    outputs = run_cycles(frame, base, 4)
    starts = [out.peak_start for out in outputs]
    assert starts.count(True) == 1

    # search follows peak_done
    frame.step(replace(base, peak_busy=True))
    frame.step(replace(base, peak_done=True))
    outputs = run_cycles(frame, base, 4)
    assert [out.search_start for out in outputs].count(True) == 1


def test_start_pulse_only_on_running_clock():
    frame = Frame()
    base = FrameInputs(run=True, search_en=True, last_chirp=0)
    start_frame(frame, base)
    finish_frame(frame, base)
    enabled_before = False
    for _ in range(6):
        out = frame.outputs(base)
        if out.peak_start:
            assert enabled_before
        enabled_before = out.en_map
        frame.step(base)


def test_search_skipped_when_disabled():
    frame = Frame()
    base = FrameInputs(run=True, search_en=False, last_chirp=0)
    start_frame(frame, base)
    finish_frame(frame, base)
    run_cycles(frame, base, 4)
    frame.step(replace(base, peak_done=True))
    outputs = run_cycles(frame, base, 4)
    assert not any(out.search_start for out in outputs)


def test_frame_start_during_search_is_overrun():
    frame = Frame()
    base = FrameInputs(run=True, search_en=True, last_chirp=0)
    start_frame(frame, base)
    finish_frame(frame, base)
    frame.step(replace(base, frame_start=True, search_busy=True))
    assert frame.outputs(base).search_overrun
    frame.step(base)
    assert not frame.outputs(base).search_overrun


def test_frame_start_before_peak_is_overrun_with_search():
    frame = Frame()
    base = FrameInputs(run=True, search_en=True, last_chirp=0)
    start_frame(frame, base)
    finish_frame(frame, base)
    frame.step(replace(base, window_busy=True, frame_start=True))
    assert frame.outputs(base).search_overrun
    assert frame.phase == FRAME
    outputs = run_cycles(frame, base, 6)
    assert not any(out.peak_start for out in outputs)


def test_run_cleared_goes_idle():
    frame = Frame()
    base = FrameInputs(run=True, last_chirp=5)
    start_frame(frame, base)
    frame.step(replace(base, run=False))
    assert frame.phase == IDLE


def test_enables_lead_and_trail_their_cause():
    frame = Frame()
    base = FrameInputs()
    assert not frame.outputs(base).en_sense
    assert frame.step(replace(base, window_start_next=True)).en_sense
    assert frame.outputs(base).en_sense
    frame.step(base)
    assert not frame.outputs(base).en_sense


def test_command_waits_for_unit_clock():
    frame = Frame()
    base = FrameInputs()
    out = frame.step(replace(base, map_clear_request=True))
    assert not out.map_clear
    out = frame.step(base)
    assert out.en_map and not out.map_clear
    out = frame.step(base)
    assert out.map_clear
    out = frame.step(base)
    assert not out.map_clear


def test_ramp_enable_passes_through():
    frame = Frame()
    assert frame.outputs(FrameInputs(ramp_clock_request=True)).en_ramp
    assert not frame.outputs(FrameInputs()).en_ramp
