Sign-off 10: seven revisions from an empty build folder, csc_fast signed off
===========================================================================

Two runs of ``make signoff SIGNOFF_FLAGS=--record`` started in fresh clones with an empty build folder and an empty ``HOME``, on 15 cores.

The first, at commit ``709f97c`` (release 1.2 with the speed grade's locked limits), ran from 03:25. Its layout steps rebuilt every final DEF of release 1.2, and it was stopped at 05:14, during its first sign-off run, so that the second run could carry the speed grade as well:

::

   step synthesis: 7 s, pass
   step layout csc: 85 s, pass
   step layout csc_narrow: 88 s, pass
   step layout csc_doppler: 59 s, pass
   step layout csc_narrow_doppler: 27 s, pass
   step layout csc_spare: 1741 s, pass
   step layout csc_metal: 3826 s, pass

The second, at commit ``07f6e54``, ran from 05:15:55 to 08:29:37 as one command from an empty build folder. It built all seven layouts, ran one whole sign-off of each with the own checks and proofs beside it, the clock checks, the seven hand-offs and their read-back.

.. list-table::
   :header-rows: 1

   * - Revision
     - Final DEF, sha256 (both runs)
     - Verdict
   * - ``csc``
     - ``be99dc1b232c07dc``
     - SIGNOFF PASS, 29 passed
   * - ``csc_narrow``
     - ``34c541da6a0bc965``
     - SIGNOFF PASS, 30 passed
   * - ``csc_doppler``
     - ``175dd3ef9ad39441``
     - SIGNOFF PASS, 30 passed
   * - ``csc_narrow_doppler``
     - ``668321b67791fc7e``
     - SIGNOFF OPEN, 29 passed, open: goals (``nets_rerouted`` 510, at most 350)
   * - ``csc_spare``
     - ``b2d7a6f97d951fa1``
     - SIGNOFF PASS, 30 passed
   * - ``csc_metal``
     - ``04f95a6116d51ed3``
     - SIGNOFF PASS, 30 passed
   * - ``csc_fast``
     - ``31b2ebfd55bbc1f9`` (second run only)
     - **SIGNOFF PASS**, 29 passed

Every final DEF of release 1.2 came out as recorded there, so the layouts of Sign-off 7 to 9, which had been reused in their clone, are rebuilt by one command from an empty build folder. ``csc_fast``'s final DEF equals that of Speed grade 2.

Steps
-----

::

   step layout csc_spare: 2092 s, pass
   step layout csc_metal: 2750 s, pass
   step layout csc_fast: 95 s, pass
   step equivalence csc_fast: 198 s, pass
   step own checks csc_fast: 550 s, pass
   step sign-off csc_narrow_doppler: 853 s, FAIL
   step sign-off csc_fast: 757 s, pass
   step clock checks: 36 s, FAIL
   step hand-off csc_fast: 9 s, pass
   step hand-off read-back: 444 s, FAIL

Every other step passed. Three failed:

- ``sign-off csc_narrow_doppler`` fails because its run ends OPEN on its listed goal, as in Sign-off 9.
- ``clock checks`` failed on ``csc_fast`` alone, which could not run: one buffer of its layout (``rebuffer12809``) drives nothing and so has no parasitics, and the check at ``07f6e54`` took that for a missing extraction. Commit ``d056cac`` lists such an output and goes on. With it, ``make signoff-clock`` on the same parasitics in the same clone passed for all seven revisions, ``csc_fast`` at insertion delay 2.212 ns and skew 0.530 ns, the others at the figures of Sign-off 9, and every bad case failed as required.
- ``hand-off read-back`` failed on ``csc_fast``'s driving-cell comparison, by up to 23.4 ps on its ``hclk``-timed ports (72 of 265 over the 20 ps bound), as Hand-off 4 found. Every other revision's read-back passed. The step stopped at that failure, so its bad cases were run afterwards in the same clone (``make handoff-readback-bad handoff-period-bad``), and they failed as required.

``csc_fast``
------------

From the run's report (``build/signoff/csc_fast``)::

   PASS  bench        16 of 16 items passed
   PASS  crossings    8 of 8 items passed
   PASS  coverage     5 of 5 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        42 of 42 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS csc_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

- Slack: setup +0.129 ns at the slow corner with ``clk`` at 8.0 ns and ``hclk`` at 11.5 ns, hold +0.057 ns at the fast corner.
- Bench: the twelve runs of release 1.2 at ``+period_ns=8.0``, 2,066 search cycles and 5 cycles from strobe to word. Coverage 100% of lines and branches. Mutants 96.7% of all and 100% of control; the survivor is ``en_ramp_q`` without its reset (``csc.sv`` line 355 of the patched copy), the survivor that every release has listed (``runs/bench_quality.rst``). The testbench is locked, so it gets no better test here.
- Power 14.42 mW on the workload, static IR drop 0.098% (1.18 mV).
- Recorded figures (``--record``): 41,350 cells in the grade's synthesis, wire length 3,343,131 um, 39,039 timed endpoints. They are committed in ``runs/signoff.csv`` (``05e35a2``), and the rows of the other revisions came out unchanged.
- Own checks (550 s): eight chains of 960 flops with 130 spare flops outside them, the four-state runs, flops behind clock gates 96.7%, standby power 13.7% of full load, utilization 50.51% at the floorplan, pins and the east pin record equal to the base's, every bad case failing as required. The final netlist is proved equal to release 1.2's patched RTL, and the swapped-gate case is not.
