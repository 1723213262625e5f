Extra DRC 6: the kit's extra rules on release 1.4's layouts
===========================================================

The kit's extra DRC rules ran on the final layouts of release 1.4 in the working build folder at ``2e7c2fa``, the three runs side by side from 01:50, beside Sign-off 12::

   make drc-extra DRC_DESIGN=csc DRC_EXTRA_DIR=build/signoff/drc_extra_csc
   make drc-extra DRC_DESIGN=csc_narrow DRC_EXTRA_DIR=build/signoff/drc_extra_csc_narrow
   make drc-extra DRC_DESIGN=csc_fast DRC_EXTRA_DIR=build/signoff/drc_extra_csc_fast

Each run's report names the final DEF that it read, and each equals the one that Sign-off 12 rebuilt from an empty folder. The GDS files differ from Sign-off 12's in their checksums, since the writer stamps the date into them, but were written from the same databases.

.. list-table::
   :header-rows: 1

   * - Revision
     - Final DEF
     - Time
     - Rules
     - Markers
   * - ``csc``
     - ``8f92148d72d372c5``
     - 8,180 s
     - 862
     - 0 in every part (``front``, ``back``, ``wells``, ``extra0`` to ``extra5``)
   * - ``csc_narrow``
     - ``addf4cb397e7192d``
     - 7,445 s
     - 862
     - 0 in every part
   * - ``csc_fast``
     - ``a4a55e21858c97f7``
     - 8,071 s
     - 862
     - 0 in every part

From the run of ``csc``::

   PASS  drc          3 of 3 items passed, 8180 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

The marker counts are the items in each part's marker database. The SRAMs are black boxes, and density and fill were not checked, as in the earlier runs.
