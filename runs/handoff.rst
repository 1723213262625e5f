Hand-off of the base revision
=============================

The hand-off used to copy the mode constraints as they stand. Both files source the sign-off installation's procedure by its installed path and place every port delay with ``at_mean_arrival``, so a timer without that installation stops at the ``source`` line. On this machine a plain session reads the file, but without the routed tree in view the procedure returns a bare ``-clock`` and the clocks stay ideal. The views were also written by OpenROAD called directly, and the three SPEF files were one nominal extraction each.

The hand-off now resolves each mode's constraints on the routed layout and writes every view with the layout program, in a session per step and per corner. The layout was a copy of ``build/base_head`` in ``build/handoff/csc``, with the sign-off output of ``build/base_head_signoff`` in ``build/handoff/signoff/csc``. The excerpt confirms that the run read this DEF and GDS::

   SIGNOFF PASS csc
   checks: 30 pass, 4 n/a
   layout: final.def is the signed-off file (sha256 e5275875ef79edb6)
   layout: final.gds is the signed-off file (sha256 3aaaefcaaba4049d)

``make handoff-csc BUILD=build/handoff`` took 35 s. Both resolved files set ``-reference_pin`` on all 568 port delays, ``u_regs.frame_count[16]$_DFFE_PP0P_/CLK`` for ``clk`` and ``u_ahb.xaddr[4]$_DFFE_PP_/CLK`` for ``hclk``.

Timing session
--------------

``make handoff-sta-csc`` reads the hand-off netlist, the Liberty of the corner, the hand-off SPEF and the resolved constraints in a plain OpenSTA session, with the 5% derates of sign-off set again in the script, and reports setup at the slow corner and hold at the fast one, one session each. With ``HANDOFF_STA_SPEF=signoff`` the same sessions read sign-off's own parasitics, which separates the constraints from the extraction. The session on the project's constraints as copied before (func, slow) used sign-off's parasitics. All figures are in ns, and the total negative slack was 0 in every session.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Worst slack
     - Sign-off
     - Before, copied constraints
     - Resolved, sign-off SPEF
     - Resolved, hand-off SPEF
   * - func setup, slow
     - 0.1056
     - 0.7893
     - 0.1092
     - 0.1002
   * - func hold, fast
     - 0.0499
     - not run
     - 0.0499
     - 0.0458
   * - shift setup, slow
     - 3.8505
     - not run
     - 3.8505
     - 3.8241
   * - shift hold, fast
     - 0.0499
     - not run
     - 0.0499
     - 0.0458

The copied constraints read 0.68 ns better than sign-off, because the ``hresetn`` bound into the core domain and every port path counted from an ideal clock edge. With the resolved constraints and sign-off's parasitics, hold in both modes and shift setup agree with sign-off to 0.1 ps. Functional setup reads 3.6 ps better, on the ``hresetn`` path shown below. The difference comes from the reference register, which sign-off chooses again at each corner. The ``hclk`` register of the hand-off lies 3.4 ps before sign-off's mean arrival at the slow corner, and the ``clk`` register 3.1 ps after it (``report_arrival`` on sign-off's parasitics against ``clock_arrival_*`` of ``report.json``). Both lie within 1.2 ps at the fast corner. A first resolution with only the slow corner loaded chose ``u_ahb.xwdata[11]`` for ``hclk`` and read functional setup 0.1053 ns, 0.3 ps from sign-off, but that register sat 8.3 ps after the mean at the fast corner, which makes the AHB inputs' hold that much better than sign-off's. Loading both corners bounds the error at either corner to 3.4 ps.

With the hand-off SPEF the sessions read 4.1 ps (hold), 9.0 ps (functional setup) and 26.4 ps (shift setup) worse than with sign-off's extraction. It is the layout program's extraction with the kit's rules, which gives 503.5 pF on the 50,462 nets against 491.6 pF in sign-off's typical file. The difference is pessimistic for the integrator and was left as it is.

The worst setup path in both sessions of the functional mode is the fabric reset's bound into the core clock domain::

   Startpoint: hresetn (input port clocked by hclk)
   Endpoint: u_ahb_up_sync.stage1$_DFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: path delay

The first session at the fast corner stopped on the resolved file, because the writer had named the slow library in every ``set_driving_cell`` once two corners were loaded::

   Error 115: csc_func.sdc line 990, library 'sg13g2_stdcell_slow_1p08V_125C' not found.

The recipe now takes that option out, so the driving cell is found in whichever library a session reads.

Checks
------

``make handoff-sta-bad`` passes only when the checks reject two broken files. A copy that sources the procedure again and has one reference stripped fails the scan of the file (``1:source /opt/signoff/sdc.tcl``). A copy whose reference pins name a register that the netlist lacks fails the session::

   Warning 363: csc_func.sdc line 10, pin 'u_missing.flop/CLK' not found.
   Error 130: csc_func.sdc line 10, pin  not found.

``make handoff-excerpt-bad`` passes only when the excerpt refuses a file that the sign-off run did not read.

Open points
-----------

The timing models were not read back into a timer. The abstract, the netlist and the GDS were checked only for their cell name, their blocked layers and their cell count (49,929 cells, the 49,925 of the flow's netlist and four antenna diodes).

Released layouts
----------------

Sign-off 3 built the hand-off of both revisions with ``make handoff``, and ``make handoff-sta`` then timed each in plain sessions on the delivered netlist, Liberty, SPEF and resolved constraints. Worst slack in ns:

.. list-table::
   :header-rows: 1

   * - Session
     - ``csc``, hand-off
     - ``csc``, sign-off
     - ``csc_narrow``, hand-off
     - ``csc_narrow``, sign-off
   * - func setup, slow
     - 0.1021
     - 0.1037
     - 0.1003
     - 0.1909
   * - func hold, fast
     - 0.0555
     - 0.0567
     - 0.0328
     - 0.0348
   * - shift setup, slow
     - 4.5867
     - 4.6065
     - 3.1432
     - 3.1777
   * - shift hold, fast
     - 0.0555
     - 0.0567
     - 0.0328
     - 0.0348

The hand-off files read pessimistic against sign-off in every session, by 2 to 20 ps on the base. On the narrow revision the functional setup reads 91 ps lower. That difference was not traced. The hand-off SPEF comes from the layout program's single extraction and the constraints use one reference register for both corners, and either may account for it, but neither was checked on this path. Every reading is positive.
