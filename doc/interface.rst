Interface
=========

This is what the block shows at its ports and registers. The frame sequence, number formats and budgets that the fields refer to are in :doc:`plan`.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 10 42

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
     - core clock, 115 MHz
   * - ``rst_n``
     - in
     - 1
     - 
     - north
     - core reset, active low, asynchronous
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
     - sample valid, at most one sample every two cycles
   * - ``rx_tready``
     - out
     - 1
     - ``clk``
     - west
     - low in reset, high otherwise; samples outside a listen window are taken and discarded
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
     - synthesizer takes the word when ``syn_valid`` and ``syn_ready`` are both high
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
     - Doppler processing takes the record when ``dop_tvalid`` and ``dop_tready`` are both high
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - 
     - ``hclk``
     - north
     - AHB-Lite slave inputs; ``ahb_hburst`` and ``ahb_hprot`` are not used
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
     - interrupt, active high level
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
     - scan chain outputs, low in functional mode before stitching

AHB-Lite slave
--------------

Only 32-bit accesses to word-aligned addresses are served. A transfer with ``ahb_hsize`` other than 2, an unaligned address, or an unmapped address gets the two-cycle ERROR response. IDLE and BUSY transfers get a zero-wait OKAY. Every other access waits with ``ahb_hreadyout`` low until the core answers over the clock crossing. Bursts are served as a sequence of single accesses.

Register map
------------

Registers are 32 bits wide and reset by the core reset. Bits that the table does not name read as 0 and ignore writes. Write-only bits read as 0.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 62

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4353_4301
   * - 0x004
     - ``CTRL``
     - RW
     - [0] ``run``: frames follow the strobes. [1] ``search_en``. [2] ``vote_en``. Reset 0.
   * - 0x008
     - ``COMMAND``
     - WO
     - [0] ``swap``: swap the chirp tables at the next frame start. [1] ``map_clear``: clear the track map, taken only while no frame is running.
   * - 0x00C
     - ``STATUS``
     - RO
     - [1:0] phase (0 idle, 1 frame, 2 gap). [2] active table (0 is ``u_chirp0``). [3] swap pending. [4] clear busy. [5] window busy. [6] vote busy. [7] peak busy. [8] search busy. [9] result valid. [10] no valid candidate in the last search.
   * - 0x010
     - ``IRQ_STATUS``
     - RW1C
     - [0] Doppler record dropped. [1] strobe while a word was pending. [2] search overrun. [3] search done. [4] no valid candidate. [5] frame start.
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - same bits; ``irq`` is the OR of ``IRQ_STATUS`` and ``IRQ_ENABLE``
   * - 0x018
     - ``FRAME_CFG``
     - RW
     - [7:0] index of the frame's last chirp-table entry
   * - 0x01C
     - ``RX_LATENCY``
     - RW
     - [11:0] input samples skipped after a listen strobe
   * - 0x020
     - ``DWELL_CFG``
     - RW
     - [7:0] ``dwell``, decimated outputs per bin (3 to 255, reset 16). [15:8] ``settle``, outputs left out of each dwell (less than ``dwell``, reset 12).
   * - 0x024
     - ``SLOTS``
     - RW
     - [9:0] slots per listen window, 1 to 512
   * - 0x028
     - ``THRESHOLD``
     - RW
     - [31:0] dwell energy threshold
   * - 0x02C
     - ``TRACK_CFG``
     - RW
     - [7:0] track threshold
   * - 0x030
     - ``BAND_LIMITS``
     - RW
     - [9:0] ``BAND_LO``, [25:16] ``BAND_HI``, compared with ``CENTER``
   * - 0x034
     - ``SLOPE_LIMITS``
     - RW
     - [11:0] ``SLOPE_LO``, [27:16] ``SLOPE_HI``, signed, compared with ``SLOPE``
   * - 0x038
     - ``RX_BANDWIDTH``
     - RW
     - [9:0] ``W``
   * - 0x03C
     - ``CHIRP_ACTIVE``
     - RW
     - [12:0] ``A``
   * - 0x040
     - ``LFSR_SEED``
     - RW
     - [15:0] start state of the next search
   * - 0x044
     - ``BEST_PARAMS``
     - RO
     - [3:0] ``c``, [6:4] ``s``, [11:8] ``o``, [31:16] LFSR state of the best candidate
   * - 0x048
     - ``BEST_SCORE``
     - RO
     - [15:0] score, [31] valid
   * - 0x04C
     - ``SEARCH_CYCLES``
     - RO
     - core cycles of the last search, from start to done
   * - 0x050
     - ``COUNTS``
     - RO
     - [15:0] Doppler records dropped, [31:16] strobes while a word was pending, both saturating
   * - 0x054
     - ``FRAME_COUNT``
     - RO
     - frames started, wrapping
   * - 0x100 to 0x13C
     - ``CENTER[0..15]``
     - RW
     - [9:0]
   * - 0x140 to 0x15C
     - ``SLOPE[0..7]``
     - RW
     - [11:0]
   * - 0x180 to 0x1BC
     - ``OFFSET[0..15]``
     - RW
     - [12:0]
   * - 0x200 to 0x27C
     - ``CLASS[0..31]``
     - RW
     - [9:0] ``CLASS_COEF``, [27:16] ``CLASS_SLOPE``
   * - 0x300 to 0x33C
     - ``TRACK[0..15]``
     - RO
     - entry ``i`` below ``LANES``: [7:0] count, [12:8] class, [24:16] start slot, [31] valid. Higher entries read 0.

Memory windows
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 62

   * - Addresses
     - Name
     - Access
     - Layout
   * - 0x1000 to 0x1FFF
     - ``HIT``
     - RO
     - slot ``t`` at 0x1000 + 8t (bits 31:0) and +4 (bits 63:32); bit ``b`` is bin ``b``
   * - 0x2000 to 0x5FFF
     - ``MAP``
     - RO
     - bank ``k`` at 0x2000 + 0x1000k + 8t, low and high halves as above; byte ``j`` holds class 8k + j
   * - 0x6000 to 0x63FC
     - ``RECIP``
     - RW
     - entry ``{s, k}`` at 0x6000 + 4 x (32s + k), bits 15:0
   * - 0x8000 to 0x87FC
     - ``CHIRP``
     - RW
     - shadow table entry ``e`` at 0x8000 + 8e. A write to +0 holds bits 31:0 in a staging register, and a write to +4 writes bits 47:32 from its bits 15:0 together with the staged bits. Reads of +0 and +4 return bits 31:0 and 47:32.
