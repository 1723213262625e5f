Metal change, gate level
========================

Release 1.2 is built from spare cells of ``csc_spare`` in metal and vias alone. The change is the patch ``eco/metal/netlist_patch.txt``, which ``scripts/apply_netlist_patch.py`` applies to a netlist, either as new cells (``eco_metal_cell_NAME``) or, with ``--spares``, in unused spares of the start netlist, the one nearest to the instance named in each cell's comment when ``--def`` gives the placement. It takes 11 gates and 2 flops and moves 6 existing pins.

Patch
-----

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - Cell
     - Master
     - Function and nets
     - Placed near
   * - ``backlog_nand``
     - NAND2
     - ``eco_metal_backlog_n``, low while ``count[2]`` and the ``dop_tvalid`` flop (``net7703``) are both high
     - ``u_ramp.u_dop_fifo.dop_tvalid``
   * - ``status_hold``
     - O21AI
     - low while ``irq_status[6]`` is held: set and no clear of bit 6 (``_06726_`` or ``net8228``, the complement of ``cap_wdata[6]``)
     - ``u_regs.irq_status[5]``
   * - ``status_set``
     - NAND2
     - ``eco_metal_status_d``, hold or backlog event
     - ``u_regs.irq_status[5]``
   * - ``irq_status_6``
     - scan flop
     - ``u_regs.irq_status[6]``; clock ``clknet_leaf_14_clk_trunk``, reset ``net12359``, scan enable ``net16240``, chain 3 after ``u_regs.center_table[12][0]``
     - ``u_regs.irq_status[5]``
   * - ``enable_load``
     - MUX2
     - ``eco_metal_enable_d``, ``net8222`` (``cap_wdata[6]``) on the IRQ_ENABLE write decode ``_06744_``, else the register
     - ``u_regs.irq_enable[4]``
   * - ``irq_enable_6``
     - scan flop
     - ``u_regs.irq_enable[6]``; clock ``clknet_leaf_54__00470_``, reset ``net12587``, scan enable ``scan_en_3_0``, chain 4 after ``u_regs.xrdata[8]``
     - ``u_regs.irq_enable[4]``
   * - ``irq_low``
     - INV
     - ``eco_metal_irq_high``, the complement of the bit 4 and 5 term ``_26839_``
     - ``_59406_``
   * - ``irq_term``
     - A21OI
     - ``eco_metal_irq_c`` into pin C of ``_59406_``: bits 4 to 6 of ``irq``
     - ``_59406_``
   * - ``read_status``
     - NAND2
     - ``irq_status[6]`` on the IRQ_STATUS read decode ``_05257_``
     - ``_37823_``
   * - ``read_join``
     - NAND2
     - joins it with ``_05941_``, the old pin D of ``_38508_``
     - ``_38508_``
   * - ``read_enable``
     - A21OI
     - ``eco_metal_read_d`` into pin D of ``_38508_``, adding ``irq_enable[6]`` on the IRQ_ENABLE read decode ``_05253_``
     - ``_37819_``, the driver of ``_05253_`` (``_38508_`` until commit ``6deb3e8``; see below)
   * - ``id_join``
     - NAND2
     - ``_05153_``, the old pin C of ``_37724_``, with the ID read decode ``_05116_`` (low on a read of ``ID``)
     - ``_37724_``
   * - ``id_term``
     - INV
     - ``eco_metal_id_c`` into pin C of ``_37724_``: read bit 1 is set by ``ID``
     - ``_37724_``

The pin moves are pin C of ``_59406_``, pin D of ``_38508_`` and pin C of ``_37724_`` to the new terms, the scan data pins of ``u_regs.center_table[12][3]`` and ``u_regs.xrdata[4]`` to the new flops, and pin B1 of ``_37454_`` from ``_03942_`` to ``_03958_``. That last move clears read bit 0 of ``ID``, because ``_37454_`` shares one term between ``ID`` bit 0 and ``CTRL`` bit 0, and ``_03958_`` keeps only the ``CTRL`` address. The cells by kind are 5 NAND2, 2 INV, 2 A21OI, 1 O21AI, 1 MUX2 and 2 scan flops. Apart from the NAND2 at the FIFO they fit two clusters, and clusters 30 and 34 lie about 100 um from the register group.

The clocks follow the patched netlist: ``irq_status[6]`` on an ungated trunk leaf beside bits 1, 4 and 5, ``irq_enable[6]`` on a register clock leaf with the hold multiplexer. Leaf 14 has a ``buf_2`` driver, and it suits only a spare flop within about 200 um of wire. Both flops join the shortest chains, so all eight hold 960. The new read term enters through branches with slack, not at the data pin of ``xrdata[6]``.

Taps and cuts
-------------

The change was planned to keep every wire and via on Metal4 and above, so a net with upper wire was to be tapped or cut at a part of it on Metal3 or below, such as the leg at a load's pin. The layout showed that Metal2 and Metal3 over the register area have too little room for the new runs. The patch's nets were therefore routed with Metal4 and Metal5 as well, and ``csc_metal`` changes Metal1 to Metal5 and Via1 to Via4, while TopMetal1, TopMetal2 and their vias stay frozen (``runs/metal_3.rst``). The table gives each net's upper wire before the change.

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 40

   * - Net
     - Use
     - Loads before and after
     - Wire on Metal4 or Metal5
   * - ``u_ramp.u_dop_fifo.count[2]``
     - tap
     - 5, 6
     - none (Metal1 to Metal3)
   * - ``net7703``
     - tap
     - 3, 4
     - none
   * - ``_06726_``
     - tap
     - 6, 7
     - 20.6 um Metal4
   * - ``net8228``
     - tap
     - 1, 2
     - none
   * - ``net8222``
     - tap
     - 6, 7
     - none
   * - ``_06744_``
     - tap
     - 6, 7
     - 8.4 um Metal4
   * - ``_05257_``
     - tap
     - 5, 6
     - 5.9 um Metal4
   * - ``_05253_``
     - tap
     - 5, 6
     - none
   * - ``_05116_``
     - tap
     - 1, 2
     - none
   * - ``_03958_``
     - tap (pin B1 of ``_37454_``)
     - 1, 2
     - none
   * - ``clknet_leaf_14_clk_trunk``
     - tap
     - 4, 5
     - none
   * - ``clknet_leaf_54__00470_``
     - tap
     - 5, 6
     - none
   * - ``net12359``
     - tap
     - 4, 5
     - 15.5 um Metal4
   * - ``net12587``
     - tap
     - 5, 6
     - none
   * - ``net16240``
     - tap
     - 3, 4
     - 378 um Metal4, 368 um Metal5
   * - ``scan_en_3_0``
     - tap
     - 6, 7
     - 196 um Metal4
   * - ``_26839_``
     - cut at pin C of ``_59406_``
     - 1, 1
     - none
   * - ``_05941_``
     - cut at pin D of ``_38508_``
     - 1, 1
     - 10.5 um Metal4, 1.0 um Metal5; the leg into pin D is Metal2
   * - ``_05153_``
     - cut at pin C of ``_37724_``
     - 1, 1
     - none
   * - ``_03942_``
     - cut at pin B1 of ``_37454_``
     - 4, 3
     - none
   * - ``u_regs.center_table[12][0]``
     - cut at the scan data pin of ``center_table[12][3]``, tap for the new flop
     - 4, 4
     - 9.7 um Metal4
   * - ``u_regs.xrdata[8]``
     - cut at the scan data pin of ``xrdata[4]``, tap for the new flop
     - 3, 3
     - 288 um Metal4

The layers are read from ``csc_doppler``'s final DEF. Every net stays at or under the kit's fanout limit of 8 after the change. The scan enable and reset nets were picked among those with fewer than 8 loads, since 1,211 of the 1,227 scan enable nets already carry 8. The backlog net runs from the FIFO at (1,949, 204) um to the register group at about (1,475, 540) um.

Slack at the entry points was read before the change in a timing session of the layout program on ``csc_doppler`` with sign-off's slow-corner parasitics and the functional constraints. That session gave 0.460 ns at the data pin of ``xrdata[6]``, against 0.624 ns in sign-off, so its figures are estimates.

.. list-table::
   :header-rows: 1

   * - Entry pin
     - Endpoint
     - Setup slack (ns)
   * - ``_38508_`` D
     - ``xrdata[6]``
     - 2.855
   * - ``_37724_`` C
     - ``xrdata[1]``
     - 3.143
   * - ``_37454_`` B1
     - ``xrdata[0]``
     - 4.173
   * - ``_59406_`` C
     - ``irq``
     - 6.642

Checked net choices
-------------------

A tie for ID bit 0 (pin C1 of ``_37456_`` tied low, or pin A or B of ``_37455_`` tied high) does not serve. The term behind it also returns ``CTRL`` bit 0, so each tie clears that read too. A bit-parallel simulation of the read logic against the patched synthesis showed it, with 4,096 random register states and the address weighted toward the scalar registers, and it found the single move of pin B1 of ``_37454_`` that the patch uses. Without that weighting a table read term looked constant and the search proposed moves that the checker would refuse. The simulation was a working script and is not kept in the project. The other reused nets were confirmed by the proofs below: the clear decode ``_06726_``, ``net8228``, the read decodes ``_05257_`` and ``_05253_`` and the enable decode ``_06744_`` have the functions that the patch assumes.

Proofs
------

``make metal-equivalence`` runs two proofs in functional mode (``scan_en`` and ``test_mode`` held at 0, ``scan_out`` removed, scan data pins tied low, lockup latches bypassed), each pairing every register. The start netlist is ``METAL_START_NETLIST`` and the changed one ``METAL_CHANGED_NETLIST``. By default they are ``csc_doppler``'s final netlist, standing in for ``csc_spare``'s, and that netlist with the patch applied as new cells.

.. list-table::
   :header-rows: 1
   :widths: 18 24 28 30

   * - Proof
     - Golden
     - Left out
     - Result
   * - netlist
     - patched copy's synthesized netlist (``build/metal/synth.v``)
     - ``scan_out``
     - exit 0 in 3 s
   * - release
     - start netlist
     - ``scan_out``, next state of ``xrdata[0]``, ``xrdata[1]``, ``xrdata[6]`` and ``irq``
     - exit 0 in 1 s, 8,640 registers paired, 0 of the start netlist and 2 of the changed one unpaired
   * - netlist, bad case
     - as above
     - as above
     - exit 1 in 6 s at ``irq_status[6]``
   * - release, bad case
     - as above
     - as above
     - exit 1 in 2 s at ``irq_status[5]``

The release proof gives the data pin of each named register an input port of its own in both copies, so the four registers still pair and everything that reads them is compared, while their next state is not. Their new function is the subject of the netlist proof. The two new registers have no partner in the start netlist and drive only those freed pins and the chains. In the netlist bad case the clear of bit 6 reads ``cap_wdata[6]`` in place of its complement (``tests/cases/metal_patch_clear_polarity.sed``). In the release bad case the patch also moves pin B1 of ``_39308_``, the set term of ``irq_status[5]``, to the backlog net (``tests/cases/metal_patch_extra_register.sed``). The patch script itself refused a patch without the scan enable of a flop and one without the move of the chain element after a new flop.

Spares in place
~~~~~~~~~~~~~~~

``csc_spare`` has no routed netlist yet. To exercise ``--spares``, three clusters of the plan's mix with tie cells and open outputs were added to a copy of ``csc_doppler``'s final netlist by a working script, and the four targets ran with ``METAL_START_NETLIST`` on that copy, ``METAL_SPARES=1`` and a build folder of their own. The patch took 13 spares of clusters 1 to 3. Both proofs passed (exit 0 in 4 s and 1 s, 8,644 registers paired, 2 unpaired on each side) and both bad cases failed with exit 1. Before the spare flops taken into use were renamed, the release proof paired each with its tied self in the start netlist and failed at its clock.

For ``csc_spare`` and ``csc_metal`` the targets run with::

   make metal-equivalence METAL_START_NETLIST=build/csc_spare/final.v \
       METAL_CHANGED_NETLIST=build/csc_metal/final.v METAL_SPARES=1

Not run
-------

Commit ``6deb3e8`` changed the comment of ``read_enable`` alone, so that it takes the spare nearest ``_37819_``, the NOR3 that drives ``_05253_``: beside ``_38508_`` it took a spare of cluster 35, and the 350 um branch gave ``_05253_`` a slew of 3.04 ns against the limit of 2.51 ns in a sign-off run of the first routed ``csc_metal`` (``runs/metal_2.rst``). The logic, and so every proof above, is unchanged; which spare a cell takes is not part of them.

At the time of this record no layout was made, so neither routing, timing after the change, antenna ratios, the scan shift simulation through the spliced chains nor the four-state run has been checked for this patch. The synthesized netlist of the patched copy was not proved against its RTL in this session (``make equivalence-synth`` with the copy's sources), and the netlist proof rests on it. The proofs leave scan mode to the chain checks. ``--def`` was not exercised, since no placed spare database exists. The spares test used generated clusters, not the spare placement of ``eco/spare.tcl``.
