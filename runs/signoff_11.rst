Sign-off 11: release 1.4 from an empty build folder, stopped on a floorplan rule
===============================================================================

One ``make signoff SIGNOFF_FLAGS=--record`` started at 21:14 in a fresh clone of commit ``665d77f`` with an empty build folder and an empty ``HOME``. It was stopped at 22:59, during its sign-off run of ``csc_fast``, because its own checks had found a floorplan rule that the three layouts break, so that every layout had to be built again.

::

   step synthesis: 101 s, pass
   step layout csc: 153 s, pass
   step layout csc_narrow: 130 s, pass
   step layout csc_fast: 200 s, pass
   step feed points: 4 s, pass
   step bench faults: 1389 s, pass
   step equivalence csc_narrow: 51 s, pass
   step sign-off csc: 1582 s, pass
   step own checks csc: 2841 s, pass
   step own checks csc_narrow: 3010 s, FAIL
   step sign-off csc_narrow: 1819 s, pass
   step equivalence csc_fast: 432 s, pass

The final DEFs equalled those built in the working folder before (``csc`` ``443c81d760da39c0``, ``csc_narrow`` ``300e4c809f008a82``, ``csc_fast`` ``9e0cb51b6f94dbc7``), so the layouts rebuild from committed files. ``csc`` and ``csc_narrow`` ended **SIGNOFF PASS**::

   SIGNOFF PASS csc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS csc_narrow: 30 passed; not applicable: rebuilt, levels, faults, record

with setup +0.172 and +0.326 ns, hold +0.052 and +0.049 ns, lines and branches covered 100%, and mutants 93.3% of all and 100% of control. The mutant check left two survivors on both: 16, ``en_ramp_q`` without its reset, which every release lists, and 31, new in this draw::

   survivor 31 (all): .../metal/src/rtl/csc_regs.sv:132: u_regs.ahb_up_c stuck at 1 in '(state == IDLE) & req_c & ahb_up_c', in the logic of u_regs.take

``983e5eb`` adds a run that catches it (``ahb_reset_take``, Faults 1). The rtl check rested 476 of 25,152 compare points of ``csc`` on random cycles.

Failure
-------

The narrow revision's own checks failed its floorplan rule that the column channels hold no lane logic::

   FAIL keep-outs: channel densities 18%, 21%, 18%, 57% (not capped) (at most 35%); 4 lane cells in u_map2/u_map3

The base's own checks do not run this rule, but CI's floorplan step does, and CI at ``1c958d2`` failed it on the placed base (``2 lane cells in u_hit/u_map0; 3 lane cells in u_map2/u_map3``). The mended netlist has 0.75% more cell area in the same outline, and the lane field near the channels' east mouths is full, so global placement and legalization leave a few lane cells just west of the mouths. The run was stopped, and the fix is a placement step of its own (Release 1.4 layouts). No figure of this run was committed.
