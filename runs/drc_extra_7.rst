Extra DRC 7: the kit's extra rules on release 1.5's layouts
===========================================================

The kit's extra DRC rules ran on the final layouts of release 1.5 in the working build folder at ``af47123``, the three runs side by side from 08:28, beside Sign-off 13::

   make drc-extra DRC_DESIGN=csc DRC_EXTRA_DIR=build/signoff/drc_extra_csc
   make drc-extra DRC_DESIGN=csc_narrow DRC_EXTRA_DIR=build/signoff/drc_extra_csc_narrow
   make drc-extra DRC_DESIGN=csc_fast DRC_EXTRA_DIR=build/signoff/drc_extra_csc_fast

Each run's report names the final DEF that it read, and each equals the one that Sign-off 13 rebuilt from an empty folder.

.. list-table::
   :header-rows: 1

   * - Revision
     - Final DEF
     - Time
     - Rules
     - Markers
   * - ``csc``
     - ``df62f8ca13cf2456``
     - 8,512 s
     - 862
     - 0 in every part (``front``, ``back``, ``wells``, ``extra0`` to ``extra5``)
   * - ``csc_narrow``
     - ``26e7dcf1c9bce2f3``
     - 7,749 s
     - 862
     - 0 in every part
   * - ``csc_fast``
     - ``68d6e838e5af6a58``
     - 8,605 s
     - 862
     - 0 in every part

From the run of ``csc``::

   PASS  drc          3 of 3 items passed, 8512 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

The marker counts are the items in each part's marker database. The SRAMs are black boxes, and density and fill were not checked, as in the earlier runs.
