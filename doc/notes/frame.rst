Frame control
=============

Frame control (``csc_frame``) follows the frames that the ramp sequencer starts, runs the gap work between them, and drives the D inputs of the four unit clock-gate enable flops. It runs on the ungated core clock and is one of the few parts of the block that toggle in standby.

Frame sequence
--------------

.. list-table::
   :header-rows: 1

   * - phase
     - code
     - entered
     - left
   * - idle
     - 0
     - reset, or ``run`` cleared
     - ``frame_start``
   * - frame
     - 1
     - ``frame_start``
     - ``chirp_start`` of a chirp with index at least ``last_chirp`` (to gap), or ``run`` cleared (to idle)
   * - gap
     - 2
     - last chirp started
     - ``frame_start`` (to frame), or ``run`` cleared once the gap work and the search have ended (to idle)

``frame_start`` comes from the ramp sequencer, 3 cycles after the strobe of chirp 0, and is the only frame start in the block.

Gap work
--------

When the last chirp starts, the peak pass waits until ``window_busy``, ``vote_busy`` and ``clear_busy`` are all 0. The check begins in the cycle after ``chirp_start``, when a listen window on the last chirp already shows as ``window_busy``. Frame control then sends ``peak_start``. When ``peak_done`` follows and ``search_en`` is 1 it sends ``search_start``. The search result goes into force at the next frame start in the ramp sequencer.

A ``frame_start`` cancels gap work that has not started. ``search_overrun`` pulses in the cycle after a ``frame_start`` that finds the search busy or still to be started (with ``search_en`` set, also when the peak pass has not finished). The search aborts on it and the previous result stays in force. A peak pass that is already running finishes, and its ``peak_done`` is then ignored.

Commands to gated units
-----------------------

``peak_start``, ``search_start``, ``map_clear`` and ``seed_load`` are sent only in a cycle whose end has a gated edge in the receiving unit. Each request is held in a flag that also raises the unit's enable. A copy of the enable flop (``map_on``, ``search_on``) shows when the gate is open, and the pulse is sent then. ``map_clear_request`` and ``seed_load_request`` from the registers are taken this way, so they reach the track map and the search 2 cycles later.

Clock-gate enables
------------------

Each enable is the D input of a flop beside its gate. A D input that is high in cycle k opens the gate for the edge at the end of cycle k+1. Every enable is therefore raised one cycle before its unit must act, and held one cycle after its cause falls so that a pulse the unit raises on its last edge is cleared.

.. list-table::
   :header-rows: 1

   * - enable
     - unit
     - cause (each held one extra cycle, except the ramp)
   * - ``en_sense``
     - sensing filter
     - ``window_start_next``, ``window_busy``
   * - ``en_map``
     - track map and hit image
     - ``window_busy``, ``clear_busy``, ``vote_busy``, ``peak_busy``, peak start or map clear pending, ``map_bus_req``
   * - ``en_search``
     - candidate search and lanes
     - ``search_busy``, search start or seed load pending, ``search_bus_req``
   * - ``en_ramp``
     - ramp sequencer tables and word logic
     - ``clock_request`` of the ramp sequencer, unchanged

The ramp's strobe register, output stages and Doppler FIFO are on the free clock, because a strobe and the ready inputs can arrive at any time. The ramp requests its gated clock from the cycle after the strobe. In standby (no window, no search, no chirp and no bus access to a macro) every enable is 0, so only frame control, the bus side and the clock tree above the gates toggle.

The units must keep their busy outputs high until their last gated action, and ``window_busy`` must be high in the cycle after ``window_start``.

The enable flops reset to 1, so every unit clock runs while the core reset is asserted and the gates follow their enables from the second edge after the release. A flop behind a gate is then clocked with its reset low. This matters in a two-state simulation that starts with the reset already low, because the reset has no edge there and the track map would otherwise keep its initial phase counters and skip its clear pass.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``core_rst_n``
     - in
     - 1
     - ungated core clock, core reset
   * - ``run``, ``search_en``, ``last_chirp``
     - in
     - 1, 1, 8
     - CTRL and FRAME_CFG
   * - ``frame_start``, ``chirp_start``, ``chirp_index``, ``window_start_next``
     - in
     - 1, 1, 8, 1
     - from the ramp sequencer
   * - ``window_busy``
     - in
     - 1
     - from the sensing filter
   * - ``vote_busy``, ``clear_busy``, ``peak_busy``, ``peak_done``
     - in
     - 1
     - from the track map
   * - ``search_busy``
     - in
     - 1
     - from the search
   * - ``map_clear_request``, ``seed_load_request``
     - in
     - 1
     - COMMAND.map_clear and LFSR_SEED write pulses
   * - ``map_bus_req``, ``search_bus_req``, ``ramp_clock_request``
     - in
     - 1
     - bus requests pending at the units, ramp clock request
   * - ``phase``
     - out
     - 2
     - STATUS phase
   * - ``peak_start``, ``search_start``, ``search_overrun``, ``map_clear``, ``seed_load``
     - out
     - 1
     - pulses to the units
   * - ``en_sense``, ``en_map``, ``en_search``, ``en_ramp``
     - out
     - 1
     - D inputs of the enable flops
