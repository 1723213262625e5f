Narrow 2: the chirp channel open, routed
========================================

The second narrow run took the fix of Narrow 1, no density blockage over the chirp channel, through the whole narrow flow with ``make narrow-layout BUILD=build/eco``. Placement put the Doppler output stage and the table logic between the tables and under ``u_chirp0``, and the vertical overflow beside ``u_chirp1`` fell to a few wires a gcell::

   Total          1377815        462442           33.56%             7 / 22 / 1296
   [INFO GRT-9011] Tightest area (273.6, 504.0) (302.4, 532.8) um: 101% of what detailed routing can fill; 0.0% of the die is above 100%.

.. image:: csc_narrow_2_congestion.png

The tightest area now lies in the west strip beside the column, where the base has its own (94%), and the remaining bands beside and west of the chirp tables hold at most a few wires over a gcell. Detailed routing ended without a violation, and the routed repair kept its first round::

   [INFO RCX-0911] Round 1 kept: setup slack 0.296, total 0.000, hold slack 0.057, pins at or over limits 0.

Sign-off on timing
------------------

``signoff run signoff/csc_narrow.toml -D base=build/eco/csc -D layout=build/eco/runs/narrow_3 --only slack,electrical`` passed every timing item in both modes at the three corners (42 of 42). The worst setup path is the fabric reset into the first stage of its core synchronizer (+0.238 ns), and the worst hold path a write-data bit into ``u_map1`` at the fast corner (+0.046 ns). The ``dop_`` outputs keep 0.47 ns of hold at the slow corner in shift mode.

The electrical check failed on three SRAM outputs at the slow corner::

   fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_trackmap.u_map1.u_macro/A_DOUT[60] 68.77 fF (at most 64), u_trackmap.u_hit.u_macro/A_DOUT[61] 68.69 fF (at most 64)

The routed repair had counted no pin over its limit on its own extraction, so these nets lie a few femtofarads apart between the two extractions.

Netlist
-------

The placement repair of this run rebuilt 32 logic cones (``RSZ-9903``) after the flow had been told to keep the pin order, because the placement stage does not pass the pin-swap setting on to its hook. A rebuilt cone is a change of logic, which the frozen netlist does not allow.

Fixes
-----

The next run takes three changes:

- the placement hook of the narrow revision (``eco/place_repair.tcl``) sets the pin-swap setting before it runs the base's repair, so that no stage rebuilds logic
- repair aims 20% under the capacitance limits (``CAP_MARGIN``), for the SRAM outputs
- the narrowing step also removes the row piece beside the tables that reaches into the halo above ``u_chirp1``, which the floorplan check found (``FAIL east strip: ... 1 rows beside the chirp tables``)

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (sign-off record)
     - Narrow 2
   * - die area
     - 2,734,114 um2
     - 2,574,743 um2
   * - worst setup, functional (slow)
     - +0.106 ns
     - +0.238 ns
   * - worst hold (fast)
     - +0.050 ns
     - +0.046 ns
   * - global-route overflow, total
     - 865
     - 1,296
   * - router violations
     - 0
     - 0
   * - capacitance misses
     - 0
     - 3
   * - design area, cells and macros
     - 1,844,028 um2
     - 1,845,260 um2

The whole sign-off was not run on this layout.
