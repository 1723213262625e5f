Doppler record equivalence, stand-ins
=====================================

Each layout of the Doppler record change gets two proofs by the equivalence checker beside sign-off's own check. Both compare netlist with netlist in functional mode (``scan_en`` and ``test_mode`` at 0), with the ``scan_out`` ports and the chains' lockup latches removed from both copies, and both pair every register one to one. ``make doppler-equivalence-csc`` and ``make doppler-equivalence-csc_narrow`` run the two proofs of a revision (``-j2`` runs them side by side), and the ``-bad`` targets run their bad cases. The layouts are read from ``DOPPLER_LAYOUT_csc`` (``build/csc_doppler``) and ``DOPPLER_LAYOUT_csc_narrow`` (``build/csc_narrow_doppler``). The checker settings and their reasons are in ``tools/README.rst``.

.. list-table::
   :header-rows: 1
   :widths: 18 22 24 36

   * - Proof
     - Golden
     - Left out
     - Claim
   * - netlist
     - patched copy's synthesized netlist (``build/doppler/synth.v``)
     - ``scan_out``
     - every register of the layout, the 65 new flops included, has a partner with equal inputs, clock gates read as enables
   * - release
     - the release's routed netlist (``build/csc/final.v``, ``build/csc_narrow/final.v``)
     - ``scan_out``, ``dop_tdata[54:42]``
     - every register of the release has a partner with equal inputs, clock gates included, and the layout has exactly 65 registers of its own
   * - netlist, bad case
     - as above
     - as above
     - ``dop_tdata[50]`` loading the data of ``dop_tdata[49]`` must fail
   * - release, bad case
     - as above
     - as above
     - the NAND in front of the old flop ``dop_tdata[41]`` turned into a NOR must fail

Stand-ins
---------

The ECO layouts did not exist yet, so ``make doppler-standin-csc`` and ``make doppler-standin-csc_narrow`` made a stand-in of each from its released routed netlist (``tests/cases/doppler_graft.py``). The 65 new flops and the 106 cells of their data cones are copied from the patched synthesized netlist, the tie cells on ``dop_tdata[54:42]`` are removed, and the new flops become scan flops behind the release's own clock gates of their storage row and of the output register. The stand-in differs from a real ECO in that its cells are not placed, its new flops form a short chain of their own, and no buffer was added or resized. Every run used ``TOOL_THREADS=4``, at most two at once::

   make -j2 doppler-equivalence-csc DOPPLER_LAYOUT_csc=build/doppler_equivalence/standin/csc
   make -j2 doppler-equivalence-csc-bad DOPPLER_LAYOUT_csc=build/doppler_equivalence/standin/csc

and the same for ``csc_narrow``. The recipes printed::

   equivalence: exit 0 after 2 s in build/doppler_equivalence/csc/release
   equivalence: 8575 registers paired, 0 of the golden and 65 of the netlist unpaired
   equivalence: exit 0 after 4 s in build/doppler_equivalence/csc/netlist
   equivalence: exit 1 after 3 s in build/doppler_equivalence/csc/release_bad
   equivalence: exit 1 after 61 s in build/doppler_equivalence/csc/netlist_bad

.. list-table::
   :header-rows: 1

   * - Target
     - ``csc``
     - ``csc_narrow``
   * - netlist proof
     - exit 0, 4 s
     - exit 0, 5 s
   * - release proof
     - exit 0, 2 s, 0 and 65 unpaired
     - exit 0, 2 s, 0 and 65 unpaired
   * - netlist bad case
     - exit 1, 61 s and 42 s, at ``dop_tdata[50]``
     - exit 1, 47 s and 42 s, at ``dop_tdata[50]``
   * - release bad case
     - exit 1, 3 s, at ``dop_tdata[41]``
     - exit 1, 2 s, at ``dop_tdata[41]``

The targets ran twice, the second time after a change of white space in the stand-in script, and every make target ended with exit 0 both times. The bad cases of the netlist proof took 42 to 61 s, the other runs 1 to 5 s. No run took more than 0.4 GB. The proofs of the released netlists against the RTL took 4 to 9 minutes.

Free registers in the netlist proof
-----------------------------------

The netlist proof first left the registers free, as the proof against the RTL does. It passed on the stand-in in 64 s and on the released routed netlist against the released synthesized netlist in 6 s. Its bad case ended without an answer (exit 2 after 124 s). The checker named the miswired flop as the suspect but found no input sequence that carried the difference to a port. The same happened with a miswired output bit in the released routed netlist, with and without a named reset, with the synthesis hints and with registers allowed to move (exit 2 after 77 to 588 s).

Pairing the registers needed two changes. The chains hold two lockup latches in each layout, each feeding the scan data pin of one flop, and the synthesized netlist has none, so the pairing stopped on those two flops (exit 2 after 36 s). ``scripts/bypass_lockups.tcl`` now removes each latch and connects its loads to its input, and refuses a latch with any load other than a scan data pin (seen to fail on a copy with a latch output moved to a data pin). The release keeps its own clock gates, whose names and grouping differ from those of the patched synthesis, so the netlist proof reads clock gates as enables.

.. list-table::
   :header-rows: 1

   * - Netlist proof on the ``csc`` stand-in
     - Free registers
     - Paired registers
   * - stand-in
     - exit 0, 64 s
     - exit 0, 4 s
   * - bad case
     - exit 2, 124 s
     - exit 1, 61 s

Clock gates in the release proof
--------------------------------

The release proof pairs clock gates like flops, which holds while the new flops sit behind the existing gates. The patched synthesized netlist against the released synthesized netlist, which differ the same way apart from the chains, stopped on four new gates of the storage rows (exit 2 after 14 s) and passed with the gates read as enables (exit 0 after 4 s). ``ECO_CLOCK_GATES`` selects that reading for a layout that adds or rebuilds gates, and the count of unpaired registers is then printed without being judged. The count check itself failed as it must when 65 new registers were expected of a netlist with 13.

What was not run
----------------

No ECO layout existed, so neither proof has run on ``build/csc_doppler/final.v`` or ``build/csc_narrow_doppler/final.v``. Without them ``make doppler-equivalence-csc`` stops at the missing file. The bad-case scripts find the flops ``u_ramp.u_dop_fifo.dop_tdata[41]``, ``[49]`` and ``[50]`` by the names that synthesis gives them, and the gate in front of ``dop_tdata[41]`` past any buffers. A layout that renames these flops or rebuilds that gate stops the bad case with a message. Scan mode is left to the chain checks. In the netlist proof the folded clock gates count as unpaired on both sides, so its counts are not judged.

On the ECO netlists
-------------------

Sign-off 4 (``runs/signoff_4.rst``) ran both proofs on the routed ECO netlists of both revisions. The scan data pins are tied low in both copies (``scripts/tie_scan_data.tcl``), since the ECO splices the new flops into the chains and a pairing compares every pin. Without that, the release proof ended undecided (exit 2) with 8 points resting on the new flops, one per chain splice.

.. list-table::
   :header-rows: 1

   * - Proof
     - ``csc_doppler``
     - ``csc_narrow_doppler``
   * - ECO netlist against the patched copy's synthesized netlist
     - exit 0, 3 s
     - exit 0, 3 s
   * - ECO netlist against the release's netlist, functional mode, ``dop_tdata[54:42]`` left out
     - exit 0, 2 s; 8,575 registers paired, 0 of the release and 65 of the ECO netlist unpaired
     - exit 0, 2 s; the same counts
   * - bad cases (``make doppler-equivalence-REV-bad``, run after Sign-off 4 on the same netlists)
     - both exit 1 (NOT-EQUIVALENT)
     - both exit 1
