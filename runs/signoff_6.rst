Sign-off 6: all four revisions from a clean checkout, with the two new bench runs and the ramp read-back
=======================================================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran as one command in a fresh clone of commit ``02ae9d6`` with an empty build folder and an empty ``HOME``, on 15 cores, from 03:30 to 04:57. The run differs from Sign-off 5 in the bench runs ``parallel_lane`` and ``seed_change``, which every revision's coverage and mutant checks now play as an extra bench, in the read-back of the timing models with a ramp (run record Hand-off 3), and in the ECO's input sum. The layouts are those of Sign-off 5, and ``--record`` left ``runs/signoff.csv`` unchanged.

.. list-table::
   :header-rows: 1

   * - Revision
     - Final DEF, sha256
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
     - SIGNOFF OPEN, 29 passed, open: goals

Each DEF equals that of Sign-off 5, and so do the 17 recorded figures of each revision. ``make signoff`` ended with ``Error 1``, since the narrow ECO revision is not signed off::

   step sign-off csc_doppler: 1114 s, pass
   step sign-off csc_narrow_doppler: 1105 s, FAIL
   step clock checks: 15 s, pass
   step hand-off read-back: 354 s, pass

Every other step passed, the equivalence proofs and own checks of all four revisions included. The log holds no make warning of overriding recipes. The narrow ECO revision's run::

   OPEN  goals        5 of 6 items passed, 0 s
           fail nets_rerouted: 510 (at most 350) [open: 510 against 350: ...]

Bench and mutants
-----------------

The bench check passed 16 of 16 items on every revision. It plays the twelve runs of ``design.json``, and the two new runs are played by coverage and by the mutant check, which needs every run to pass without a mutant. The default draw gave the same result on all four revisions: 29 of 30 mutants caught (96.7%) and 20 of 20 control mutants, with the known survivor ``en_ramp_q`` (15 on the release, 16 on the patched copy). Lines and branches are covered to 100%. The draw of seed 2 was not part of this run (its figures are in ``runs/doppler_bench.rst``).

Read-back
---------

.. list-table::
   :header-rows: 1

   * - Revision
     - Port checks
     - Driving cells, slow / fast
     - Ramp, slow / fast
   * - ``csc``
     - 252
     - 10.9 / 10.9 ps
     - 5.8 / 1.4 ps
   * - ``csc_narrow``
     - 252
     - 18.3 / 17.1 ps
     - 3.4 / 2.2 ps
   * - ``csc_doppler``
     - 265
     - 10.9 / 10.9 ps
     - 5.8 / 1.4 ps
   * - ``csc_narrow_doppler``
     - 265
     - 18.3 / 17.1 ps
     - 3.4 / 2.2 ps

Each abstract routed all 287 pins in its top-level floorplan without a violation. The own clock check read skew 0.380, 0.411, 0.494 and 0.595 ns on the four revisions, as in Sign-off 5.

Beside this run, ``.ci/run`` with an empty ``HOME`` in a fresh clone of ``02ae9d6`` ended with ``ci: 16 passed, 0 failed``.

Not run: the release runs, since no layout changed after Sign-off 5 and release 1.1 stands at ``4ed4420``, and the kit's extra DRC rules, which ran on the released layouts (``runs/drc_extra_2.rst``) and on these two ECO layouts (``runs/drc_extra_3.rst``).
