Sign-off 4: all four revisions from a clean checkout, first ECO layouts
=====================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran as one command in a fresh clone of commit 1c3dff5 with an empty build folder. It built the two released revisions and, for the first time in one run, the two ECO revisions of release 1.1 (``csc_doppler`` and ``csc_narrow_doppler``), ran one sign-off for each, the own checks, the equivalence proofs of the ECO netlists, the clock checks and the four hand-offs with their read-back. The build folder of this run was lost with its machine; the figures below were taken from its log and reports before that, and ``runs/signoff.csv`` holds the rows that it recorded (commit 078cc88). The ECO layouts of this run had the same final DEF checksums as the development builds of the same commit.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Time of the sign-off run (s)
   * - ``csc``
     - SIGNOFF PASS
     - 1,665
   * - ``csc_narrow``
     - SIGNOFF PASS
     - 1,843
   * - ``csc_doppler``
     - SIGNOFF PASS, 30 passed
     - 1,752
   * - ``csc_narrow_doppler``
     - SIGNOFF OPEN, 28 passed; open: ``clocks`` (slew) and ``goals`` (``nets_rerouted``)
     -

.. list-table:: Figures of the ECO revisions
   :header-rows: 1

   * - Figure
     - ``csc_doppler``
     - ``csc_narrow_doppler``
   * - setup slack, slow corner
     - +0.104 ns
     - +0.183 ns
   * - hold slack, fast corner
     - +0.057 ns
     - +0.037 ns
   * - clock-pin slew, typical corner (limit 150 ps)
     - 93 ps
     - 195.3 ps at 11 clock pins of new FIFO flops
   * - insertion delay and skew, own clock check (limits 2.7 and 0.6 ns)
     - 2.182 ns, 0.500 ns
     - 2.353 ns, 0.703 ns (fail)
   * - static IR drop, worst rail
     - 0.0839%
     - 0.0879%
   * - cells added, removed, moved (goals 350, -, 0)
     - 201, 13, 0
     - 296, 13, 0
   * - nets rerouted (goal 350)
     - 347
     - 679 (fail)
   * - mutants caught
     - 96.7%
     - 96.7%

Steps
-----

The released revisions' own checks, every equivalence proof, the clock checks of three revisions, the four hand-offs and the read-back (265 port checks, at most 17.1 ps apart) passed. Three steps failed:

- own checks ``csc_doppler``: the two ECO revisions' own checks ran side by side and both rewrote the patch script of the ECO at once. Fixed in f59a9f5: the own checks no longer rebuild the layout chain, and the patch is written under a name of its own. Run again on the same layout after the fix: standby 13.9% (limit 15%), scan 959 to 960 flops a chain, balanced, four-state, gating 98.3%, utilization and pins pass.
- own checks ``csc_narrow_doppler``: the standby check ran the bench with the release's cases, which fail 12 records of the new format. Fixed in 1602109: it runs the patched copy's cases, as sign-off's bench does; run again, standby 14.0%, pass, and its bad case fails as it must.
- clock check ``csc_narrow_doppler``: skew 0.703 ns against 0.6 ns, since the strong clock buffers of the far FIFO registers arrive late.

The narrow ECO revision's open items were traced after this run to the clock nets that the new registers joined (``runs/doppler_eco.rst``) and changed in 5bb72b4; Sign-off 5 (``runs/signoff_5.rst``) is the run of the changed script.
