Extra DRC rules on the base layout
==================================

Every sign-off run of ``csc`` so far left out the kit's extra DRC rules, because ``[decks] extra_rules`` is false in ``signoff/csc.toml`` and the deck check runs them on a design of over 10,000 cells only when that setting asks for it. A release leaves them out too. The extra rules are the kit's residual set: front-end widths, spacings and enclosures beyond the main set, latch-up distances (``LU.*``), metal endcap enclosure and minimum area (``M1.c1`` to ``M5.d``), via spacing in large arrays (``V1.b1`` to ``V4.b1``), fill shapes, metal slits and grid checks.

Run
---

The layout of the current base revision (``final.gds``, ``final.def`` and ``synth.v`` of the base build) was copied into ``build/drc/csc`` and checked with::

   make drc-extra BUILD=build/drc DRC_LAYOUT=build/drc/csc

The target writes ``build/drc/drc_extra/csc.toml``, a copy of the configuration with ``extra_rules = true`` that keeps its name and its included limits, and runs::

   signoff run build/drc/drc_extra/csc.toml -D layout=build/drc/csc --only drc --out build/drc/signoff/drc_extra

The committed configuration is unchanged, so regular runs still leave the extra rules out. The deck check splits the extra rules into six KLayout runs (``extra0`` to ``extra5`` in ``build/drc/signoff/drc_extra/drc``), each flat on one thread, and runs four at a time beside the main deck's three runs. The die is 2,026.08 x 1,349.46 um (2.73 mm2), so the main rules run in tiles.

Results
-------

The run started at 04:54 and ended at 06:33, 1 h 39 min in all (5,922 s for the check), at up to 3.9 GB. The comparison of the GDS with the database took until 05:04, when the deck runs began. The two longest parts ran for 88 and 83 minutes on one core each, and none of them reached the command's time-out (``patience = 4``).

.. list-table::
   :header-rows: 1

   * - Part
     - Rules
     - Time (s)
     - Markers
   * - ``extra0``
     - front end, contacts, resistors, devices, pads, seal ring
     - 5,301
     - 0
   * - ``extra1``
     - ``LU.a``
     - 1,037
     - 0
   * - ``extra2``
     - ``LU.d``
     - 1,334
     - 0
   * - ``extra3``
     - ``LU.d1``
     - 1,503
     - 0
   * - ``extra4``
     - ``LU.c``, ``LU.c1``
     - 5,005
     - 0
   * - ``extra5``
     - metal and via enclosure, area and array spacing, metal fill, slits
     - 937
     - 0
   * - main deck
     - front, back, wells (as in every sign-off run)
     - ended by 06:03
     - 0 counted

The finished parts report, for example::

   Rule LU.a: 0 error(s)
   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 1037.14 seconds

The check passed with no marker in any extra rule. The command printed::

   PASS  drc          3 of 3 items passed, 5922 s

Its ``report.json`` gives the deck item as ``ran 862 KLayout rules``, against 590 in a regular run, so the extra set added 272. Every ``extra*.lyrdb`` is empty. No rule fired, so no fix was needed and no row goes into ``signoff/pending``.

Windows
-------

While the whole run went on, the kit's extra deck was also run alone on five windows of about 0.05 to 0.09 mm2 cut from the checked GDS (west pins, south pins, north-east corner, the channel between ``u_map0`` and ``u_map1``, and part of ``u_hit``), at 100 to 220 s each. Every marker there lay within 1 um of a window edge, where the cut leaves partial cells and wires, and none lay inside. The whole run above supersedes this sample.

Main deck markers between the abutted SRAMs
-------------------------------------------

The main deck's reports hold 1,292 ``M2.b`` markers (Metal2 space 0.21 um) and 258 ``NW.b1`` markers (PWell width 1.8 um between NWells of different nets) along y = 832.08 um, where ``u_map2`` abuts ``u_map1``. The base sign-off run has the same markers. The check counts none of them (``drc_violations`` is 0), since they lie inside the outlines of the kit's SRAMs, which it takes as black boxes. The deck itself flags them because the checked GDS holds the SRAMs' layout. The Metal2 of each SRAM comes within 0.025 um of its outline, so the two SRAMs' Metal2 stand 0.05 um apart, and their NWells meet at the shared edge. The fix is a gap of at least 1.8 um between ``u_map1`` and ``u_map2`` in the macro placement.

The macro placement now leaves one row (3.78 um) between the two banks (commit 18e792d). The base rebuilt with it was judged with ``--only slack,electrical,routing,antenna,drc``, which passed, and the main deck's reports then held no marker at all::

   back.lyrdb {}     front.lyrdb {}     wells.lyrdb {}

against ``back.lyrdb {'M2.b': 1292}`` and ``wells.lyrdb {'NW.b1': 258}`` on the layout before. The marker counts come from the categories of the deck's report files, which the check does not judge inside the macros. The extra rules were not run again on the rebuilt layout.

Not checked
-----------

Density was not checked (``[decks] density`` is not set), and the layout has no fill, so the fill rules had no shapes to judge. The insides of the kit's SRAMs are black boxes to the deck check, as in every run.
