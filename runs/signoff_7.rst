Sign-off 7: six revisions, csc_spare signed off, csc_metal without a layout
============================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran as one command at commit ``97ab9a1`` in a fresh clone, from 13:32 to 14:42, on 15 cores. It was not one command from an empty build folder: in the same clone, ``make synth layout narrow-layout csc-doppler-layout csc_narrow-doppler-layout`` had built the first four layouts at commit ``3bd0d53`` (11:00 to 11:18, from an empty build folder), and ``make csc-spare-layout`` had built ``csc_spare`` at ``97ab9a1`` (12:35 to 13:13). ``make signoff`` found their inputs' content unchanged and reused them. The four earlier layouts equal those of Sign-off 6.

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
     - SIGNOFF OPEN, 29 passed, open: goals (``nets_rerouted`` 510, at most 350)
   * - ``csc_spare``
     - ``b2d7a6f97d951fa1``
     - SIGNOFF PASS, 30 passed
   * - ``csc_metal``
     - none
     - SIGNOFF FAIL, 6 passed: no layout

The steps that failed::

   step layout csc_metal: 1 s, FAIL
   step feed points: 2 s, FAIL
   step sign-off csc_narrow_doppler: 719 s, FAIL
   step equivalence csc_metal: 37 s, FAIL
   step own checks csc_metal: 0 s, FAIL
   step sign-off csc_metal: 167 s, FAIL
   step clock checks: 22 s, FAIL
   step hand-off csc_metal: 0 s, FAIL
   step hand-off read-back: 339 s, FAIL

- ``layout csc_metal``: ``No rule to make target '/final.gds'``. ``mk/metal_layout.mk`` named its start layout through a variable that ``mk/spare.mk`` sets later in make's read order, so the metal script never ran (fixed in ``c5af772``; the script's own trials are in run record Metal ECO 1). Every ``csc_metal`` step after it failed for want of its files.
- ``feed points``: passed for the five revisions with a layout and failed on ``csc_metal``'s missing DEF.
- ``clock checks``: passed for the four earlier revisions; on ``csc_spare`` the own clock check stopped on the open outputs of the unused spares, which have no parasitics (``FAIL inputs: no parasitics for the net of spare_10_a21oi_1/Y``). The check now lets an unused spare's open output go without parasitics, as it does an unread input port, with a bad case where a spare drives a load without them (``clock_spare_loaded.tcl``), and its spare cases are numbered apart from a layout's own clusters (commits ``b12fab8`` to ``0c9b157``). ``make signoff-clock`` at ``0c9b157`` on the same layouts and parasitics then passed for all five revisions with a layout, every bad case failing as required, and failed only for ``csc_metal``::

     == check-clock csc_spare
     spares 130 unused spare flops, clock pin tied low and no arrival, left out
     PASS insertion delay, latest late arrival: 2.176 ns (at most 2.7 ns)
     PASS skew, latest late minus earliest early arrival: 0.491 ns (at most 0.6 ns)

- ``hand-off read-back``: passed for the five revisions with a hand-off (``csc_spare``: 265 port checks each at slow and fast, with and without the ramp, largest difference 10.9 ps) and failed on ``csc_metal``.

Every other step passed, among them the own checks of ``csc_spare`` (scan, gating, floorplan, standby power, four-state run, with the spare flops counted as the plan says) and the equivalence proofs of the earlier revisions.

csc_spare
---------

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  goals        6 of 6 items passed
          cells_added 1170 (at most 1170), cells_moved 0 (at most 0), nets_rerouted 325 (at most 910)
   PASS  mutants      29 of 30 caught, control 20 of 20
   figures: setup_slack_ns=0.103464 hold_slack_ns=0.056824 power_mw=12.837 cell_area_um2=942570
            wire_length_um=3.28602e+06

Against ``csc_doppler`` of the same run, setup slack is 0.3 ps lower (0.103748), hold slack 0.1 ps higher, cell area 17,690 um2 larger (the spares and tie cells) and full-load power 0.005 mW higher.

Record
------

The ``runs/signoff.csv`` rows that ``--record`` wrote in the clone were discarded there by a ``git checkout`` before they were copied. The rows of ``csc_spare`` come from a second run, ``signoff run signoff/csc_spare.toml --record`` on the same layout at ``a4b09f2`` (from 14:53), whose figures equal those above. The rows that the run wrote for ``csc_metal`` (bench figures and synthesis cell count only, from a failed run) are not committed. The rows of the four earlier revisions were unchanged by this run.
