Design review
=============

The plan was reviewed against the requirements before the RTL was written, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across the block edge and the corners, the clock and power plans, and the hazards of the design itself. A second reading of the plan found three more cases (rows 12 to 14). Rows 15 to 17 are changes made during implementation that alter the architecture, each worked through the same way before it was accepted. Rows 18 to 24 come from the review of the narrow revision's floorplan, given only the requirements and the plan, before any narrow layout was made. Rows 25 and 26 are floorplan changes that later runs forced, worked through the same way. Rows 27 to 31 come from the review of the Doppler record change of release 1.1, given the requirements, the plan and the change, before the patch was written. Rows 32 to 41 come from the review of the spare cells and the metal-only change of release 1.2 (revisions ``csc_spare`` and ``csc_metal``), given the requirements, the plan and the change, worked on the netlist, layout, chains and parasitics of the released ``csc_doppler``. Rows 42 to 47 come from the review of the speed grade ``csc_fast``, given the requirements, the plan and the grade's request, worked on the grade's first layout with the static timer and a simulation of release 1.2's RTL at the grade's clocks. Each row gives the failing case, its severity, the change made and the test or run that covers it.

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
   * - 32
     - A new register that takes the clock of the registers beside it can land on the wrong clock, because flops of three clock roots lie mixed round the interrupt registers. ``irq_status[2]`` and ``irq_enable[2]`` stand 17 um apart, and the nearest leaf to the group belongs to the register clock, which passes an edge only on a bus access or a counted event. With five records waiting, ``dop_tready`` low and the bus idle, ``IRQ_STATUS`` bit 6 on that leaf stays 0 until the next record is dropped (27 cycles or more later), or forever if the backlog drains first. On the gate of ``coef_table[1]``, the next nearest, writes to ``IRQ_ENABLE`` bit 6 are lost.
     - serious
     - A register taken from the spares gets the clock root of its bit in the patched netlist: ``irq_status[6]`` an ungated trunk leaf, as bits 5:0 have, and ``irq_enable[6]`` a leaf of the register clock with a multiplexer that holds it outside writes of ``IRQ_ENABLE``. The plan states the rule.
     - sign-off ``equiv`` (clock of each register) on ``csc_metal``; bench case with a full backlog under ``dop_tready`` low and no bus access
   * - 33
     - Written as ``count == 4 && dop_tvalid``, the backlog event synthesizes a four-input AND. A metal fix on ``count[2]`` alone or on a two-input gate differs from it only in states that never occur (a count of 5 to 7, or 4 without ``dop_tvalid``), but a comparison register by register from matching start states fails or stays undecided there.
     - medium
     - The RTL and the model write the event as the FIFO's ``full`` and ``dop_tvalid``. From reset a count of 4 always has a record in the output register, so the event is exactly five records waiting.
     - sign-off ``equiv`` on ``csc_metal``; model test of the invariant; functional-mode proof against ``csc_spare``
   * - 34
     - Read bit 6 has the least setup slack of the read data, 0.624 ns at the slow corner. A spare NAND2 in place of its last inverter with 141 um of wire each way to its cluster gives -0.051 ns, and at 200 um -0.318 ns. A pitch of 200 um allows both.
     - minor
     - The new read term enters through a branch of the read multiplexer with slack (``_38508_`` input D, 3.03 ns), not at the flop's input. The run record of the metal ECO gives the slack of every spliced endpoint.
     - sign-off ``slack`` on ``csc_metal``; metal ECO run record (worst paths)
   * - 35
     - The chains hold 960, 960, 960, 959, 959, 960, 960 and 960 elements, and every interrupt register lies on chain 2. Both new flops stitched beside their own bits give 962 against 959.
     - minor
     - One new flop goes into chain 3 and one into chain 4, which pass within about 100 um of the group, so every chain holds 960.
     - own scan check and scan shift simulation on ``csc_metal``
   * - 36
     - The nearest net of a kind may already drive 8 loads, the kit's fanout limit. Every leaf scan-enable net within 200 um of the register file does (1,211 of 1,227), and so do 214 of the 1,465 register clock nets.
     - minor
     - A register taken from the spares joins the nearest net of its kind with fewer than 8 loads (here ``scan_en_3_0``, reset net ``net12250`` and clock leaves 14, 52 or 54).
     - sign-off ``electrical``; own floorplan check, scan enable rule
   * - 37
     - The obvious cut and tap points run on Metal4 and Metal5. The net into the ``irq`` flop's D pin (``_26840_``) has 127.7 of its 133 um on Metal4, and the register clock leaf nearest the group has all of its wire on Metal4 and Metal5. An ECO that destroys and reroutes each touched net rewrites those layers, and sign-off's layer comparison counts a Via3 as a Metal4 shape.
     - minor
     - The metal ECO keeps every wire and via of Metal4 and above. It cuts and joins on Metal3 or below, puts the ``irq`` term in at ``_26839_`` (Metal2 and Metal3, one cell more) and clocks ``irq_enable[6]`` from leaf 54 (Metal1 to Metal3).
     - sign-off ``frozen`` (layers) on ``csc_metal``
   * - 38
     - The router's antenna repair adds diodes. The base route needed four, and in the release 1.1 ECO a diode of the router moved start cells by 1.92 um. In a metal-only ECO any added cell fails the frozen base layers.
     - minor
     - The metal ECO inserts no diode. A gate-only Metal2 piece over the kit's ratio (from 181 um at a ``buf_1`` input to 242 um at an inverter) gets a Metal3 jumper or a spare buffer.
     - sign-off ``frozen`` (base layers) and ``antenna`` on ``csc_metal``
   * - 39
     - The own gating check traces each flop's clock to a gate or a clock port, and a spare flop's clock ends at a tie cell, so the check fails whatever the gated share. The own floorplan check compares every placed scan flop with the chain list and fails on the spare flops too.
     - minor
     - Both checks count the spare flops, named by their prefix, apart: as ungated flops in the gated share and as spares outside the chains, each with a bad case in which a spare with a clock or a chain connection is a fault.
     - own gating and floorplan checks on ``csc_spare``
   * - 40
     - Bit 6 is set in every cycle of a full backlog, so a clear during a ``dop_tready`` stall has no effect and ``irq`` stays high through the stall. A handler that clears the bit and returns is entered again at once.
     - minor
     - The interface gives the outcome: a clear written while five records wait has no effect. Software masks ``IRQ_ENABLE`` bit 6 until the backlog drains.
     - bench case with a clear during a held backlog and one after the first record leaves
   * - 41
     - The tie levels are chosen at the slow corner, but standby power is judged at the typical corner, where the NAND2 leaks least with A at 1 and B at 0 (43 pW) rather than both at 0.
     - minor
     - None. The spares' leakage at the typical corner is about 0.4 uW for the whole block under either choice, far inside the standby margin (13.9% against 15%), while the slow corner sets the thermal budget.
     - own standby check on ``csc_spare``
   * - 42
     - Skew counts every register and macro clock pin. Clocking each macro as many tree buffers ahead as needed for 0.1 ns of lead overshoots by whole buffer levels: on the grade's first layout five macros arrived early at 1.453 to 1.488 ns against the latest register at 2.124 ns, 0.672 ns of skew against 0.6 ns, while the registers alone took 0.575 ns.
     - serious
     - The macro's clock buffer is fed near its earliest capture register's leaf, at the feed point and size that leave most room both to clocking it no later than those registers and to the skew target of the latest register, with margins for routed parasitics.
     - own clock check on ``csc_fast``; sign-off timing runs (run record Speed grade 2)
   * - 43
     - The capture registers cannot stand each under its own pin in one row: 64 flops of 16.8 um need 1,075 um against a 784.48 um edge, and spare clusters stood in the first row beside ``u_map0`` and ``u_chirp1``. Legalization moved registers up to 200 um, one behind a ``buf_1`` of 0.49 ns, with an output load of 48.6 fF and a setup of 0.485 ns outside the budget's 0.32 to 0.42 ns.
     - moderate
     - The registers are fixed in the two rows beside the pin edge, each near its pin, and no spare cluster stands in those rows. The plan's read budget names the load, the setup and the variation below the common clock point that hold only with the registers beside the pins.
     - layout of ``csc_fast`` (flow log ``capture registers``); sign-off timing (run record Speed grade 2)
   * - 44
     - At the grade's clocks (8.0 and 12.5 ns) an idle register read waits 5 cycles in 41 of 400 phases and a write 6 in 50 of 400, where the interface gave exactly 6 and 7 and the plan said the port latencies were unchanged in cycles.
     - moderate
     - The interface gives the grade's wait states (read 5 or 6, write 6 or 7, a directly following read 7 or 8), and the plan says which latencies keep their cycles.
     - none in sign-off: the testbench bounds a register access at 6 and runs the base's clock ratio; the bench copy at 12.5 ns (run record Speed grade 1) passes with that bound
   * - 45
     - The testbench derives ``hclk`` from the core period, so every sign-off run of the grade (bench, coverage, mutants, power workload) has ``hclk`` at 11.5 ns, and the grade's own ratio never runs there. Sign-off's bench and power checks also judge the runs at the clocks of the constraints.
     - moderate
     - The testbench is locked and is not changed. The grade is timed with ``hclk`` at 11.5 ns, which bounds 12.5 ns, so its bench, power and timing agree. The grade's own ratio runs in a copy of the bench outside sign-off, which keeps the bench's own bound on the wait states.
     - bench copy at ``hclk`` 12.5 ns (run record Speed grade 1); not in sign-off
   * - 46
     - A register read whose address phase falls in the last cycle of the previous read's data phase waits 9 cycles in 52 of 400 phases at the base's clocks, where the interface gave 7 to 8. The testbench starts each address phase one cycle after the response, so it never meets the case.
     - moderate
     - The interface gives up to 3 more cycles for that case. The testbench's driver is locked and keeps its spacing, so the case stays untested there.
     - none; listed as a weakness of the bench
   * - 47
     - The plan's base paths at 8.0 ns (21 endpoints, -0.51 ns, 8 lane endpoints) did not reproduce in a session with sign-off's settings, which gives 7 endpoints and -0.37 ns, with no lane class.
     - minor
     - The plan's figures are taken from the project's worst-path session, which agrees with Sign-off 9 within 0.2 ps at 8.695 ns. The conclusion stands.
     - ``scripts/worst_paths.tcl`` on the base layout at both periods (run record Speed grade 1)
