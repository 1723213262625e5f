Clock figures: sign-off against the clock check
===============================================

On the rebuilt base layout of Sign-off 1, sign-off reported a core clock latency of 1.98 ns and a skew of 0.27 ns (2.00 ns and 0.30 ns in the recorded run of Sign-off 1), while ``make check-clock`` gave 1.52 ns and 0.46 ns. The two counted different pins, different arrivals and, above all, different parasitics.

What each figure counts
-----------------------

.. list-table::
   :header-rows: 1

   * - 
     - Sign-off ``clock_latency_ns``, ``clock_skew_ns``
     - Clock check before
     - Clock check now
   * - pins
     - 7,522 register clock pins of ``clk``, lockup latches included, macros and clock gates left out
     - 7,527 edge-triggered register and macro clock pins, lockup latches left out
     - 7,522 register and 8 macro clock pins, clock gates left out
   * - arrival at each pin
     - midway between early and late
     - late
     - early and late
   * - insertion delay
     - mean over the pins
     - latest arrival
     - latest late arrival
   * - skew
     - latest minus earliest midway arrival
     - latest minus earliest late arrival
     - latest late minus earliest early arrival
   * - corner and derates
     - slow, functional mode, 0.95 and 1.05
     - slow, 1.05 late
     - slow, 0.95 and 1.05
   * - parasitics
     - its own extraction, maximum RC
     - its own extraction, which never reached the timer
     - sign-off's extracted SPEF of the slow corner
   * - standard-cell Liberty
     - the flow's slow view
     - the kit's slow view, a newer revision
     - the flow's slow view

Sign-off's definitions were read from ``signoff help timing`` and from the arrivals that its timing folder lists for each sink. The mean and spread of those arrivals at the slow corner equal the reported figures (1.98361 ns and 0.27143 ns), the latest pin being ``u_trackmap.u_peak.window[103]`` and the earliest ``scan_lockup_7/GATE_N``.

Cause
-----

The old check extracted the routed wires itself, but the router's extraction reaches the timer only through a written and read SPEF, which the check did not do. Its log shows every driver unannotated::

   Found 50462 unannotated drivers.

The tree was therefore timed with pin loads alone. The root net ``clkbuf_0_clk`` carried 16 fF against 128 fF with parasitics, and each stage of the tree came out 0.04 to 0.13 ns fast. This, rather than the pin set or the arrival taken, is why its insertion delay was 0.5 ns below sign-off's mean. The kit's newer Liberty adds a smaller difference. On sign-off's parasitics the new definition gives 2.26 ns and 0.48 ns with it, against 2.23 ns and 0.43 ns with the flow's view that sign-off reads.

Fix
---

``scripts/check_clock.tcl`` now reads the SPEF that sign-off extracted from the same layout (``CHECK_PARASITICS``, by default ``$(BUILD)/signoff/$(DESIGN)/parasitics``) and fails when the file is missing, when a driver other than an unread input port has no parasitics, or when a driver is only partly annotated. It reads the flow's Liberty and the functional constraints with propagated clocks and on-chip variation, as sign-off does.

The figure is the specification's. At the slow corner with the 5% derates, each arrival is counted from the ``clk`` port to every register clock pin and every macro clock pin. The insertion delay is the latest late arrival, and the skew is the latest late arrival less the earliest early one, so the derates widen the skew by up to a tenth of the latency.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - Sign-off
     - Clock check before
     - Clock check now
     - Limit
   * - insertion delay (ns)
     - 1.984 (mean)
     - 1.517
     - 2.234
     - 2.7
   * - skew (ns)
     - 0.271
     - 0.457
     - 0.425
     - 0.6
   * - latest pin
     - ``u_trackmap.u_peak.window[103]``
     - ``u_ramp.index[6]``
     - ``u_trackmap.u_peak.window[103]``
     - 
   * - earliest pin
     - ``scan_lockup_7/GATE_N``
     - ``u_sense.rx_tready``
     - ``u_ramp.u_dop_fifo.storage[1][28]``
     - 

The run was ``make check-clock BUILD=build/timing CHECK_PARASITICS=build/base_head_signoff/parasitics`` on a copy of the base layout::

   sinks 7522 register and 8 macro clock pins of clk
   earliest 1.809 ns (early) at u_ramp.u_dop_fifo.storage[1][28]$_DFFE_PP_/CLK
   latest 2.234 ns (late) at u_trackmap.u_peak.window[103]$_DFFE_PP_/CLK
   PASS insertion delay, latest late arrival: 2.234 ns (at most 2.7 ns)
   PASS skew, latest late minus earliest early arrival: 0.425 ns (at most 0.6 ns)

The macros' late arrivals lie between 2.03 and 2.14 ns, inside the registers' range. Both limits hold, with 0.47 ns and 0.18 ns to spare.

``make check-clock-bad`` puts four delay cells in front of one register's clock pin after the parasitics are read, on the same routed layout. Their new nets carry no parasitics, which is harmless here because the cells alone make the register late. It failed as it must, and the run with no parasitics file failed to start::

   FAIL insertion delay, latest late arrival: 4.450 ns (at most 2.7 ns)
   FAIL skew, latest late minus earliest early arrival: 2.641 ns (at most 0.6 ns)
   FAIL inputs: no parasitics build/timing/checks/final/no_parasitics/slow_1p08V_125C.spef

Not checked: the fast and typical corners, the shift mode and ``hclk``, none of which the specification limits. The check now needs a sign-off run of the layout first, so ``make own-checks`` must follow a sign-off run of the timing checks on that layout, or be given ``CHECK_PARASITICS``.
