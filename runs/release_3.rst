Release 1.2 runs
================

Release 1.2 is not cut, since ``csc_metal`` has no layout (run record Metal ECO 1). The release bars were run on the two revisions of it that have a layout, the layouts of Sign-off 7, in the clone of that run, from commit ``a983123``, which adds ``csc_spare``'s recorded figures. The two runs went one after the other, as ``make release-metal`` runs them, 15:07 to 15:37::

   signoff run signoff/csc_spare.toml -D release=build/csc_doppler -D layout=build/csc_spare --release \
       --out build/release/csc_spare
   signoff run signoff/csc_narrow_doppler.toml -D release=build/csc_narrow -D layout=build/csc_narrow_doppler --release \
       --out build/release/csc_narrow_doppler_1.2

``csc_spare`` passed with nothing open, and the record check compared every main figure with ``runs/signoff.csv``::

   signoff 1.6d: csc_spare (block, ihp-sg13g2)
   PASS  slack        42 of 42 items passed, 122 s
   PASS  equiv        6 of 6 items passed, 149 s
   PASS  frozen       4 of 4 items passed, 224 s
   PASS  mutants      2 of 2 items passed, 436 s
   PASS  drc          3 of 3 items passed, 716 s
   PASS  lvs          12 of 12 items passed, 717 s
   PASS  rtl          7 of 7 items passed, 795 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS csc_spare: 31 passed; not applicable: rebuilt, levels, faults

``csc_narrow_doppler``, which release 1.2 is to ship as it stands, failed the release on its rerouted-net goal alone, as in release run 1.1, on the same layout (final DEF ``668321b67791fc7e``)::

   signoff 1.6d: csc_narrow_doppler (block, ihp-sg13g2)
   PASS  slack        42 of 42 items passed, 95 s
   PASS  frozen       5 of 5 items passed, 249 s
   PASS  lvs          12 of 12 items passed, 900 s
   PASS  drc          3 of 3 items passed, 897 s
   PASS  rtl          7 of 7 items passed, 1000 s
   FAIL  goals        5 of 6 items passed, 0 s
           fail nets_rerouted: 510 (at most 350) [open: 510 against 350: ...]
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL csc_narrow_doppler (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

No release run was made for ``csc_metal``.
