Track map
=========

The track map counts, for every slope class and start slot, how many hits lie on the interferer track that starts there. It owns five 512x64 macros: ``u_hit`` holds the hit image and ``u_map0`` to ``u_map3`` hold the counters. Bank *j* holds classes 8\ *j* to 8\ *j*\ +7, one word per start slot and one byte per class (byte *i* is class 8\ *j*\ +\ *i*). The unit votes each hit into the four banks in parallel, halves every counter in a peak pass between frames, and keeps a sorted list of the ``LANES`` strongest tracks for the candidate search.

Every read of a macro returns its data in the capture register beside it two cycles later, and the data is used only from there.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 12 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - gated track map clock, core reset
   * - ``slot_valid``
     - in
     - 1
     - one-cycle pulse, ``slot_index`` and ``slot_word`` valid
   * - ``slot_index``, ``slot_word``
     - in
     - 9, 64
     - slot *t* and its hits (bit *b* set for a hit in bin *b*)
   * - ``class_coef``
     - in
     - 320
     - CLASS_COEF of class *k* in bits [10\ *k*\ +9:10\ *k*]
   * - ``track_threshold``
     - in
     - 8
     - TRACK_CFG
   * - ``vote_en``
     - in
     - 1
     - sampled with ``slot_valid``
   * - ``peak_start``, ``map_clear``
     - in
     - 1
     - one-cycle requests
   * - ``vote_busy``, ``clear_busy``, ``peak_busy``
     - out
     - 1
     - work pending or running
   * - ``peak_done``
     - out
     - 1
     - one-cycle pulse when the track list is final
   * - ``track_valid``, ``track_count``, ``track_class``, ``track_t0``
     - out
     - 1, 8, 5, 9 per entry
     - entry *i* in bit *i* and fields [8\ *i*\ +7:8\ *i*], [5\ *i*\ +4:5\ *i*], [9\ *i*\ +8:9\ *i*], entry 0 the strongest
   * - ``bus_req``, ``bus_addr``, ``bus_we``, ``bus_wdata``
     - in
     - 1, 13, 1, 32
     - bus request, held until acknowledged, address {region[2:0], slot[8:0], half}
   * - ``bus_ack``, ``bus_rdata``
     - out
     - 1, 32
     - one-cycle acknowledge with the read data

Bank schedule
-------------

A free-running phase counter divides time into rounds of nine cycles. Banks 0 and 2 (even) and banks 1 and 3 (odd) follow these phases.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Phase
     - Vote, even bank
     - Vote, odd bank
     - Peak pass, every bank
     - Clear pass, every bank
   * - 0
     - read class
     - write class
     - read word
     - write zero
   * - 1
     - read class
     - bus
     - read word
     - write zero
   * - 2, 3
     - write class
     - read class
     - write word back halved
     - write zero
   * - 4, 5
     - read class
     - write class
     - read word
     - write zero
   * - 6, 7
     - write class
     - read class
     - write word back halved
     - write zero
   * - 8
     - bus
     - write class
     - bus
     - bus

Every bank thus leaves one phase in nine to the bus in every schedule, whether or not a request is waiting. The odd bank runs two phases behind the even one while voting so that both banks of a pair share one start-slot multiplier.

Clear pass
----------

The macros are not reset, so a clear pass runs after every core reset and after every ``map_clear``. It writes zero to every word of the four banks at phases 0 to 7, which takes 64 rounds (576 cycles). ``clear_busy`` is high from reset, or from the cycle after ``map_clear``, until the last word is written. A clear waits for the hit being voted to finish, and no vote starts until the clear is done. The hit image and the track list are not cleared.

Slots and hit image
-------------------

``slot_valid`` loads the slot into a register. The register is written to ``u_hit`` at the next cycle whose phase is not taken by a bus read of the hit image, so at most two cycles after the pulse. When ``vote_en`` is high with the pulse, the slot is also queued for voting. The voter takes the word from this register, not from ``u_hit``, so the register is the one slot of buffering. A slot arrives at most once every 1,536 cycles and its votes take at most 1,170 cycles (1,166 measured with all 64 bins hit), so the voter always empties the register in time. A slot that arrived earlier would replace the queued word, and the votes of the replaced slot would be lost.

Vote schedule
-------------

The voter scans the queued word from bin 0 upwards at one bin a cycle and hands each hit (*t*, *b*) to the vote stage at the end of a round. A hit occupies two rounds (18 cycles). In the first round each bank votes its classes 0 to 3, and in the second its classes 4 to 7. Each vote is a read and a byte-masked write of the same word two cycles later, so a hit costs 16 port cycles per bank plus two bus phases. The start slot is computed in three pipeline stages ahead of the read: class coefficient, product *b* x CLASS_COEF, then t0 = *t* - ((product + 8) >>> 4). The write reuses the address of its read. A vote whose t0 lies outside 0 to 511 leaves the bank idle in both of its cycles. The counter is incremented from the capture register and saturates at 255.

Votes never need merging or forwarding. Two votes to one word in consecutive cycles always belong to different classes, so each write changes only its own byte and leaves the other untouched. The next vote of the same class belongs to the next hit and reads its word at least 16 cycles after the write. A full slot of 64 hits takes 64 x 18 = 1,152 cycles plus a few cycles of scan and pipeline. ``vote_busy`` is high while a slot is queued, bins remain to be scanned, a hit is being voted, a vote is in the pipeline, or the hit image write is waiting.

Peak pass
---------

``peak_start`` starts the pass once the current hit is voted and no clear is pending. The track list is emptied in the first cycle of the pass. The pass reads words 0 to 511 of the four banks at phases 0, 1, 4 and 5, with the same address in every bank. When a word arrives in the capture registers it is written back with every byte halved (count >> 1), and it becomes the window word. The offers of the previous word are then decided for each of the 32 classes, on the counts before halving: a class offers its count when the count is at least ``track_threshold``, greater than the count of the same class one slot earlier, and at least the count one slot later. The neighbours of slots 0 and 511 count as zero. Every qualifying class is offered, so a bank word can offer up to eight tracks. A flat run offers only its first slot, and that includes two neighbouring slots saturated at 255.

The offers of one word drain from the window at two a cycle, one from banks 0 and 1 and one from banks 2 and 3. While they drain the window must not change. The word that revealed them is therefore not written back, the reads after it are discarded, and the read address returns to that word. Reading resumes once the offers have drained, and the word is then written back and accepted without offering the previous word again. Without offers the pass takes 128 rounds. Each word that offers adds its drain time (up to 16 cycles) plus the time to read the next word again (about one round).

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Map contents
     - Pass length (cycles)
   * - no qualifying counter
     - 1,156
   * - a few tracks (random frames of the unit testbench)
     - 1,189 to 1,191
   * - directed cases of the unit testbench (plateaus, saturation, edges)
     - 3,586 to 3,666
   * - every class qualifying at every second slot (8,192 offers)
     - 6,918

The list holds ``LANES`` entries sorted by higher count, then lower class, then lower start slot. It merges two offers a cycle, and offers that rank below the last entry are dropped. Unused entries read as zero. ``peak_done`` is a one-cycle pulse once the last offer has entered the list. The list then stays unchanged until the next pass starts, and it is unaffected by votes, clears and bus reads.

Bus port
--------

The bus port reads the hit image (region 0) and map banks 0 to 3 (regions 1 to 4). Bits 31:0 of the 64-bit word are returned for ``half`` = 0 and bits 63:32 for ``half`` = 1. A request is accepted when ``bus_req`` is high and no acknowledge was given in the same cycle, so the requester must drop ``bus_req`` in the cycle after ``bus_ack``. The read goes to the macro at the next bus phase of the addressed bank (phase 1 for banks 1 and 3 while voting, phase 8 otherwise and for the hit image), and ``bus_ack`` follows 11 cycles after the request is sampled at the latest. Writes and regions 5 to 7 are acknowledged in the next cycle with zero data and change nothing.

Requests that meet
------------------

A bus read sees every vote whose read was issued before it in full, because no bank has a read outstanding at its bus phase. It never sees a word between the read and the write of a vote. During a peak pass the bus read returns the word either as it was before the pass or halved, depending on whether the pass has accepted it. During a clear it returns zero for words already cleared and the old contents otherwise.

A ``peak_start`` or ``map_clear`` that arrives while hits are still queued is held until the hit in the vote stage is done. The remaining hits are voted after the pass or clear, into the halved or cleared map. A clear that is requested during a peak pass runs after it, and a peak pass requested during a clear runs after the clear. Frame control issues ``peak_start`` only while ``vote_busy`` is low, so in normal operation all votes of a frame are counted before its pass.
