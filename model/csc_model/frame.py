"""Cycle model of frame control (csc_frame): frame and gap sequence, gate enables."""

from dataclasses import dataclass

IDLE = 0
FRAME = 1
GAP = 2


@dataclass
class FrameInputs:
    run: bool = False
    search_en: bool = False
    last_chirp: int = 0
    frame_start: bool = False
    chirp_start: bool = False
    chirp_index: int = 0
    window_start_next: bool = False
    window_busy: bool = False
    vote_busy: bool = False
    clear_busy: bool = False
    peak_busy: bool = False
    peak_done: bool = False
    search_busy: bool = False
    map_clear_request: bool = False
    seed_load_request: bool = False
    map_bus_req: bool = False
    search_bus_req: bool = False
    ramp_clock_request: bool = False


@dataclass
class FrameOutputs:
    phase: int
    peak_start: bool
    search_start: bool
    search_overrun: bool
    map_clear: bool
    seed_load: bool
    en_sense: bool
    en_map: bool
    en_search: bool
    en_ramp: bool


class Frame:
    def __init__(self):
        self.phase = IDLE
        self.peak_wait = False
        self.peak_pending = False
        self.peak_running = False
        self.search_pending = False
        self.search_overrun = False
        self.clear_pending = False
        self.seed_pending = False
        self.map_on = False
        self.search_on = False
        self.sense_cause_q = False
        self.map_cause_q = False
        self.search_cause_q = False

    def causes(self, i):
        sense = i.window_start_next or i.window_busy
        map_unit = (i.window_busy or i.clear_busy or i.vote_busy or i.peak_busy
                    or self.peak_pending or self.clear_pending or i.map_bus_req)
        search = i.search_busy or self.search_pending or self.seed_pending or i.search_bus_req
        return sense, map_unit, search

    def outputs(self, i):
        """Outputs in the current cycle for inputs i (before the clock edge)."""
        sense_cause, map_cause, search_cause = self.causes(i)
        return FrameOutputs(
            phase=self.phase,
            peak_start=self.peak_pending and self.map_on,
            search_start=self.search_pending and self.search_on,
            search_overrun=self.search_overrun,
            map_clear=self.clear_pending and self.map_on,
            seed_load=self.seed_pending and self.search_on,
            en_sense=sense_cause or self.sense_cause_q,
            en_map=map_cause or self.map_cause_q,
            en_search=search_cause or self.search_cause_q,
            en_ramp=i.ramp_clock_request,
        )

    def step(self, i):
        """Advance one clock edge; returns the outputs of the cycle before it."""
        out = self.outputs(i)
        causes = self.causes(i)
        last_started = i.chirp_start and i.chirp_index >= i.last_chirp
        gap_work = self.peak_wait or self.peak_pending or self.peak_running or self.search_pending
        peak_ready = self.peak_wait and not i.window_busy and not i.vote_busy and not i.clear_busy

        phase = self.phase
        if i.frame_start:
            phase = FRAME
        elif self.phase == FRAME:
            if not i.run:
                phase = IDLE
            elif last_started:
                phase = GAP
        elif self.phase == GAP:
            if not i.run and not gap_work and not i.search_busy:
                phase = IDLE

        if i.frame_start or (self.phase == FRAME and not i.run):
            peak_wait = peak_pending = peak_running = search_pending = False
        else:
            peak_wait = self.peak_wait
            if self.phase == FRAME and last_started:
                peak_wait = True
            elif peak_ready:
                peak_wait = False
            peak_pending = True if peak_ready else (self.peak_pending and not out.peak_start)
            peak_running = True if out.peak_start else (self.peak_running and not i.peak_done)
            if self.peak_running and i.peak_done and i.search_en:
                search_pending = True
            else:
                search_pending = self.search_pending and not out.search_start

        self.search_overrun = i.frame_start and (i.search_busy or self.search_pending
                                                 or (i.search_en and gap_work))
        self.clear_pending = i.map_clear_request or (self.clear_pending and not out.map_clear)
        self.seed_pending = i.seed_load_request or (self.seed_pending and not out.seed_load)
        self.map_on = out.en_map
        self.search_on = out.en_search
        self.sense_cause_q, self.map_cause_q, self.search_cause_q = causes
        self.phase = phase
        self.peak_wait = peak_wait
        self.peak_pending = peak_pending
        self.peak_running = peak_running
        self.search_pending = search_pending
        return out
