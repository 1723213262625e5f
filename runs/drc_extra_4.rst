Extra DRC rules on the layouts of release 1.2
=============================================

The kit's extra DRC rules ran on the GDS of ``csc_spare`` and ``csc_metal`` of Sign-off 9 (final DEF ``b2d7a6f97d951fa1`` and ``04f95a6116d51ed3``), with the configurations that ``mk/drc.mk`` derives since ``94dedfe``. They ran side by side in the Sign-off 9 clone, each with an output folder of its own, from 02:06 to 02:52::

   make drc-extra DRC_DESIGN=csc_spare BUILD=/var/cache/csc-drc4/csc_spare DRC_LAYOUT=build/csc_spare
   make drc-extra DRC_DESIGN=csc_metal BUILD=/var/cache/csc-drc4/csc_metal DRC_LAYOUT=build/csc_metal

.. list-table::
   :header-rows: 1

   * - Revision
     - Time
     - Rules
     - Markers
   * - ``csc_spare``
     - 2,757 s
     - 862
     - 0 in every part (``front``, ``back``, ``wells``, ``extra0`` to ``extra5``)
   * - ``csc_metal``
     - 2,754 s
     - 862
     - 0 in every part

From each run::

   PASS  drc          3 of 3 items passed
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

The marker counts are the items in each part's marker database. Density was not checked, and the SRAMs are black boxes, as in the earlier runs (``runs/drc_extra_3.rst``).
