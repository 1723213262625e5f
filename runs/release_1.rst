Release 1.0
===========

The release bars were run on the layouts of Sign-off 3 (commit f8130e4), in the same build folder, from commit 92e677e, which adds the figures that Sign-off 3 recorded. ``make release`` ran one configuration after the other, 47 minutes in all::

   signoff run signoff/csc.toml --release --out build/release/csc
   signoff run signoff/csc_narrow.toml --release --out build/release/csc_narrow

Both passed with nothing open, and the record check compared every main figure with ``runs/signoff.csv``::

   signoff 1.6d: csc (block, ihp-sg13g2)
   PASS  slack        42 of 42 items passed, 173 s
   PASS  mutants      2 of 2 items passed, 769 s
   PASS  ir           2 of 2 items passed, 977 s
   PASS  drc          3 of 3 items passed, 1288 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          12 of 12 items passed, 1294 s
   PASS  rtl          7 of 7 items passed, 1443 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS csc: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff 1.6d: csc_narrow (block, ihp-sg13g2)
   PASS  slack        42 of 42 items passed, 172 s
   PASS  equiv        6 of 6 items passed, 195 s
   PASS  frozen       4 of 4 items passed, 359 s
   PASS  mutants      2 of 2 items passed, 631 s
   PASS  ir           2 of 2 items passed, 951 s
   PASS  drc          3 of 3 items passed, 1214 s
   PASS  lvs          12 of 12 items passed, 1221 s
   PASS  rtl          7 of 7 items passed, 1358 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS csc_narrow: 31 passed; not applicable: rebuilt, levels, faults

The slacks equal those of Sign-off 3 (``csc`` +0.104 ns setup and +0.057 ns hold, ``csc_narrow`` +0.191 ns and +0.035 ns). A release leaves out the kit's extra DRC rules at this size and does not count the bench runs of an extra bench, which the project has none of. Density was not checked.
