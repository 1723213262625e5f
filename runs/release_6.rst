Release run 6: csc_fast
=======================

``make release-fast`` ran ``signoff run signoff/csc_fast.toml --release --out build/release/csc_fast`` in the clone of Sign-off 10, moved to commit ``05e35a2`` (which adds Sign-off 10's figures of ``csc_fast`` to ``runs/signoff.csv``), on the layout that Sign-off 10 built (final DEF ``31b2ebfd55bbc1f9``), from 08:32 to 08:45.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    7 of 7 items passed, 18 s
   PASS  placement    3 of 3 items passed, 24 s
   PASS  bench        16 of 16 items passed, 28 s
   PASS  grid         7 of 7 items passed, 53 s
   PASS  antenna      1 of 1 items passed, 56 s
   PASS  parasitics   3 of 3 items passed, 69 s
   PASS  electrical   19 of 19 items passed, 70 s
   PASS  crossings    8 of 8 items passed, 71 s
   PASS  slack        42 of 42 items passed, 72 s
   PASS  corners      12 of 12 items passed, 73 s
   PASS  equiv        6 of 6 items passed, 83 s
   PASS  coverage     5 of 5 items passed, 121 s
   PASS  clocks       16 of 16 items passed, 129 s
   PASS  constrained  19 of 19 items passed, 129 s
   PASS  sdc          23 of 23 items passed, 129 s
   PASS  exceptions   3 of 3 items passed, 129 s
   PASS  macros       15 of 15 items passed, 130 s
   PASS  gatesim      24 of 24 items passed, 241 s
   PASS  power        4 of 4 items passed, 324 s
   PASS  routing      6 of 6 items passed, 372 s
   PASS  mutants      2 of 2 items passed, 382 s
   PASS  ir           2 of 2 items passed, 467 s
   PASS  lvs          12 of 12 items passed, 586 s
   PASS  drc          3 of 3 items passed, 591 s
   PASS  rtl          7 of 7 items passed, 678 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS csc_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

The run ends **SIGNOFF PASS** with 30 checks passed, the ``record`` check among them: its 19 figures lie within 2% of the row that Sign-off 10 recorded. As the release run notes, the kit's extra DRC rules are not part of it for a design of over 10,000 cells, and density was not checked. The extra rules ran on this layout in a run of their own (Extra DRC 5, 862 rules, no marker). The read-back of ``csc_fast``'s hand-off is not part of a release run, and its driving-cell comparison stays over its bound (Hand-off 4).
