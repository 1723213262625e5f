Release 1.1
===========

The release bars were run on the ECO layouts of Sign-off 5 (commit ``b3a2279``), in the same build folder, from commit ``4ed4420``, which adds the figures that Sign-off 5 recorded. The two runs went one after the other, as ``make release-doppler`` runs them, 16 and 17 minutes::

   signoff run signoff/csc_doppler.toml -D release=build/csc -D layout=build/csc_doppler --release --out build/release/csc_doppler
   signoff run signoff/csc_narrow_doppler.toml -D release=build/csc_narrow -D layout=build/csc_narrow_doppler --release \
       --out build/release/csc_narrow_doppler

``csc_doppler`` passed with nothing open, and the record check compared every main figure with ``runs/signoff.csv``::

   signoff 1.6d: csc_doppler (block, ihp-sg13g2)
   PASS  slack        42 of 42 items passed, 140 s
   PASS  equiv        6 of 6 items passed, 162 s
   PASS  frozen       5 of 5 items passed, 274 s
   PASS  mutants      2 of 2 items passed, 416 s
   PASS  ir           2 of 2 items passed, 651 s
   PASS  lvs          12 of 12 items passed, 860 s
   PASS  drc          3 of 3 items passed, 879 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  rtl          7 of 7 items passed, 960 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS csc_doppler: 31 passed; not applicable: rebuilt, levels, faults

``csc_narrow_doppler`` failed the release on its rerouted-net goal, which a release run counts as failed where a sign-off run lists it as open, and passed every other check::

   signoff 1.6d: csc_narrow_doppler (block, ihp-sg13g2)
   PASS  slack        42 of 42 items passed, 123 s
   PASS  equiv        6 of 6 items passed, 160 s
   PASS  frozen       5 of 5 items passed, 261 s
   PASS  mutants      2 of 2 items passed, 462 s
   PASS  ir           2 of 2 items passed, 646 s
   PASS  lvs          12 of 12 items passed, 828 s
   PASS  drc          3 of 3 items passed, 841 s
   PASS  rtl          7 of 7 items passed, 936 s
   FAIL  goals        5 of 6 items passed, 0 s
           fail nets_rerouted: 510 (at most 350) [open: 510 against 350: ...]
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL csc_narrow_doppler (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

Release 1.1 is therefore ``csc_doppler`` alone, at commit ``4ed4420`` with the layout of ``b3a2279``. The slacks equal those of Sign-off 5 (``csc_doppler`` +0.104 ns setup and +0.057 ns hold). The kit's extra DRC rules ran on both ECO layouts in runs of their own (run record of the extra DRC rules on both ECO layouts). Density was not checked.
