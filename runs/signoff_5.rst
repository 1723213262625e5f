Sign-off 5: all four revisions from a clean checkout, with the changed ECO script
===============================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran as one command in a fresh clone of commit ``b3a2279`` with an empty build folder, on 15 cores, from 20:06 to 21:28. It built the two released revisions and the two ECO revisions of release 1.1 with the ECO script of ``5bb72b4``, ran one sign-off for each, the own checks and equivalence proofs of each, the clock checks, the four hand-offs and their read-back. ``runs/signoff.csv`` holds the figures that this run recorded (commit ``4ed4420``); the rows of ``csc`` and ``csc_narrow`` came out unchanged.

A first attempt, from ``2f3b8f0``, was stopped after its layouts and the sign-off runs of ``csc`` and ``csc_narrow`` (both SIGNOFF PASS). Its two ECO equivalence steps ran side by side, and one removed the other's temporary sum of the patched sources, so that the narrow ECO revision's proofs stopped with ``rm: cannot remove 'build/doppler/src.sum.new'``. Commit ``b3a2279`` gives each make its own temporary sum, for the patched sources and for synthesis. Both attempts built the same four final DEF files (sha256 below). In that first attempt the base layout's sign-off gave every one of the 17 figures that ``runs/signoff.csv`` holds for ``csc`` equal to the recorded ones, wire length (3,218,468 um) and power (12.83 mW) included.

Steps
-----

From ``build/signoff/steps.txt``::

   step synthesis: 8 s, pass
   step layout csc: 102 s, pass
   step layout csc_narrow: 110 s, pass
   step layout csc_doppler: 60 s, pass
   step layout csc_narrow_doppler: 34 s, pass
   step feed points: 3 s, pass
   step equivalence csc_narrow: 291 s, pass
   step sign-off csc: 870 s, pass
   step own checks csc: 1259 s, pass
   step own checks csc_narrow: 1165 s, pass
   step equivalence csc_doppler: 8 s, pass
   step equivalence csc_narrow_doppler: 8 s, pass
   step sign-off csc_narrow: 969 s, pass
   step own checks csc_doppler: 1189 s, pass
   step own checks csc_narrow_doppler: 1215 s, pass
   step sign-off csc_doppler: 945 s, pass
   step sign-off csc_narrow_doppler: 926 s, pass
   step clock checks: 13 s, pass
   step hand-off csc: 14 s, pass
   step hand-off csc_narrow: 14 s, pass
   step hand-off csc_doppler: 16 s, pass
   step hand-off csc_narrow_doppler: 14 s, pass
   step hand-off read-back: 206 s, pass

The step ``sign-off csc_narrow_doppler`` reads ``pass`` although its run ended OPEN: the sign-off command exits 0 on OPEN, and the step took only its exit status. Since commit ``e8dc2ff`` a sign-off step passes only on the verdict PASS in its run's report, so that ``make signoff`` now fails while that revision is open. The log holds no make warning of overriding recipes.

Verdicts
--------

::

   SIGNOFF PASS csc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS csc_narrow: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS csc_doppler: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN csc_narrow_doppler (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

From the narrow ECO revision's run::

   PASS  antenna      1 of 1 items passed, 85 s
   PASS  lvs          12 of 12 items passed, 812 s
   PASS  drc          3 of 3 items passed, 826 s
   OPEN  goals        5 of 6 items passed, 0 s
           fail nets_rerouted: 510 (at most 350) [open: 510 against 350: ...]

The narrow ECO revision passes every check but ``goals``, where ``nets_rerouted`` is 510 against its goal of 350 (``signoff/pending``; the ECO's run record says why).

Figures of the ECO revisions
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure (limit)
     - ``csc_doppler``
     - ``csc_narrow_doppler``
   * - final DEF, sha256
     - ``175dd3ef9ad39441``
     - ``668321b67791fc7e``
   * - setup slack, slow corner with OCV, both modes (>= 0)
     - +0.104 ns
     - +0.183 ns
   * - hold slack, fast corner (>= 0)
     - +0.057 ns
     - +0.037 ns
   * - clock-pin slew, typical corner (<= 150 ps)
     - 93 ps
     - 113 ps
   * - sign-off clock latency and skew (mean over the registers)
     - 1.868 ns, 0.357 ns
     - 1.844 ns, 0.406 ns
   * - insertion delay and skew, own clock check at every register and macro pin (<= 2.7 ns, <= 0.6 ns)
     - 2.176 ns, 0.494 ns
     - 2.245 ns, 0.595 ns
   * - static IR drop, worst rail (<= 3%)
     - 0.0839% (1.01 mV)
     - 0.0879% (1.06 mV)
   * - cells added, removed, moved, resized (goals: added <= 350, moved 0)
     - 201, 13, 0, 0
     - 291, 13, 0, 0
   * - nets rerouted (goal <= 350)
     - 334
     - 510 (open)
   * - cell area; die area
     - 924,880 um2; 2,734,114 um2
     - 930,840 um2; 2,574,743 um2
   * - wire length
     - 3,260,032 um
     - 3,522,675 um
   * - router violations, DRC, LVS, antennas
     - 0, clean, clean, clean
     - 0, clean, clean, clean
   * - lines and branches; mutants caught
     - 100%, 100%; 96.7%
     - 100%, 100%; 96.7%
   * - strobe to word; candidate search
     - 5 cycles; 2,066 cycles
     - 5 cycles; 2,066 cycles

The released revisions' figures equal those of Sign-off 3 (README): ``csc`` setup +0.104 ns, hold +0.057 ns, IR 0.0838%; ``csc_narrow`` setup +0.191 ns, hold +0.035 ns, IR 0.0878%.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - ``csc_doppler``
     - ``csc_narrow_doppler``
   * - scan chains, shifted through the routed netlist
     - 8 chains of 959 to 960 flops, balanced
     - 8 chains of 959 to 960 flops, balanced
   * - four-state run (RTL, synthesized and routed netlist)
     - pass, 3,977 samples
     - pass, 3,977 samples
   * - standby standard-cell power (<= 15% of full load)
     - 13.9%
     - 14.0%
   * - flops behind clock gates (>= 90%)
     - 98.3%
     - 98.3%
   * - utilization at floorplan; pins
     - 50.09%; east pin order and record as committed
     - 55.06%; pins as the base's, east pin record as committed
   * - equivalence: ECO netlist against the patched copy's synthesis; against the release in functional mode, all but ``dop_tdata[54:42]``
     - pass; pass, 65 new registers unpaired
     - pass; pass, 65 new registers unpaired

Each check's bad case failed as it must in the same run.

Worst paths
-----------

``make worst-paths PATHS_LAYOUT=build/REV/final.def PATHS_SIGNOFF=build/signoff/REV`` on the run's parasitics, one corner a session, agreed with sign-off's worst slack to within 1.2 ps at every corner and mode. The worst functional setup paths are in the released logic, none through the new FIFO cells::

   csc_doppler
   1 func setup: slack 0.104 ns  from hresetn to u_ahb_up_sync.stage1$_DFF_PP0_/D
   2 func setup: slack 0.308 ns  from u_trackmap.u_map1.rdata[43]$_DFF_P_/Q to u_trackmap.u_map0.u_macro/A_ADDR[4]
   1 func hold:  slack 0.056 ns  from u_trackmap.slot_index_q[6]$_DFFE_PP_/Q to u_trackmap.u_hit.u_macro/A_ADDR[6]

   csc_narrow_doppler
   1 func setup: slack 0.183 ns  from u_regs.track_threshold[1]$_DFFE_PP0P_/Q to u_trackmap.u_map0.u_macro/A_ADDR[4]
   2 func setup: slack 0.219 ns  from hresetn to u_ahb_up_sync.stage1$_DFF_PP0_/D
   1 func hold:  slack 0.037 ns  from rx_tdata[23] to u_sense.rx_data[23]$_DFF_P_/D

Changed nets
------------

``make REV-doppler-net-changes`` against each release's DEF::

   csc:        new nets 188, removed 0, pins changed 71, neighbours 75 (70 within 10 um of a new cell)
               rerouted (new and changed wires) 334
   csc_narrow: new nets 278, removed 0, pins changed 69, neighbours 163 (141 within 10 um of a new cell)
               rerouted (new and changed wires) 510

Layout pictures
---------------

``runs/csc_doppler_eco.png`` and ``runs/csc_narrow_doppler_eco.png`` (``make REV-doppler-picture``) show the changed area of each ECO layout with the added cells in red. On the narrow revision they lie in the channels between the SRAM rows and in the bottom channel, where the free runs are short, 103.2 um from their targets on average (49.6 um on the base, from each script log).

Hand-off
--------

The four hand-offs were written, each with its east pin record. The read-back timed each model in a wrapper against the block's own session: 252 port checks on each released revision and 265 on each ECO revision, at most 10.9 ps apart on the base outline and 18.3 ps on the narrow one, with no check failed; each abstract routed into a top-level floorplan with 287 pins, none unrouted and no violation.

Extra DRC rules
---------------

The kit's extra rules ran on the GDS of both ECO layouts of this commit's script, beside the run: 862 rules, no marker (run record of the extra DRC rules on both ECO layouts).
