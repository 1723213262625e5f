Release 1.2 runs, second round
==============================

Release 1.2 is not cut: ``csc_metal`` is not signed off (run records Metal ECO 2 and Sign-off 8), so no release run was made on it. The release bars were run again on the two other revisions of release 1.2, on the layouts of Sign-off 7 and 8, in that run's clone at commit ``6deb3e8``, one after the other, 18:48 to 19:14, while ``make csc-metal-layout`` built ``csc_metal`` (no other sign-off run went beside them)::

   signoff run signoff/csc_narrow_doppler.toml -D release=build/csc_narrow -D layout=build/csc_narrow_doppler --release \
       --out build/release/csc_narrow_doppler_1.2
   signoff run signoff/csc_spare.toml -D release=build/csc_doppler -D layout=build/csc_spare --release \
       --out build/release/csc_spare

``csc_narrow_doppler``, which release 1.2 is to ship as it stands, failed on its rerouted-net goal alone, as in release runs 1.1 and ``runs/release_3.rst``::

   FAIL  goals        5 of 6 items passed, 0 s
           fail nets_rerouted: 510 (at most 350) [open: ...]
   PASS  record       19 of 19 items passed, 0 s
   figures: ... setup_slack_ns=0.18288 hold_slack_ns=0.036932 ...
   SIGNOFF FAIL csc_narrow_doppler (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

``csc_spare`` passed with nothing open, its recorded figures compared::

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=12.837 ... setup_slack_ns=0.10346 hold_slack_ns=0.056824 ...
   SIGNOFF PASS csc_spare: 31 passed; not applicable: rebuilt, levels, faults
