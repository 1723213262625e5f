Sign-off 9: six revisions, csc_metal signed off
===============================================

``make signoff SIGNOFF_FLAGS=--record`` ran as one command at commit ``aa3b871`` in the clone of Sign-off 7 and 8, from 00:19 to 01:46, on 15 cores. It was not one command from an empty build folder. Make found the inputs' content of the first five layouts unchanged since Sign-off 7 and reused them. ``csc_metal`` had been built in the same clone just before, by ``make csc-metal-layout`` at ``187c3ba`` (23:23 to 00:19, ``runs/metal_3.rst``). Commit ``aa3b871`` only removes ``csc_metal``'s row from ``signoff/pending``.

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
     - ``04f95a6116d51ed3``
     - **SIGNOFF PASS**, 30 passed

The first five final DEF files and their verdicts are those of Sign-off 8.

``csc_metal``
-------------

From the run's report (``build/signoff/csc_metal``)::

   PASS  antenna      1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  frozen       8 of 8 items passed
   PASS  power        4 of 4 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF PASS csc_metal: 30 passed; not applicable: rebuilt, levels, faults, record

- Goals: cells added, removed, resized and moved 0 (at most 0 each), nets rerouted 45 (at most 56). The bench goals give 2,066 search cycles and 5 cycles from strobe to Doppler word, and the die area goal the die of ``csc_spare`` (2,734,114 um2, recorded as 2.73411e6).
- Slack: setup +0.103 ns (the ``hresetn`` synchronizer, as in ``csc_spare``), hold +0.057 ns. The read path of bit 6 is at +0.616 ns (``runs/metal_3.rst``).
- Frozen against ``csc_spare``'s final DEF: base layers, pins, pin order, outline, and TopMetal1, TopVia1, TopMetal2 and TopVia2.
- Recorded figures (``--record``): power 12.844 mW, wire length 3,295,570 um, 39,007 timed endpoints, 41,328 cells in the patched copy's synthesis. They are committed in ``runs/signoff.csv`` (``8d43745``).

Other steps for ``csc_metal``:

- ``equivalence csc_metal`` (``make metal-equivalence metal-equivalence-bad METAL_SPARES=1`` on the routed netlists of ``csc_spare`` and ``csc_metal``): netlist proof against the patched copy's synthesis, exit 0; release proof, exit 0, 8,768 registers paired and 2 unpaired on each side as expected; netlist bad case, release bad case and the untied scan data case fail, as required.
- ``own checks csc_metal`` (584 s): eight chains of 960 flops, shifted through, with both new flops in use and 128 spare flops outside the chains with every input tied low; flops behind clock gates 96.7%; standby power 13.9% of full load; floorplan and pins as in ``csc_spare``; the four-state runs; each bad case failed as required.
- Clock check on sign-off's parasitics: insertion delay 2.180 ns, skew 0.495 ns (at most 2.7 and 0.6 ns).

Steps that failed
-----------------

From ``build/signoff/steps.txt``::

   step sign-off csc_narrow_doppler: 800 s, FAIL
   step hand-off csc_metal: 10 s, FAIL

- ``sign-off csc_narrow_doppler``: OPEN on its listed goal alone, which make counts as not signed off, as in Sign-off 6 to 8.
- ``hand-off csc_metal``: the excerpt step said ``final.def is not the file that sign-off read`` and stopped. ``csc_metal``'s sign-off reads two files named ``final.def``: its own layout and ``csc_spare``'s, which is the start of its frozen table. The excerpt looked the handed files up by file name alone and found ``csc_spare``'s hash. Commit ``c839a80`` looks each file up by its path. After it, in the same clone and on the same sign-off report, ``make handoff-csc_metal handoff-excerpt-bad`` passed: the excerpt names ``final.def`` (sha256 ``04f95a6116d51ed3``) and ``final.gds`` (``7fc0913cbb95fac0``) as the signed-off files, and the bad case (another layout's file) still fails. ``make handoff-readback-csc_metal`` then passed on the new hand-off: 265 port checks at each corner, largest difference 10.8 ps (slow) and 10.9 ps (fast) with the driving cell, and 5.9 ps and 1.4 ps with a ramp; the abstract read back with 287 pins, 0 unrouted and 0 violations.

Every other step passed: the own checks and equivalence proofs of all six revisions, the clock checks, the other five hand-offs, and the read-back of every hand-off that had been written (500 s).
