Extra DRC rules on both released layouts
========================================

The kit's extra DRC rules had run once, on a base layout older than the row between ``u_map1`` and ``u_map2`` (run record of the extra DRC rules), and never on the narrow revision. They were run on the GDS of both release 1.0 layouts, as Sign-off 3 built them from commit ``f8130e4``, each with its own output folder and side by side::

   make drc-extra BUILD=/var/cache/csc-drc/base DESIGN=csc DRC_LAYOUT=<release build>/csc
   make drc-extra BUILD=/var/cache/csc-drc/narrow DESIGN=csc_narrow DRC_LAYOUT=<release build>/csc_narrow \
       DRC_BASE=<release build>/csc

The first attempt ran without the extra rules. ``mk/drc.mk`` still derived its copy of the configuration by switching ``extra_rules`` in ``signoff/csc.toml``, where that setting no longer stands since the common part was split out. The target now derives the common part too (commit ``712895b``), and a stale derived file of the first attempt was removed before the runs below. Both runs report 862 rules, against the 272 extra rules and the main deck counted separately in the first record.

Results
-------

.. list-table::
   :header-rows: 1

   * - Revision
     - Time
     - Rules
     - Markers
   * - ``csc``
     - 6,355 s
     - 862
     - 0 in every part (``front``, ``back``, ``wells``, ``extra0`` to ``extra5``)
   * - ``csc_narrow``
     - 5,731 s
     - 862
     - 0 in every part

From the base run::

   PASS  drc          3 of 3 items passed, 6355 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

The two longest parts, ``extra0`` (front end, devices) and ``extra4`` (latch-up distances), ran until the end. Neither run reached the command's time-out. No marker needed a fix, so the released layouts stand as they are.

Not checked
-----------

Density was not checked, since the block is delivered unfilled (integration notes, Fill). The SRAMs are black boxes to the deck. The two ECO layouts of release 1.1 did not get this run before the release record was written (README, what is open).
