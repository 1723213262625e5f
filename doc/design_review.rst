Design review
=============

The plan was reviewed against the requirements before the RTL was written, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across the block edge and the corners, the clock and power plans, and the hazards of the design itself. A second reading of the plan found three more cases (rows 12 to 14). Rows 15 to 17 are changes made during implementation that alter the architecture, each worked through the same way before it was accepted. Rows 18 to 24 come from the review of the narrow revision's floorplan, given only the requirements and the plan, before any narrow layout was made. Rows 25 and 26 are floorplan changes that later runs forced, worked through the same way. Rows 27 to 31 come from the review of the Doppler record change of release 1.1, given the requirements, the plan and the change, before the patch was written. Each row gives the failing case, its severity, the change made and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Change
     - Covered by
   * - 1
     - ``syn_ready`` and ``dop_tready`` registered at the pin. With ready held high the valid flag stays up for one cycle after the transfer, so the word is taken twice, or it is lost if valid falls early.
     - serious
     - Both ready inputs drive the hold select of their output registers directly. That leaves 4.0 ns for ``syn_ready`` and 4.5 ns for ``dop_tready`` inside the block.
     - bench run ``test=backpressure`` (random ready, every word and record counted once); port timing in sign-off
   * - 2
     - Peak rule "greater than both neighbours". A flat run of equal counts, or two slots saturated at 255, offers nothing, so the strongest interferer gets no lane.
     - serious
     - A counter qualifies when it exceeds the counter of the previous start slot and is at least the one of the next, so a plateau offers exactly its first slot.
     - model tests ``test_trackmap``; track map unit bench (plateau, saturation and edge cases); bench run ``test=peaks`` (plateau and saturated pair)
   * - 3
     - Bins counted from the strobe ignore the filter delay (about 6 outputs) and span (12 outputs), so hits land late and leak into the next bin. The delay line also carries the previous window's samples into the first outputs.
     - serious
     - Counting starts at the strobe plus a programmable receive-path latency, a settle count (default 12) is left out of every dwell, the delay line is cleared at window start, and a dwell holds at least 3 outputs.
     - model tests ``test_sense``; bench run ``test=bins``
   * - 4
     - A track parallel to a candidate has no reciprocal. Any finite table entry scores a full-length collision as zero, so the worst candidate can win.
     - serious
     - Software writes a reserved code (0x8000) for parallel pairs, which collide when the frequency offset at chirp start lies within the receive bandwidth. Large reciprocals saturate, and a collision is the overlap of the in-band interval with the active window.
     - model tests ``test_search``; search unit bench, vector set ``search_parallel``; bench run ``test=tracks`` (parallel and one-step-off tracks)
   * - 5
     - A vote on a single-port macro is a read and a write, so a hit costs 16 port cycles per bank, not 8. With one output per dwell a dense window leaves milliseconds of votes, and AHB reads of the map wait behind them.
     - serious
     - 16 cycles are counted, a dwell holds at least 3 outputs so that voting keeps pace with the window, every schedule leaves one bank cycle in 9 to the bus, and the longest wait is stated.
     - bench run ``test=bus_wait`` (longest AHB wait measured while the engine uses the banks); bus unit bench (wait states at the longest unit port wait)
   * - 6
     - Toggle request and acknowledge with separate resets. After ``rst_n`` alone the core replays a write that the master was told had failed, and after ``hresetn`` alone the core sees a new request made of reset values.
     - serious
     - Four-phase level handshake with both levels reset to idle. Each side holds its level low while it sees the other domain in reset, and each reset lasts long enough to clear the handshake.
     - bench runs ``test=reset_core``, ``test=reset_ahb`` and ``test=reset_both`` (reset in every cycle of a transfer, access in the first cycle after release); bus unit bench (each reset alone and both together at minimum length, 300 start points across a write)
   * - 7
     - Doppler record sent together with ``syn_valid``. A ``dop_tready`` stall longer than a chirp forces a missed 6-cycle latency, a withdrawn record or a silent loss.
     - serious
     - A 4-record FIFO sits in front of ``dop_``. A record that finds it full is dropped, counted and flagged with ``irq``. A strobe while a word is pending is counted and flagged the same way.
     - bench run ``test=backpressure`` (Doppler stall past two strobes, synthesizer stall past the next strobe)
   * - 8
     - The five-high macro column with 70 um channels (1,166.7 um) does not fit the 1,163 to 1,173 um core that 31,000 to 32,000 instances give, and the fallback place for ``u_hit`` lies under the column.
     - serious
     - Channels are (H - 956.7 um)/3 for a core height H, at least 60 um, which holds from a 1,137 um core. A shorter core needs another arrangement and a new review.
     - floorplan script and the floorplan check in CI
   * - 9
     - Enable flops clocked early from the trunk beside the root-level gates. The path into them from the frame-control register has about 2 ns of skew against a 0.6 ns target.
     - serious
     - Each enable flop stays beside its gate as a balanced leaf of the ungated tree. The enable then still reaches the gate about 5 ns before its setup edge.
     - clock tree run (skew and gating checks)
   * - 10
     - A peak pass that offers every counter. 32 counters per word pair cannot enter the track list in about 1,030 cycles within the 3,000-instance budget.
     - serious
     - Two insertions a cycle into a list of ``LANES`` entries, with offers limited by the neighbour rule. Row 14 revises how many offers a word may make.
     - model tests ``test_trackmap``; trial synthesis count of the track map
   * - 11
     - Read slack quoted as 1.5 ns, with one clock-to-output range for every macro. The 512x64 macro leaves 1.0 to 1.3 ns with derate and the scan flop's setup. The 256x48 and 256x16 macros are faster.
     - minor
     - Figures corrected. Read data still goes only to a capture register beside the macro.
     - placed timing report of the macro read paths
   * - 12
     - One dropped Doppler record misaligns every later record. The record holds only jitter, offset and phase and the port has no index, so after a drop Doppler processing deskews every later chirp with the next chirp's values.
     - serious
     - The record carries the chirp index and a frame parity bit, so the receiver can detect a gap and realign.
     - bench run ``test=backpressure`` (index and parity checked across a drop)
   * - 13
     - An AHB write in the first cycle after ``hresetn`` rises is lost. A release synchronizer keeps the slave in reset for two more cycles, while the fabric's default slave completes the address phase.
     - serious
     - ``hresetn`` is released synchronously to ``hclk``, as AHB requires of the fabric, and resets the AHB-side registers directly. Its release is timed as an ``hclk`` input with recovery and removal checks.
     - bench run ``test=reset_ahb`` (write in the first cycle after release, read back); bus unit bench (write in the first ``hclk`` cycle after every release)
   * - 14
     - The peak pass drops the second-strongest track when it shares a bank word with the strongest. Classes 2 and 6 peaking at the same start slot leave only class 2 in the list, so a candidate that collides with the other track scores zero.
     - serious
     - Every qualifying class of a word is offered. The list takes two offers a cycle and the pass pauses while offers wait. The worst-case pause is part of the gap budget.
     - model tests ``test_trackmap``; bench run ``test=peaks`` (two classes peaking in one bank word)
   * - 15
     - Standby power. The register file's 1,384 flops sat behind 265 gates that synthesis inferred on the ungated clock, so in standby those gates and the 409 buffers that balanced them toggled every cycle: 40.0% of full load on a routed layout, against 15%.
     - serious
     - The register file gets a fifth gate beside the root with its own enable flop, raised one cycle ahead by a taken bus request or a counted event, and opened only for the edges that end an access. Event counters count one cycle after their pulse. The synthesizer word, the Doppler FIFO storage and the sample register move behind their unit gates.
     - standby check ``check-standby`` (run record ``runs/standby_power.rst``); bench runs ``test=registers`` and ``test=backpressure``
   * - 16
     - A receive source faster than one sample every two cycles corrupts the filter's delay line without any sign at the port.
     - minor
     - ``rx_tready`` falls for the cycle after every transfer, so the port enforces the rate. ``rx_tvalid`` then passes one gate before its flop, a third exception to the rule of no logic at the pins, inside its 4.9 ns budget.
     - sense unit bench (back-to-back offers); bench check of ``rx_tready`` in every cycle; port timing at sign-off
   * - 17
     - Two strobe overruns in one cycle (a strobe ignored while the previous one waits, and a word dropped at its issue) raised one event, so ``COUNTS`` fell short of the interface's count.
     - minor
     - The sequencer passes the number of overruns of a cycle, and the register adds it with saturation.
     - bench run ``test=backpressure`` (strobes two cycles apart, count checked exactly and at saturation)
   * - 18
     - The grid script run unchanged leaves VSS rail pieces unfed beside the chirp tables. The last VSS TopMetal1 strap of the narrow core (x 1,842.48 um) stands over the tables, and the row pieces between the halo (x 1,881.60 um) and the row end (1,897.44 um), cut off by the tables from the rest of their rows, cross no VSS strap.
     - serious
     - The narrowing step removes the rows in that strip up to the halo above ``u_chirp1``, so no cell or rail lies there.
     - sign-off ``grid`` and ``placement`` on the narrow revision; narrow floorplan check, rule east strip
   * - 19
     - The lane field densifies by 1.20, not 1.16, because ``u_recip`` and the chirp tables stay in it, and it starts above the block's mean: an estimated 56% to 60% of its free area in the base becomes 67% to 72%.
     - serious
     - The plan gives the estimate. The base is closed with no global-route overflow first, the narrow placement is judged at global route over the lane field before detailed routing, and scan order and SRAM positions are the relief applied there.
     - narrow run records (global-route overflow and congestion map); sign-off ``routing`` on the narrow revision
   * - 20
     - Moving the east pin row north of the chirp tables sends the 66-bit Doppler record across the passage beside the tables, whose vertical tracks the narrowing cuts from about 1,170 to 680 at y 306 um.
     - serious
     - The east pins keep their heights. The output stage moves into the east end of the chirp channel and under ``u_chirp0``, and the pins facing a table reach it through the row-free strip beside the tables.
     - narrow pin check (heights, order and edge); sign-off ``slack`` for the ``dop_`` port budgets; narrow global-route record
   * - 21
     - Keeping the base's scan order after a fresh placement sends chains stitched by the base's locations back and forth across the passages beside the chirp tables, on up to 58 rows.
     - serious
     - The chains were stitched again by the narrow placement, and sign-off's frozen-logic check rejected the new order (6,566 changed connections), so the base's order is kept, as the plan allows, and its longer chain wires are accepted (run record Narrow 3).
     - sign-off ``frozen`` and ``equiv``; equivalence proof of the narrow netlist against the base's; scan shift check on the narrow netlist
   * - 22
     - The narrow revision states no placed-utilization bound. The base's 56% would leave about 15,800 um2 for repair buffers and the tree.
     - minor
     - The placed range is 54% to 61%, the base's allowance of six points above the start.
     - narrow utilization check
   * - 23
     - The grid's current-density estimate divides by 1,921,637 um2, an older netlist's free area, and the plan does not say which share of the drop limit the block takes while the levels' drops add.
     - minor
     - The density follows from the frozen free area (1,741,076 um2 in the base, 1,584,383 um2 in the narrow revision). The specification's 3% per rail is the block's share, counted from the top's TopMetal2 crossings, and the integration notes state that feed.
     - sign-off ``ir`` with the crossings as sources, on both revisions
   * - 24
     - The plan's macro tables disagreed (``u_hit`` at two x positions, ``u_recip`` and the chirp tables at positions of an older floorplan), and strap distances were measured inconsistently, while the narrow checks compare against these positions.
     - minor
     - The tables give the frozen floorplan's positions, and the narrow section gives one set of distances.
     - narrow floorplan check, rule macros (positions read from the base's database)
   * - 25
     - ``u_map1`` and ``u_map2`` abutted put their Metal2 0.05 um apart and their nwells together. The kit's DRC deck reports 1,292 M2.b and 258 NW.b1 markers along the shared edge, which sign-off does not count because they lie inside the macro outlines (run record of the extra DRC rules).
     - serious
     - One row (3.78 um, above the 1.8 um of NW.b1) lies between the two macros, and the three channels give up a third of it each (122.10 um). The floorplan check holds the gap.
     - floorplan check, rule channels; the kit's DRC markers inside the macro outlines counted on the rebuilt base (run record Sign-off 3)
   * - 26
     - In the narrow revision the Doppler output stage and the chirp-table logic must fit into the chirp channel and under ``u_chirp0``. With the base's 35% cap on that channel they spread above and beside the tables, and global routing overflowed beside ``u_chirp1`` at 129% of what detailed routing can fill (run record Narrow 1).
     - serious
     - The narrow revision leaves the chirp channel without a cap, and its floorplan check reports that channel's density without a limit. The channel's routing is judged at global and detailed routing (57% cells, routed with no violation in Narrow 4).
     - narrow run records Narrow 2 and Narrow 4; sign-off ``routing`` on the narrow revision
   * - 27
     - Bringing a released layout to a fresh synthesis of the patched RTL replaces most of it. Synthesis is deterministic, but with the patch the netlist grows from 41,179 to 41,572 cells and only 3,977 of the 32,596 numbered gates keep their name and cell, so about 28,600 placed cells would change.
     - serious
     - The ECO takes from the patched netlist only the cones of the registers that the release lacks, traced back to registers, ports and macros that both netlists share (65 registers and 75 logic cells), and adds them to the released routed database. Sign-off's ``equiv`` compares the result with the patched netlist.
     - sign-off ``equiv``, ``frozen`` and ``goals`` on both ECO revisions; equivalence proofs against the patched netlist and against the release
   * - 28
     - Synthesis of the patched RTL puts the new flops behind 14 new inferred clock gates (962 to 976), since it gives a gate at most six flops. The change asks for the existing gates and counts neither the gates nor their clock leaves.
     - minor
     - Each new flop joins a gated clock net of the existing gates of its enable that has fewer than eight sinks, the tree's cluster limit, so no gate and no clock buffer is added.
     - gating and standby checks, clock checks (insertion and skew) on both ECO revisions
   * - 29
     - Eight balanced chains take 8 or 9 of the 65 new flops each, but only chain 0 passes the FIFO. The other chains come 250 to 1,010 um from it, so stitching each share locally adds about 8,800 um of scan wire.
     - minor
     - Each chain takes its share where it passes nearest the new flops, and the long scan nets are accepted. They carry only shift data at 25 MHz, and the hold repair of the ECO covers them.
     - scan shift check through all eight chains of 959 to 960 flops on both ECO netlists; sign-off ``slack`` in shift mode
   * - 30
     - In the narrow revision the room near the new cells' connections is short. About 5,400 um2 is needed, the chirp area has 78 gaps that take a flop, and only one lies within 100 um of the pins of bits 42 to 54.
     - serious
     - New cells take the nearest run of filler sites that is wide enough, the widest cells first, so no start cell moves and only fillers give way. The distance from each cell's target is reported (run record of the narrow ECO) and the new paths are judged by sign-off's timing.
     - run records of both ECOs; sign-off ``placement``, ``routing``, ``slack`` on the narrow ECO revision
   * - 31
     - The RTL patch alone fails the bench, because the model still gives bits 63:42 as zero and the bench compares whole records.
     - minor
     - The model, its generated test inputs and the bench are patched with the RTL in ``eco/doppler``, and the bench checks the new fields on every record.
     - sign-off ``bench``, ``coverage`` and ``mutants`` on the patched copy; bench bad cases of the change
