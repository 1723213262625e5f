Sign-off 8: six revisions, csc_metal routed and not signed off
===============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran as one command at commit ``ef8eb2a`` in the clone of Sign-off 7, from 19:27 to 20:49, on 15 cores. It was not one command from an empty build folder: make found the inputs' content of the first five layouts unchanged since Sign-off 7 and reused them, and ``csc_metal`` had been built in the same clone by ``make csc-metal-layout`` at ``6deb3e8`` (18:47 to 19:27, run record Metal ECO 2), whose inputs ``ef8eb2a`` leaves as they were.

.. list-table::
   :header-rows: 1

   * - Revision
     - Final DEF, sha256
     - Verdict
   * - ``csc``
     - ``be99dc1b232c07dc``
     - SIGNOFF PASS
   * - ``csc_narrow``
     - ``34c541da6a0bc965``
     - SIGNOFF PASS
   * - ``csc_doppler``
     - ``175dd3ef9ad39441``
     - SIGNOFF PASS
   * - ``csc_narrow_doppler``
     - ``668321b67791fc7e``
     - SIGNOFF OPEN, open: goals (``nets_rerouted`` 510, at most 350)
   * - ``csc_spare``
     - ``b2d7a6f97d951fa1``
     - SIGNOFF PASS
   * - ``csc_metal``
     - ``5298f87e08ea918e``
     - SIGNOFF FAIL, 29 passed, failed: slack (one endpoint, -0.354 ns)

Setup and hold slack of the earlier revisions equal those of Sign-off 7 (``csc`` and ``csc_doppler`` +0.104/+0.057 ns, ``csc_narrow`` +0.191/+0.035 ns, ``csc_narrow_doppler`` +0.183/+0.037 ns, ``csc_spare`` +0.103/+0.057 ns).

The steps that failed (``build/signoff/steps.txt``)::

   step equivalence csc_metal: 10 s, FAIL
   step sign-off csc_narrow_doppler: 753 s, FAIL
   step sign-off csc_metal: 715 s, FAIL
   step hand-off csc_metal: 8 s, FAIL

- ``sign-off csc_narrow_doppler``: OPEN on its listed goal alone, which make counts as not signed off, as in Sign-off 6 and 7.
- ``sign-off csc_metal``: every check but ``slack`` passed, ``frozen`` (8 of 8), ``goals`` (8 of 8: no cell added, removed, resized or moved, 46 nets rerouted against at most 56), ``electrical``, ``equiv``, ``drc``, ``lvs``, ``antenna`` and ``routing`` among them. ``slack`` failed on one endpoint, the new read term of bit 6 (run record Metal ECO 2).
- ``equivalence csc_metal``: the release proof paired the spare flops taken into use with their tied selves; after the fix of ``a2eac7c`` it ends undecided (run record Metal ECO 2). The netlist proof and both bad cases behaved as required.
- ``hand-off csc_metal``: the excerpt step refuses a layout that is not signed off, so no hand-off of ``csc_metal`` was written.

Every other step passed: the own checks of all six revisions (``csc_metal``'s in 471 s: scan with both new flops in chains 3 and 4, gating, floorplan, standby power, four-state run), the equivalence proofs of the earlier revisions, the clock checks, and the hand-off of the other five. The hand-off read-back step passed (463 s) on the hand-offs that were written; ``csc_metal`` had none.

Record
------

``--record`` wrote the 17 figures of ``csc_metal`` to ``runs/signoff.csv`` in the clone. They come from a run that did not pass and are not committed. The rows of the other revisions were unchanged.
