Extra DRC rules on both ECO layouts of release 1.1
==================================================

The kit's extra DRC rules ran on the GDS of both ECO revisions, ``csc_doppler`` and ``csc_narrow_doppler``, as the script of commit ``5bb72b4`` builds them, each with its own output folder and side by side::

   make drc-extra DRC_DESIGN=csc_doppler BUILD=/var/cache/csc-drc3/csc_doppler \
       DRC_LAYOUT=<build>/csc_doppler DRC_RELEASE=<build>/csc
   make drc-extra DRC_DESIGN=csc_narrow_doppler BUILD=/var/cache/csc-drc3/csc_narrow_doppler \
       DRC_LAYOUT=<build>/csc_narrow_doppler DRC_RELEASE=<build>/csc_narrow

``<build>`` was the build folder of a clean ``make signoff`` of commit ``2f3b8f0``, which was stopped after its layouts and two sign-off runs because two proofs of the ECO revisions removed each other's source sum (fixed in ``b3a2279``). Sign-off 5 (``runs/signoff_5.rst``) then built the same layouts from ``b3a2279``: the final DEF of each ECO revision has the same sha256 in both builds (``175dd3ef9ad39441`` and ``668321b67791fc7e``), and the GDS files differ only in the date fields of their library and cell headers (record by record, 7,990,710 and 8,064,055 records).

Results
-------

.. list-table::
   :header-rows: 1

   * - Revision
     - Time
     - Rules
     - Markers
   * - ``csc_doppler``
     - 3,300 s
     - 862
     - 0 in every part (``front``, ``back``, ``wells``, ``extra0`` to ``extra5``)
   * - ``csc_narrow_doppler``
     - 2,873 s
     - 862
     - 0 in every part

From the narrow ECO run::

   PASS  drc          3 of 3 items passed, 2873 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

Neither run reached the command's time-out, and no marker needed a fix.

Not checked
-----------

As on the released layouts (run record of the extra DRC rules on both released layouts): density was not checked, since the block is delivered unfilled (integration notes, Fill), and the SRAMs are black boxes to the deck.
