Power grid
==========

The grid is made of Metal1 rails along the rows, Metal5 horizontal straps and TopMetal1 vertical straps. The TopMetal1 straps run the full height of the die and are the block's supply pins, which the top level joins from TopMetal2. The block itself uses no TopMetal2. Each SRAM gets a macro grid of Metal5 straps across its Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``), joined to the TopMetal1 straps above. ``flow/pdn.tcl`` builds it.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 16 34

   * - Layer
     - Width (um)
     - Pitch (um)
     - Nets
     - Joined to
   * - Metal1 rails
     - 0.44
     - 3.78
     - VDD and VSS alternate
     - TopMetal1, by via stacks at every crossing
   * - Metal5 straps, core
     - 1.2
     - 105.84
     - one VDD and one VSS a pitch
     - TopMetal1
   * - Metal5 straps, SRAMs
     - 2.0
     - 16.8
     - one VDD and one VSS a pitch
     - SRAM Metal4 pins, TopMetal1
   * - TopMetal1 straps
     - 2.2
     - 151.2
     - one VDD and one VSS a pitch, 75.6 um apart
     - block pins

The core Metal5 straps lie midway between two rails and may be no wider than 1.2 um. A wider strap covers the via stacks that join the rails beside it to TopMetal1, and the grid then leaves those rails unconnected. The SRAM straps start 7.0 um into each macro, which keeps every strap clear of the ends of the ``VDD!`` and ``VDDARRAY!`` pins in both orientations.

Static drop
-----------

The limit is 3% of the 1.2 V supply, 36 mV, on each rail. The figures below are estimates. They rest on the placed netlist at a toggle rate of 20% on every net, typical corner, before the clock tree, and are to be replaced by the workload's power once it exists.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Estimate
     - Value
   * - registers and logic
     - 41.8 mW
   * - clock nets and gates
     - 6.7 mW
   * - SRAMs (4.85 mW for each 512x64)
     - 30.8 mW
   * - total at placement
     - 79.3 mW
   * - allowed for the grid, with the clock tree
     - 100 mW
   * - standard-cell current (100 mW less the SRAMs, at 1.2 V)
     - 57.7 mA
   * - current density over the 1,921,637 um2 free area
     - 30 mA/mm2

A VDD rail runs every 7.56 um and so carries ``j = 30 mA/mm2 x 7.56 um = 0.23 uA/um``. A rail of 0.44 um Metal1 (0.135 ohm per square) has ``r = 0.31 ohm/um``. Fed from both ends of a span ``L`` between two VDD straps, its largest drop is

.. code-block:: text

   V = r j L^2 / 8 = 0.31 x 0.23e-6 x 151.2^2 / 8 = 0.2 mV

Each via stack carries ``j L = 34 uA``, which adds well under 1 mV. The top level feeds the TopMetal1 straps along their length. Fed at the north and south ends alone, a strap of 2.2 um (0.021 ohm per square) that serves 151.2 um of width would drop 10 mV at mid-height, or 0.8%.

An SRAM draws its current through the Metal5 straps above it. At 8 mW, well above the estimate's 4.85 mW, 6.7 mA shared by the eleven VDD straps across a 512x64 macro drops 0.1 mV between two TopMetal1 straps. Where the two or three straps over the 38.8 um of ``VDD!`` pins carry the periphery's current alone, the figure is 0.3 mV.

The drop is therefore far below the limit at these pitches, and the TopMetal1 pitch is set by routing instead. At every rail each stack blocks the Metal2 and Metal4 tracks under its 2.2 um strap. A pitch of 151.2 um costs 2.9% of the vertical tracks, against 5.8% at 75.6 um, and still crosses every macro with at least one strap of each net, the narrowest being ``u_recip`` at 236.8 um.

Analysis of the placed design
-----------------------------

The grid analysis of the placed design, fed at the TopMetal1 pins at the estimate's power, gives an average drop of 1.0 mV on VDD and 0.7 mV on VSS. Its worst points, 107 mV on VDD and 57 mV on VSS, lie at unit clock gates (``u_gate_map``, ``u_gate_search``). Before the clock tree each of them drives its whole gated clock net from one cell (732 and 1,494 clock pins). The figure must be taken again once the tree is built. Both nets pass the connectivity check.
