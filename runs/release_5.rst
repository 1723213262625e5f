Release 1.2 runs
================

``make release-metal`` ran the release bars at commit ``8d43745``, in the clone of Sign-off 9 and on its layouts, one after the other, from 01:46 to 02:31::

   signoff run signoff/csc_spare.toml -D release=build/csc_doppler -D layout=build/csc_spare --release \
       --out build/release/csc_spare
   signoff run signoff/csc_metal.toml -D start=build/csc_spare -D layout=build/csc_metal --release \
       --out build/release/csc_metal
   signoff run signoff/csc_narrow_doppler.toml -D release=build/csc_narrow -D layout=build/csc_narrow_doppler --release \
       --out build/release/csc_narrow_doppler_1.2

During the ``csc_metal`` run the clone was moved to ``94dedfe``, whose changes since ``8d43745`` are records, documents and ``mk/drc.mk``. So the ``csc_narrow_doppler`` run read the same configurations, limits and recorded figures as the first two.

``csc_spare`` passed with nothing open, its recorded figures compared::

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=12.837 period_ns=8.695 setup_slack_ns=0.10346 ...
   SIGNOFF PASS csc_spare: 31 passed; not applicable: rebuilt, levels, faults

``csc_metal`` passed with nothing open, against the figures that Sign-off 9 recorded (``runs/signoff.csv``, ``8d43745``)::

   PASS  slack        42 of 42 items passed, 105 s
   PASS  equiv        6 of 6 items passed, 122 s
   PASS  frozen       8 of 8 items passed, 238 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_search_cycles=2066 bench_strobe_to_word_cycles=5 ... power_mw=12.844 period_ns=8.695 setup_slack_ns=0.10346 ...
   SIGNOFF PASS csc_metal: 31 passed; not applicable: rebuilt, levels, faults

``csc_narrow_doppler``, which release 1.2 ships as it stands, failed on its rerouted-net goal alone, as in release runs 1.1, ``runs/release_3.rst`` and ``runs/release_4.rst``::

   FAIL  goals        5 of 6 items passed, 0 s
           fail nets_rerouted: 510 (at most 350) [open: ...]
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL csc_narrow_doppler (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

``make release-metal`` ended with exit 0, since it judges the first two runs only.
