Interface
=========

This is what the block shows at its ports and registers. The frame sequence, number formats, unit behaviour and budgets that the fields refer to are given in the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 9 9 46

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 115 MHz (125 MHz in the speed grade ``csc_fast``)
   * - ``rst_n``
     - in
     - 1
     -
     - north
     - core reset, active low, asserted asynchronously
   * - ``hclk``
     - in
     - 1
     -
     - north
     - AHB clock, 80 MHz
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - north
     - AHB reset, active low, asserted asynchronously and released synchronously to ``hclk``
   * - ``rx_tdata``
     - in
     - 32
     - ``clk``
     - west
     - receive sample, I in bits 15:0 and Q in bits 31:16, two's complement
   * - ``rx_tvalid``
     - in
     - 1
     - ``clk``
     - west
     - sample valid
   * - ``rx_tready``
     - out
     - 1
     - ``clk``
     - west
     - sample ready, low in reset and in the cycle after each transfer
   * - ``syn_strobe``
     - in
     - 1
     - ``clk``
     - south
     - chirp start, a one-cycle pulse
   * - ``syn_word``
     - out
     - 64
     - ``clk``
     - south
     - synthesizer parameter word
   * - ``syn_valid``
     - out
     - 1
     - ``clk``
     - south
     - ``syn_word`` valid
   * - ``syn_ready``
     - in
     - 1
     - ``clk``
     - south
     - synthesizer takes the word
   * - ``dop_tdata``
     - out
     - 64
     - ``clk``
     - east
     - Doppler record
   * - ``dop_tvalid``
     - out
     - 1
     - ``clk``
     - east
     - record valid
   * - ``dop_tready``
     - in
     - 1
     - ``clk``
     - east
     - Doppler processing takes the record
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - ``hclk``
     - north
     - AHB-Lite slave inputs. ``ahb_hburst`` and ``ahb_hprot`` are not used.
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - ``hclk``
     - north
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - north
     - interrupt, active-high level
   * - ``scan_en``
     - in
     - 1
     -
     - west
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - west
     - test mode, 0 in functional mode
   * - ``scan_in[7:0]``
     - in
     - 8
     -
     - west
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - 8
     -
     - west
     - scan chain outputs

Every output comes from a flop. A transfer on ``rx_``, ``syn_`` and ``dop_`` takes place at a ``clk`` edge at which valid and ready are both high.

Receive samples
---------------

``rx_tready`` is low while the core is in reset and rises at the first ``clk`` edge after the core reset is released, so a sample offered at that edge is not transferred. After that ``rx_tready`` is low for the cycle that follows each transfer and high in all other cycles, inside and outside listen windows. A source that holds ``rx_tvalid`` high is therefore served every second cycle. Samples outside a listen window are taken and discarded.

A listen window counts the samples transferred from the cycle in which the sequencer raises ``window_start`` for its chirp, cycle 5 of the strobe schedule in the specification and the cycle in which ``syn_valid`` rises for a chirp served on time. It skips the first ``RX_LATENCY`` of them before its first decimated output. The bin and slot of each output follow from the sample counting of the sensing filter in the specification.

Synthesizer port
----------------

``syn_strobe`` is a one-cycle pulse at the start of each chirp. While ``CTRL.run`` is 1 each strobe is answered with one synthesizer word. With strobes at least 29 cycles apart, ``syn_valid`` rises in the fifth cycle after the strobe cycle. A closer strobe is answered when the sequencer is free, later than that. The word stays valid until the synthesizer takes it, and ``syn_valid`` falls in the cycle after the transfer unless the next word is loaded in that cycle. While ``CTRL.run`` is 0 strobes are ignored.

.. list-table:: Synthesizer word (``syn_word``)
   :header-rows: 1
   :widths: 12 50 38

   * - Bits
     - Field
     - Value
   * - 11:0
     - start frequency, signed Q7.4 bins
     - ``CENTER[c]`` + entry frequency offset
   * - 23:12
     - slope, signed Q4.8 bins per slot
     - ``SLOPE[s]``
   * - 36:24
     - dwell, unsigned Q9.4 slots
     - entry dwell
   * - 50:37
     - start delay, unsigned Q9.4 slots
     - ``OFFSET[o] + L[3:0]``
   * - 51
     - listen flag
     - entry
   * - 52
     - transmit flag
     - entry
   * - 63:53
     - start phase
     - ``P[15:5]``

``c``, ``s`` and ``o`` are the indices of the candidate in force, ``L`` is the chirp's jitter LFSR state and ``P`` its start phase, as the ramp sequencer section of the specification defines them.

Doppler port
------------

Each chirp that is issued writes one record into a 4-record FIFO in front of the ``dop_`` output register. Up to 5 records can wait while ``dop_tready`` is low. The record of a chirp is in the FIFO in cycle 5 of the strobe schedule, together with ``syn_valid``, and a record that finds the output register empty raises ``dop_tvalid`` in cycle 6. Records leave in chirp order, and ``dop_tvalid`` stays high while a record waits in the output register.

The record carries the chirp's jitter, start offset, start phase, index and parity in bits 41:0, and three fields of the chirp's table entry in bits 54:42, with which Doppler processing skips the chirps that were not transmitted and corrects each chirp's frequency offset. Release 1.0 carried bits 41:0 alone, with bits 63:42 at zero.

.. list-table:: Doppler record (``dop_tdata``)
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - 3:0
     - jitter ``L[3:0]``
   * - 16:4
     - start offset ``OFFSET[o]``, unsigned Q9.4 slots
   * - 32:17
     - start phase ``P``
   * - 40:33
     - chirp index, from 0 at each frame start
   * - 41
     - frame parity, toggled at each frame start, 1 in the first frame after reset
   * - 52:42
     - frequency offset of the entry (entry bits 10:0), signed Q6.4 bins
   * - 53
     - transmit flag of the entry (entry bit 25)
   * - 54
     - listen flag of the entry (entry bit 24)
   * - 63:55
     - zero

The entry fields of a record come from the same entry read as its chirp's word, that is the entry of the chirp's index in the table that is active in the chirp's frame. The fields therefore always travel with the index, phase and parity of their own chirp, also in these cases:

* **Table swap.** Records of the ending frame that still wait in the FIFO at the frame start keep the entries of the table that was active in that frame. The first record of the new frame carries entry 0 of the new active table.
* **Strobe overrun.** An ignored strobe issues no chirp and uses up no entry. A chirp dropped because its word found the previous word pending uses up its index, and its record is discarded whole. The next record carries the entry of its own index.
* **Full FIFO.** A record that finds the FIFO full is discarded whole. The records already waiting keep their fields, and the next record that enters carries the entry of its own chirp.
* **Core reset.** Records waiting in the FIFO are lost. The first record after the reset carries the entry of the first chirp issued after it, read from the table that is active then.

A record whose index is not the previous index plus one, or 0 after the last chirp, follows a lost record. A change of parity marks a new frame even when the record of chirp 0 was lost.

Chirp-table entry
-----------------

Each table holds 256 entries of 48 bits. A frame plays entries 0 to ``FRAME_CFG`` of the active table.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Bits
     - Field
     - Format
   * - 10:0
     - frequency offset
     - signed, Q6.4 bins
   * - 23:11
     - dwell (chirp length)
     - unsigned, Q9.4 slots
   * - 24
     - listen flag
     - 1 opens a listen window
   * - 25
     - transmit flag
     - passed to the synthesizer word
   * - 47:26
     - reserved
     - stored and read back, not used

Interrupt
---------

``irq`` is high while any bit is set in both ``IRQ_STATUS`` and ``IRQ_ENABLE``. Each ``IRQ_STATUS`` bit is set by its event and cleared by writing 1 to it.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Bit
     - Event
     - Cause
   * - 0
     - Doppler record dropped
     - a record found the Doppler FIFO full
   * - 1
     - strobe overrun
     - a strobe arrived before the previous one was served, or a chirp's word was issued while the previous word was pending
   * - 2
     - search overrun
     - a frame started while the search was running or still to be started
   * - 3
     - search done
     - a search completed
   * - 4
     - no candidate
     - a search completed without a valid candidate
   * - 5
     - frame start
     - a frame started
   * - 6
     - Doppler backlog full (release 1.2)
     - five records wait, four in the FIFO and one in the ``dop_`` output register, so that the next record would be dropped

Bit 6 is set at each ``clk`` edge that ends a cycle in which five records wait, so it stays set while the backlog is full and a clear written meanwhile has no effect. The FIFO's count and ``dop_tvalid`` are the only inputs of the event, and a drop (bit 0) can follow only once bit 6 is set. In releases 1.0 and 1.1 bit 6 reads as 0 and ignores writes.

The enable and status are core registers, and ``irq`` is registered in the core, passed through a two-flop synchronizer into ``hclk`` and registered again beside the pin. An event reaches ``irq`` at the third or fourth ``hclk`` edge after the 2 ``clk`` cycles that follow it, and a clear or a change of ``IRQ_ENABLE`` takes the same time to act. The core reset clears the core's ``irq`` register at once, so ``irq`` falls at the third or fourth ``hclk`` edge after ``rst_n`` falls.

AHB-Lite slave
--------------

An address phase is a cycle with ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` high. IDLE and BUSY transfers, and cycles without ``ahb_hsel``, leave ``ahb_hreadyout`` high and ``ahb_hresp`` low. A burst is served as a sequence of single transfers, each with its own wait states. ``ahb_hburst`` and ``ahb_hprot`` are ignored.

An accepted transfer holds ``ahb_hreadyout`` low from the cycle after its address phase until the core answers. The wait states are these cycles. The data phase then ends with one of two responses.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Response
     - Cycles
   * - OKAY
     - one cycle with ``ahb_hreadyout`` high and ``ahb_hresp`` low. A read returns its data in this cycle. ``ahb_hrdata`` keeps the last read data until the next read completes, and is 0 after ``hresetn``.
   * - ERROR
     - one cycle with ``ahb_hreadyout`` low and ``ahb_hresp`` high, then one cycle with both high. ``ahb_hrdata`` is left unchanged.

A transfer gets ERROR when ``ahb_hsize`` is not 2, when ``ahb_haddr[1:0]`` is not 0, when the address is not mapped, and when the core is in reset. Size and alignment are decided at the address phase. The error response then starts in the next cycle, and the core never sees the access. An unmapped address is decided by the core and answered after the register latency. The address phase of the next transfer may coincide with the last cycle of a data phase, the second cycle of an ERROR response included.

Writes to read-only registers, to read-only bits and to the ``HIT`` and ``MAP`` windows complete with OKAY and change nothing. Reads of ``COMMAND`` and of ``TRACK`` entries at or above ``LANES`` return 0.

Wait states
~~~~~~~~~~~

An idle crossing is one whose previous transfer has fully returned to idle. A transfer that follows the previous one directly waits up to 2 more cycles while the acknowledge of the previous transfer falls, and a read whose address phase falls in the last cycle of the previous data phase up to 3 more.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Access
     - Idle crossing
     - Previous transfer returning
   * - register read
     - 6
     - 7 to 9
   * - register write
     - 7
     - 7 to 9
   * - memory window read
     - at most 6 + ceil((U + 1) x 8.695 / 12.5)
     - up to 3 more
   * - memory window write
     - one more than a read
     - up to 2 more

The table is for the base's clocks. The wait states count ``hclk`` cycles across a crossing that runs partly on ``clk``, so they depend on the ratio of the periods. In the speed grade ``csc_fast`` (``clk`` 8.0 ns, ``hclk`` 12.5 ns) the core answers sooner against ``hclk``: an idle register read waits 5 or 6 cycles and an idle register write 6 or 7, depending on the phase of the two clocks. A register read or write that follows the previous transfer directly waits 6 to 8 cycles, and 7 or 8 when its address phase falls in the last cycle of the previous data phase.

``U`` is the wait at the unit port in core cycles, from the rise of the unit's request to its acknowledge, and the specification gives it for each unit. In the speed grade ``csc_fast`` the core period in the memory window bound is 8.0 ns, so the bound is at most the base's. The longest waits follow from the bound on ``U`` of each window.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Window
     - Longest ``U``
     - Read, idle crossing
     - Write, idle crossing
   * - ``HIT``, ``MAP``
     - 21, a read of ``MAP`` bank 1 or 3 that waits across the end of one peak or clear pass and the start of the next
     - 22
     - 7 (ignored)
   * - ``RECIP``
     - ``LANES`` + 5, 11 at ``LANES`` = 6
     - 15
     - 16
   * - ``CHIRP``
     - 16
     - 18
     - 19

The unit bench of the bus measured 17 to 18 wait states for a read with ``U`` = 16, 12 to 13 with ``U`` = 8, 18 to 19 for a write with ``U`` = 16, and at most 20 for back-to-back transfers.

Register map
------------

Registers are 32 bits wide and reset by the core reset only. Bits that the table does not name read as 0 and ignore writes, and write-only bits read as 0.

Releases
~~~~~~~~

The register map is the same in every release but for ``ID`` and bit 6 of ``IRQ_STATUS`` and ``IRQ_ENABLE``. The low byte of ``ID`` counts the metal revisions of the base layers, so software can tell a metal fix from the revision that it was made on.

.. list-table::
   :header-rows: 1
   :widths: 12 36 18 34

   * - Release
     - Revisions
     - ``ID``
     - ``IRQ_STATUS`` and ``IRQ_ENABLE``
   * - 1.0
     - ``csc``, ``csc_narrow``
     - 0x4353_4301
     - bits 5:0
   * - 1.1
     - ``csc_doppler``, ``csc_narrow_doppler``, ``csc_spare``
     - 0x4353_4301
     - bits 5:0
   * - 1.2
     - ``csc_metal``
     - 0x4353_4302
     - bits 6:0
   * - 1.3
     - ``csc_fast``
     - 0x4353_4302
     - bits 6:0
   * - 1.4
     - ``csc``, ``csc_narrow``, ``csc_fast``
     - 0x4353_4302
     - bits 6:0

``csc_spare`` is ``csc_doppler`` with unused spare cells added, and has its function. ``csc_metal`` is made from ``csc_spare`` by a change of metal and vias alone. The revisions of releases 1.4 and 1.5 have the function of release 1.2, with the gap work and the behaviour under a core reset that this document gives (Gap work in the specification, `Resets during a transfer`_), which earlier releases lack.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 50 14

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ``ID``
     - RO
     - identification, see `Releases`_
     - 0x4353_4301 or 0x4353_4302
   * - 0x004
     - ``CTRL``
     - RW
     - [0] ``run``, frames follow the strobes. [1] ``search_en``, a search follows each peak pass. [2] ``vote_en``, slots are voted into the track map.
     - 0
   * - 0x008
     - ``COMMAND``
     - WO
     - [0] ``swap``, swap the chirp tables at the next frame start. [1] ``map_clear``, clear the track map, taken only while ``STATUS`` phase is 0.
     - reads 0
   * - 0x00C
     - ``STATUS``
     - RO
     - [1:0] phase (0 idle, 1 frame, 2 gap). [2] active table (0 is ``u_chirp0``). [3] swap pending. [4] clear busy. [5] window busy. [6] vote busy. [7] peak busy. [8] search busy. [9] result valid. [10] the last completed search found no valid candidate.
     - 0 but bit 4, which is 1 until the clear pass after reset ends
   * - 0x010
     - ``IRQ_STATUS``
     - RW1C
     - [0] Doppler record dropped. [1] strobe overrun. [2] search overrun. [3] search done. [4] search done without a valid candidate. [5] frame start. [6] Doppler backlog full (release 1.2).
     - 0
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - same bits as ``IRQ_STATUS``
     - 0
   * - 0x018
     - ``FRAME_CFG``
     - RW
     - [7:0] index of the frame's last chirp-table entry
     - 0
   * - 0x01C
     - ``RX_LATENCY``
     - RW
     - [11:0] input samples skipped at the start of a listen window
     - 0
   * - 0x020
     - ``DWELL_CFG``
     - RW
     - [7:0] ``dwell``, decimated outputs per bin, 3 to 255 (0 counts as 256). [15:8] ``settle``, outputs left out at the start of each dwell, less than ``dwell``.
     - 16, 12
   * - 0x024
     - ``SLOTS``
     - RW
     - [9:0] slots per listen window, 1 to 512 (0 counts as 512)
     - 512
   * - 0x028
     - ``THRESHOLD``
     - RW
     - [31:0] dwell energy threshold, in units of 256 of the dwell energy
     - 0
   * - 0x02C
     - ``TRACK_CFG``
     - RW
     - [7:0] track threshold of the peak pass
     - 0
   * - 0x030
     - ``BAND_LIMITS``
     - RW
     - [9:0] ``BAND_LO``, [25:16] ``BAND_HI``, compared with ``CENTER``
     - 0, 0x3FF
   * - 0x034
     - ``SLOPE_LIMITS``
     - RW
     - [11:0] ``SLOPE_LO``, [27:16] ``SLOPE_HI``, signed, compared with ``SLOPE``
     - 0x800, 0x7FF
   * - 0x038
     - ``RX_BANDWIDTH``
     - RW
     - [9:0] ``W``
     - 0
   * - 0x03C
     - ``CHIRP_ACTIVE``
     - RW
     - [12:0] ``A``
     - 0
   * - 0x040
     - ``LFSR_SEED``
     - RW
     - [15:0] seed of the next search, and of the chirp jitter until the first search result has gone into force. A write makes the next search start from it.
     - 0
   * - 0x044
     - ``BEST_PARAMS``
     - RO
     - [3:0] ``c``, [6:4] ``s``, [11:8] ``o``, [31:16] LFSR state of the best candidate of the last search that found one
     - 0
   * - 0x048
     - ``BEST_SCORE``
     - RO
     - [15:0] its score, [31] result valid
     - 0
   * - 0x04C
     - ``SEARCH_CYCLES``
     - RO
     - [15:0] core cycles of the last completed search, from its start cycle to its ``search_done`` cycle
     - 0
   * - 0x050
     - ``COUNTS``
     - RO
     - [15:0] Doppler records dropped, [31:16] strobe overruns, both saturating
     - 0
   * - 0x054
     - ``FRAME_COUNT``
     - RO
     - frames started, wrapping
     - 0
   * - 0x100 to 0x13C
     - ``CENTER[0..15]``
     - RW
     - [9:0]
     - 0
   * - 0x140 to 0x15C
     - ``SLOPE[0..7]``
     - RW
     - [11:0]
     - 0
   * - 0x180 to 0x1BC
     - ``OFFSET[0..15]``
     - RW
     - [12:0]
     - 0
   * - 0x200 to 0x27C
     - ``CLASS[0..31]``
     - RW
     - [9:0] ``CLASS_COEF``, [27:16] ``CLASS_SLOPE``
     - 0
   * - 0x300 to 0x33C
     - ``TRACK[0..15]``
     - RO
     - entry ``i`` below ``LANES``: [7:0] count, [12:8] class, [24:16] start slot, [31] valid. Higher entries read 0.
     - 0

The band and slope limits reset to the full range, and all candidates are valid until software narrows them. ``DWELL_CFG`` values of 1 and 2 are accepted but let a dense window outrun the voter (see the track map in the specification).

Memory windows
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 10 8 64

   * - Addresses
     - Name
     - Access
     - Layout
   * - 0x1000 to 0x1FFF
     - ``HIT``
     - RO
     - slot ``t`` at 0x1000 + 8t (bits 31:0) and 0x1004 + 8t (bits 63:32). Bit ``b`` of the slot word is bin ``b``.
   * - 0x2000 to 0x5FFF
     - ``MAP``
     - RO
     - bank ``k`` start slot ``t`` at 0x2000 + 0x1000k + 8t (bits 31:0) and +4 (bits 63:32). Byte ``j`` of the 64-bit word holds class 8k + j.
   * - 0x6000 to 0x63FC
     - ``RECIP``
     - RW
     - entry ``{s, k}`` at 0x6000 + 4 x (32s + k), bits 15:0. Bits 31:16 read 0.
   * - 0x8000 to 0x87FC
     - ``CHIRP``
     - RW
     - shadow table entry ``e`` at 0x8000 + 8e. A write to +0 holds bits 31:0 in a staging register, and a write to +4 writes bits 47:32 from its bits 15:0 together with the staged bits. The staging register has no reset. Reads of +0 and +4 return bits 31:0 and, in bits 15:0, bits 47:32.

A macro access is one AHB transfer of one 32-bit half. The two halves of a 64-bit word are read by two transfers, which the engine can separate (see `Requests that meet`_).

Requests that meet
------------------

This section gives the outcome wherever two requests can meet on one address or resource, or states that the order is free. Where the outcome depends on which request reaches the resource first, both outcomes are allowed and the testbench must accept either.

Hit image
~~~~~~~~~

* **AHB read against a slot write.** The slot word is written to ``u_hit`` within two cycles of the end of its slot, at a phase that the bus does not use. A read of the slot being written returns the old or the new 64-bit word, in the order in which the two reach the macro. The two halves of a word are separate transfers, so while a window runs they can come from different windows. Software reads the hit image while the window busy and vote busy bits of ``STATUS`` are 0.
* **AHB write.** The window is read only. A write ends with OKAY and changes nothing.

Track map banks
~~~~~~~~~~~~~~~

* **AHB read against votes.** A read sees in full every vote whose macro read was issued before it, and never a word between the read and the write of a vote. Votes issued after the read are not seen.
* **AHB read against the clear pass.** A read returns zero for words already cleared and the old contents otherwise.
* **AHB read against the peak pass.** A read returns the word either as it was before the pass or halved, depending on whether the pass has written it back.
* **Votes to one word in flight.** Two votes to one word in consecutive cycles belong to different classes and write different bytes, and neither is lost. A vote of the same class reads its word at least 16 cycles after the previous write to that byte. No merging or forwarding takes place, and each vote counts once.
* **Peak pass or clear against queued votes.** A ``peak_start`` or map clear waits for the hit in the vote stage. Hits still queued are voted after the pass or clear, into the halved or cleared map.
* **Clear against peak pass.** Whichever runs first completes, and the other follows it.
* **TRACK read against a peak pass.** The track list is emptied in the first cycle of a pass and filled during it. A read during the pass returns the list as far as it is built, and the list is final once the pass has ended.
* **AHB write.** The window is read only. A write ends with OKAY and changes nothing.

Reciprocal memory
~~~~~~~~~~~~~~~~~

* **AHB access against the loader.** The loader has priority, and the access is issued in the first cycle in which the loader does not read. It waits at most ``LANES`` cycles.
* **AHB write during a search.** A read returns the stored word. A write changes the result of the slopes loaded after it and not of those already loaded. The order is free, but the result depends on it. Software writes the reciprocals while the search busy bit of ``STATUS`` is 0.

Chirp tables
~~~~~~~~~~~~

* **AHB access against the sequencer's entry read.** The sequencer has priority, and the access waits one cycle. The bus addresses only the shadow table and the sequencer only the active table, and they meet on one macro only at a swap.
* **AHB access against a swap.** An access presented in the frame-start cycle of a swap waits and then goes to the new shadow table, which is the table that was active in the ending frame. Accesses completed before that cycle went to the table that becomes active.
* **Shadow-table writes against a swap or a core reset.** The staging register is kept across both. A write to +0 before a swap followed by a write to +4 after it writes the staged bits into the new shadow table, and one before a core reset followed by a write to +4 after it writes them into ``u_chirp1``, the shadow table after reset. Software waits until the swap pending bit of ``STATUS`` is 0 before it loads the next table.
* **COMMAND.swap against the frame start.** Counted in the strobe schedule of the frame's first strobe, a swap request that reaches the sequencer in cycle 1 or earlier takes effect at this frame start, and one that reaches it in cycle 2 or later counts toward the following frame.

Synthesizer and Doppler ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* **Strobe while the previous strobe waits.** A strobe is served when its word is issued, in cycle 4 of its strobe schedule or later while the sequencer is busy. A strobe whose cycle 1 falls in or before the issue cycle of the previous chirp is ignored. The strobe overrun is counted in ``COUNTS`` and flagged in ``IRQ_STATUS``, and the chirp index does not advance.
* **Strobe while a word is pending.** When a chirp's word is issued while the previous word is still valid and not taken, the new chirp's word and record are discarded, the strobe overrun is counted and flagged, and the pending word stays valid until taken. The chirp still counts. Its index, LFSR step and phase are used up, its listen window opens, and the records show a gap.
* **Doppler record against a full FIFO.** A record that arrives while the FIFO holds four records is discarded, even when the head moves to the output register at the same edge, and the drop is counted in ``COUNTS`` and flagged in ``IRQ_STATUS``. Records already waiting are not disturbed, and the word of the same chirp is not delayed. In release 1.2 ``IRQ_STATUS`` bit 6 is already set when the record arrives, since the backlog was full in the cycle before.
* **Search result against the frame start.** Counted in the strobe schedule of the frame's first strobe, a search whose ``search_done`` falls in cycle 1 or earlier goes into force at this frame start. One whose ``search_done`` falls in cycles 2 to 4 counts toward the following frame, and in cycle 4 the search overrun is also flagged while the search completes. A search that would end later is aborted, the search overrun is flagged, and the previous result stays in force.

Registers and commands
~~~~~~~~~~~~~~~~~~~~~~

* **IRQ_STATUS clear against a new event on the same bit.** The event wins and the bit stays set. A bit whose write has a 0 in its position is left alone. For bit 6 the event is the full backlog itself, so a clear written in a cycle in which five records wait has no effect. Software that takes the interrupt masks ``IRQ_ENABLE`` bit 6 until the backlog drains, or ``irq`` stays high through the stall.
* **Counter read against an increment.** A read of ``COUNTS`` or ``FRAME_COUNT`` in the cycle of an increment returns the value before it.
* **COMMAND.swap during a frame.** The swap stays pending (``STATUS`` swap pending) and takes effect at the next frame start.
* **COMMAND.map_clear during a frame or gap.** The bit is taken only while ``STATUS`` phase is 0 in the write cycle, and is ignored otherwise. A clear taken while hits are queued waits for the hit in the vote stage.
* **LFSR_SEED write against a search start.** The seed load reaches the search 2 cycles after the register's request. A load up to and including the start cycle of a search applies to that search, and a later one to the next search. The ramp sequencer reads ``LFSR_SEED`` at each frame start until the first search result has gone into force, also while a result waits for its frame start.
* **CTRL.run cleared during a frame.** Frame control returns to idle at once, and from the gap once the gap work and the search have ended. Strobes are ignored while ``run`` is 0. The first strobe after ``run`` is set again starts a new frame at chirp 0.
* **CTRL.vote_en and CTRL.search_en.** ``vote_en`` is sampled with each slot, and ``search_en`` when ``peak_done`` arrives.
* **Configuration written during a window.** ``RX_LATENCY``, ``DWELL_CFG`` and ``SLOTS`` are captured at the window start and apply from the next window. ``THRESHOLD`` is read when a dwell ends and applies from the next dwell that ends.
* **Configuration written during a frame.** ``CENTER``, ``SLOPE`` and ``OFFSET`` of the candidate in force are latched by the sequencer at the frame start. ``FRAME_CFG`` is compared with the chirp index at each chirp.
* **Configuration written during a search.** The candidate tables, the limits, ``RX_BANDWIDTH`` and ``CHIRP_ACTIVE`` are read in each cycle of a search and must not change while ``STATUS`` search busy is 1. The tracks are held in the lanes from the start of the search, and a new track list does not affect it.
* **Result read against a search end.** ``BEST_PARAMS``, ``BEST_SCORE`` and ``SEARCH_CYCLES`` change at the end of a search, and ``STATUS`` bit 10 one cycle later. They are separate reads, and two of them read across the end of a search can belong to different searches. ``IRQ_STATUS`` bit 3 marks the end.

Resets during a transfer
~~~~~~~~~~~~~~~~~~~~~~~~

* **hresetn during a transfer.** The master is reset with the slave, and the transfer is abandoned. If the core had already taken the request, it completes it once (a write lands) and does not acknowledge it. If not, the request is never performed. The engine runs on, and an access in the first ``hclk`` cycle after the release is served.
* **rst_n during a transfer.** A transfer waiting on the core ends with ERROR once the AHB side sees the core in reset, and ``xreq`` falls. A macro write that the core had already taken either lands at its address or is lost, and no other entry changes, because the captured address and write data have no reset. The reset does not clear the macros. A register write is undone by the reset. Accesses get ERROR until the AHB side sees the core out of reset, after the core reset synchronizer has released (2 ``clk`` edges) and the view of it has passed 2 ``hclk`` edges. An access in the first cycle after the release therefore gets ERROR.
* **Both resets.** As for ``hresetn`` on the AHB side and as for ``rst_n`` on the core side.
* **Reset against an acknowledge.** The core's response (``xrdata``, ``xerr``) has no reset and holds until the core answers the next request. A transfer whose acknowledge reaches the AHB side before the AHB side sees the core in reset therefore completes as it would without the reset, a read with OKAY and its data or with ERROR for an unmapped address. When the AHB side sees the reset first or in the same cycle, the reset wins and the transfer gets ERROR. Every read under a core reset ends with ERROR or with OKAY and the right data.
* **Reset against samples, strobes and records.** While the core is in reset ``rx_tready``, ``syn_valid`` and ``dop_tvalid`` are low and strobes are ignored. Records waiting in the Doppler FIFO and a pending word are lost. In release 1.2 the core reset clears ``IRQ_STATUS`` bit 6 with the FIFO, and ``hresetn`` alone leaves both.

The minimum length of each reset is given in the specification (Resets).
