Extra DRC rules on the speed grade
==================================

The kit's extra DRC rules ran on the GDS of ``csc_fast`` with the configuration that ``mk/drc.mk`` derives since ``8b68d3e``, from 03:59 to 04:47::

   make drc-extra DRC_DESIGN=csc_fast DRC_EXTRA_DIR=build/drc_extra_fast

The run read the layout of final DEF ``0585a54c578fa01f`` (GDS ``f91e34f81bc65eb5``, written at 03:52). Sign-off exported that database by 03:59:18 and wrote the GDS that the deck checks by 04:04:54. The layout in ``build/csc_fast`` was built again twice while the deck ran, at 04:30 and at 04:42, so the input checksums in the run's report (final DEF ``65f91295368e6704``) were taken at its end and do not name the layout that was checked.

.. list-table::
   :header-rows: 1

   * - Revision
     - Final DEF
     - Time
     - Rules
     - Markers
   * - ``csc_fast``
     - ``0585a54c578fa01f``
     - 2,911 s
     - 862
     - 0 in every part (``front``, ``back``, ``wells``, ``extra0`` to ``extra5``)

From the run::

   PASS  drc          3 of 3 items passed, 2911 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

The marker counts are the items in each part's marker database.

Not checked
-----------

Density was not checked, and the SRAMs are black boxes, as in the earlier runs (``runs/drc_extra_3.rst``). No layout of ``csc_fast`` built after 03:52 has been checked with the extra rules.

Final layout
------------

The rules ran again on the final layout of the speed grade (final DEF ``31b2ebfd55bbc1f9``, Speed grade 2), copied to a folder of its own so that no later build could change it during the run, from 05:34 to 06:21::

   make drc-extra DRC_DESIGN=csc_fast DRC_LAYOUT=build/csc_fast_l13

.. list-table::
   :header-rows: 1

   * - Revision
     - Final DEF
     - Time
     - Rules
     - Markers
   * - ``csc_fast``
     - ``31b2ebfd55bbc1f9``
     - 2,849 s
     - 862
     - 0 in every part

The rule count is the number of categories in the parts' marker databases, and the marker count the number of items in them. The SRAMs are black boxes, and density was not checked, as for the other layouts.
