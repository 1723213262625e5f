Bus, crossing and registers
===========================

The AHB-Lite slave ``csc_ahb`` runs on ``hclk`` and is reset by ``hresetn`` directly. It decodes the address phase from the pins, checks the transfer size and alignment, and passes every other access over a four-phase request and acknowledge handshake to ``csc_regs`` on the ungated core clock. ``csc_regs`` holds the registers, answers register accesses itself and forwards accesses to the memory windows to the bus port of the owning unit. ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata`` and ``irq`` come from flops.

Transfers
---------

An address phase is a cycle with ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` high. IDLE and BUSY transfers, and cycles without ``ahb_hsel``, leave ``ahb_hreadyout`` high and ``ahb_hresp`` low. A burst is served as a sequence of single transfers, each with its own wait states. ``ahb_hburst`` and ``ahb_hprot`` are ignored.

Every accepted transfer holds ``ahb_hreadyout`` low from the cycle after its address phase until the core answers. The data phase then ends with one of two responses:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Response
     - Cycles
   * - OKAY
     - one cycle with ``ahb_hreadyout`` high and ``ahb_hresp`` low. A read returns its data in this cycle. ``ahb_hrdata`` keeps the last read data until the next read completes, and is 0 after ``hresetn``.
   * - ERROR
     - one cycle with ``ahb_hreadyout`` low and ``ahb_hresp`` high, then one cycle with both high
   
A transfer gets ERROR when ``ahb_hsize`` is not 2, when ``ahb_haddr[1:0]`` is not 0, when the address is not mapped (decided by the core side), and when the core is in reset (see below). The first two are decided at the address phase, so the error response starts in the next cycle and the core never sees the access. The address phase of the next transfer may coincide with the last cycle of a data phase, including the second cycle of an ERROR response.

Writes to read-only registers, to read-only bits, and to the ``HIT`` and ``MAP`` windows complete with OKAY and change nothing. The ``HIT`` and ``MAP`` writes are answered by ``csc_regs`` and never reach the track map. Reads of ``COMMAND`` and of ``TRACK`` entries at or above ``LANES`` return 0.

Crossing
--------

The AHB side holds ``xaddr``, ``xwrite`` and ``xwdata`` stable from one ``hclk`` cycle before it raises ``xreq`` until it lowers it. A read raises ``xreq`` at the end of the first data-phase cycle. A write raises it one cycle later, after ``ahb_hwdata`` has been captured. ``xreq`` waits until the synchronized acknowledge of the previous transfer is low.

The core side synchronizes ``xreq`` in two flops. In the first cycle in which it sees the request while idle, it captures the payload into its own registers, so the unsynchronized payload reaches only these capture registers. In the next cycle it performs a register access and raises ``xack`` with ``xrdata`` and ``xerr``, or raises ``bus_req`` at the owning unit and waits for ``bus_ack``. It lowers ``xack`` in the cycle after it sees ``xreq`` low.

The AHB side synchronizes ``xack`` in two flops and completes the data phase in the cycle after it sees it, when it also lowers ``xreq``.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Step
     - Latency
   * - ``xreq`` to ``xack`` for a register access
     - 3 to 4 clk periods (26.1 to 34.8 ns)
   * - ``xreq`` to ``xack`` for a memory window
     - 4 + W to 5 + W clk periods
   * - ``xack`` to the OKAY or ERROR cycle
     - 2 to 3 hclk periods
   * - ``xreq`` low to ``xack`` low
     - 2 to 3 clk periods
   * - ``xack`` low to the next ``xreq``
     - 2 to 3 hclk periods

W is the number of clk edges from the rise of ``bus_req`` to the rise of ``bus_ack`` at the unit port. At 115 and 80 MHz the register latency always falls within the fourth hclk period after ``xreq``, so the wait states below are fixed for register accesses on an idle crossing.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Access
     - Crossing idle
     - Crossing returning from the previous transfer
   * - register read
     - 6
     - 7 to 8
   * - register write
     - 7
     - 7 to 8
   * - memory window read, unit port wait W
     - at most 6 + ⌈(W + 1) × 8.695 / 12.5⌉
     - up to 2 more
   * - memory window write, unit port wait W
     - one more than a read
     - up to 2 more

The unit bench measured 17 to 18 wait states for a read with W = 16, 12 to 13 with W = 8, and 18 to 19 for a write with W = 16 on an idle crossing, and at most 20 for back-to-back transfers.

Longest wait per memory window
------------------------------

The wait at the unit port is set by the owning unit. Frame control adds ``bus_req`` to the unit's gate enable, so a stopped unit clock passes its first edge 2 cycles after ``bus_req`` rises, and this is part of W. The table applies the bound above to the longest W of each window.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Window
     - Longest unit port wait W
     - Longest AHB wait states on an idle crossing, read and write
   * - ``HIT``, ``MAP``
     - 16 (one bank cycle in 16 is left to the bus in every schedule)
     - 18, and 7 for the ignored write
   * - ``RECIP``
     - ``LANES`` + 5 (loader use, the read and the gate opening), 13 at ``LANES`` = 8
     - 16 and 17 at ``LANES`` = 8
   * - ``CHIRP``
     - 16 (one cycle in 16 or better)
     - 18 and 19

Back-to-back transfers add up to 2 wait states. With the whole block idle and its gates closed, a read took 14 wait states on ``MAP``, 10 to 11 on ``RECIP`` and 11 to 12 on ``CHIRP``.

Reset of one side
-----------------

Both handshake levels reset to 0. ``core_up_h`` (core reset seen in ``hclk``) and ``ahb_up_c`` (AHB reset seen in ``clk``) come from two-flop synchronizers that read 0 while either side is in reset.

The AHB side trusts ``core_up_h`` and the synchronized acknowledge only from the second ``hclk`` edge after ``hresetn`` rises, because both synchronizers restart from 0. An address phase in the first cycle after the release is accepted, and the access waits 1 or 2 extra cycles before it is launched. Only then is it known whether the core is up.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - AHB side
     - Core side
   * - ``hresetn`` alone
     - The transfer in progress is abandoned together with the master. ``xreq`` falls at once. The payload registers have no reset and keep the abandoned request.
     - The engine runs on. A request already taken is completed exactly once (a write lands) and gets no acknowledge. A request not yet taken is never performed. ``xack`` falls within 2 to 3 clk periods.
   * - ``rst_n`` alone
     - A transfer waiting on the core ends with ERROR as soon as ``core_up_h`` is 0, and ``xreq`` falls. Every access while ``core_up_h`` is 0 gets ERROR and is not passed on.
     - The registers and units are reset. A write that the core took before the reset may have landed in a macro, which the reset does not clear. A register write is undone by the reset itself.
   * - both
     - as for ``hresetn`` alone
     - as for ``rst_n`` alone

When ``core_up_h`` falls in the same cycle as the acknowledge arrives, the reset wins and the transfer gets ERROR. An AHB reset can also drop a request while a memory access is pending at a unit, and the next request can rise before the unit answers. The core side records that it has seen ``xreq`` low since it took the request, and in that case completes the old access without acknowledging it, then takes the new request.

Minimum reset length
--------------------

Each reset must be held low for at least 50 ns, which is 4 hclk periods and 5.75 clk periods. ``hresetn`` is then released at an ``hclk`` rising edge.

For ``rst_n``, the AHB side must lower ``xreq`` before the core's request synchronizer leaves reset, or the core would take the same request a second time. ``core_up_h`` falls at most 2 hclk periods after the core reset, and ``xreq`` falls at the next edge, so at most 37.5 ns after ``rst_n`` falls. The synchronizer leaves reset 1 to 2 clk periods after ``rst_n`` rises. With one hclk period added for metastable settling, ``rst_n`` must be low for 37.5 + 12.5 − 8.7 = 41.3 ns.

For ``hresetn``, the core must lower ``xack`` before the AHB side trusts its acknowledge synchronizer again, or a stale acknowledge would complete a new transfer. ``xack`` falls at most 3 clk periods (26.1 ns) after ``hresetn`` falls. The AHB side first trusts a value sampled at the first edge after the release. With one clk period added for metastable settling, ``hresetn`` must be low for 34.8 ns.

Both figures are rounded up to 50 ns.

Register map
------------

Every register is in ``csc_regs`` and is reset by the core reset only. Undefined bits read as 0.

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 42 16

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ``ID``
     - RO
     - [31:0]
     - 0x4353_4301
   * - 0x004
     - ``CTRL``
     - RW
     - [0] run, [1] search_en, [2] vote_en
     - 0
   * - 0x008
     - ``COMMAND``
     - WO
     - [0] swap, [1] map_clear
     - reads 0
   * - 0x00C
     - ``STATUS``
     - RO
     - [1:0] phase, [2] active table, [3] swap pending, [4] clear busy, [5] window busy, [6] vote busy, [7] peak busy, [8] search busy, [9] result valid, [10] no valid candidate
     - from the units
   * - 0x010
     - ``IRQ_STATUS``
     - RW1C
     - [0] dop_drop, [1] syn_overrun, [2] search_overrun, [3] search_done, [4] no_candidate, [5] frame_start
     - 0
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - [5:0]
     - 0
   * - 0x018
     - ``FRAME_CFG``
     - RW
     - [7:0] last chirp
     - 0
   * - 0x01C
     - ``RX_LATENCY``
     - RW
     - [11:0]
     - 0
   * - 0x020
     - ``DWELL_CFG``
     - RW
     - [7:0] dwell, [15:8] settle
     - 0x0000_0C10
   * - 0x024
     - ``SLOTS``
     - RW
     - [9:0]
     - 512
   * - 0x028
     - ``THRESHOLD``
     - RW
     - [31:0]
     - 0
   * - 0x02C
     - ``TRACK_CFG``
     - RW
     - [7:0]
     - 0
   * - 0x030
     - ``BAND_LIMITS``
     - RW
     - [9:0] BAND_LO, [25:16] BAND_HI
     - 0x03FF_0000
   * - 0x034
     - ``SLOPE_LIMITS``
     - RW
     - [11:0] SLOPE_LO, [27:16] SLOPE_HI
     - 0x07FF_0800
   * - 0x038
     - ``RX_BANDWIDTH``
     - RW
     - [9:0]
     - 0
   * - 0x03C
     - ``CHIRP_ACTIVE``
     - RW
     - [12:0]
     - 0
   * - 0x040
     - ``LFSR_SEED``
     - RW
     - [15:0]
     - 0
   * - 0x044
     - ``BEST_PARAMS``
     - RO
     - [3:0] c, [6:4] s, [11:8] o, [31:16] LFSR state
     - from the search
   * - 0x048
     - ``BEST_SCORE``
     - RO
     - [15:0] score, [31] valid
     - from the search
   * - 0x04C
     - ``SEARCH_CYCLES``
     - RO
     - [15:0]
     - from the search
   * - 0x050
     - ``COUNTS``
     - RO
     - [15:0] Doppler records dropped, [31:16] strobe overruns, both saturating at 0xFFFF
     - 0
   * - 0x054
     - ``FRAME_COUNT``
     - RO
     - [31:0] frames started, wrapping
     - 0
   * - 0x100 to 0x13C
     - ``CENTER[0..15]``
     - RW
     - [9:0]
     - 0
   * - 0x140 to 0x15C
     - ``SLOPE[0..7]``
     - RW
     - [11:0]
     - 0
   * - 0x180 to 0x1BC
     - ``OFFSET[0..15]``
     - RW
     - [12:0]
     - 0
   * - 0x200 to 0x27C
     - ``CLASS[0..31]``
     - RW
     - [9:0] CLASS_COEF, [27:16] CLASS_SLOPE
     - 0
   * - 0x300 to 0x33C
     - ``TRACK[0..15]``
     - RO
     - [7:0] count, [12:8] class, [24:16] start slot, [31] valid
     - from the track map

The band and slope limits reset to the full range, so every candidate is valid until software narrows them.

A register write takes effect at the end of the core cycle after the request is taken, and the units see the new value in the next cycle. The writes that start an action give one-cycle pulses one cycle later:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Write
     - Pulse
   * - ``COMMAND`` bit 0 set
     - ``swap_request`` to the ramp sequencer
   * - ``COMMAND`` bit 1 set
     - ``map_clear_request`` to frame control, only while ``STATUS.phase`` is 0 in the write cycle. Otherwise the bit is ignored.
   * - ``LFSR_SEED``, any value
     - ``seed_load_request`` to frame control

Writes and events in one cycle
------------------------------

Each ``IRQ_STATUS`` bit is set by a one-cycle pulse from its unit (``no_candidate`` is taken with ``search_done``). When a write that clears a bit meets a new event of the same bit in the same cycle, the event wins and the bit stays set. A bit whose write has a 0 in its position is left alone.

``irq`` is the OR of ``IRQ_STATUS`` and ``IRQ_ENABLE`` bits that are both set. It is registered in the core, passed through a two-flop synchronizer into ``hclk`` and registered again beside the pin. An event therefore reaches ``irq`` 2 clk cycles plus 3 to 4 hclk cycles after its pulse, and a clear takes the same time to remove it.

The counters in ``COUNTS`` and ``FRAME_COUNT`` count one for each pulse. A read in the cycle of an increment returns the value before it. ``STATUS[10]`` takes ``no_candidate`` at each ``search_done``.

Size
----

The tables take 1,168 of the 1,510 flops in ``csc_regs``, and their read multiplexer is most of its logic. A trial synthesis at the slow corner with inferred clock gates gave 4,175 cells for ``csc_regs`` (92% of its flops behind 266 gates, 1.0 ns of estimated setup slack before placement) and 214 cells for ``csc_ahb`` without gates. Without clock gating ``csc_regs`` maps to 5,037 cells, 1,288 of them enable multiplexers. These figures are estimates from netlists that were neither placed nor scan-inserted.

Verification
------------

The unit bench ``tests/unit/csc_ahb_tb.sv`` runs ``csc_ahb`` and ``csc_regs`` with the reset and interrupt synchronizers of the top. ``clk`` has a period of 8.695 ns with up to 0.1 ns of random change per half period, so its phase against the 12.5 ns ``hclk`` drifts through every value. Models of the three unit ports answer after a random wait and store what is written. Every write carries a serial number, and the bench counts the executions of each one on the core side.

It checks the reset values, every register and table, the flat configuration outputs, ``TRACK`` entries beyond ``LANES``, the command pulses, the sticky interrupt bits, their clear, an event in the clear cycle, the counters, the ERROR cases, the memory windows and their address mapping, IDLE and BUSY transfers, and a write and read with overlapping phases. It then sweeps each reset alone and both together, at the minimum length, over 300 start points 0.77 ns apart across a write to a register, to ``RECIP`` and to ``CHIRP`` at the longest port wait. After each reset a write starts in the first ``hclk`` cycle after the release. A transfer with OKAY must have run exactly once, and no transfer may run twice or without having been issued. It also checks that a transfer waiting on the core gets ERROR at a core reset and never reaches the unit, and that accesses while the core is in reset get ERROR.

The jitter sequence of ``clk`` follows ``+seed=N``. The bench ends with a line of passed and failed checks, and runs in Verilator and in the four-state simulator. It passed with seeds 1 to 11 in Verilator, also from a random start state (``+verilator+rand+reset+2``), and with seeds 1 to 4 in the four-state simulator. The run with ``+seed=1`` gave:

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - Reset
     - Points
     - OKAY (all run once)
     - ERROR (taken by the core)
     - abandoned (run once)
   * - ``hresetn``
     - 300
     - 84
     - 0
     - 216 (163)
   * - ``rst_n``
     - 300
     - 112
     - 188 (110)
     - 0
   * - both
     - 300
     - 85
     - 0
     - 215 (136)

The first access after an ``hresetn`` release got OKAY at every point.

The qualification of the core side by ``ahb_up_c`` (no request taken and no acknowledge raised while it is 0) cannot be told apart in simulation. ``xreq`` falls with ``hresetn`` and passes an identical synchronizer, so the request is always seen low in the same cycle. The qualification matters only when the two synchronizers settle in different cycles.
