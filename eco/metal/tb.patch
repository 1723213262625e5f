--- a/tb/csc_tb.sv
+++ b/tb/csc_tb.sv
@@ -32,10 +32,16 @@ module csc_tb;
   localparam logic [15:0] RECIP = 16'h6000;
   localparam logic [15:0] CHIRP = 16'h8000;
 
-  localparam logic [31:0] ID_VALUE = 32'h4353_4301;
+  localparam logic [31:0] ID_VALUE = 32'h4353_4302;
   localparam logic [31:0] DWELL_RESET = 32'h0000_0C10;
   localparam int CLEAR_BUSY = 1 << 4;
+  localparam int IRQ_DROP = 1 << 0;
   localparam int IRQ_FRAME_START = 1 << 5;
+  localparam int IRQ_BACKLOG_FULL = 1 << 6;
+  localparam logic [31:0] IRQ_BITS = 32'h7F;
+
+  // records that wait in the Doppler FIFO and the dop_ output register
+  localparam int BACKLOG = 5;
 
   // minimum reset length of either domain
   localparam real RESET_NS = 50.0;
@@ -57,6 +63,9 @@ module csc_tb;
   logic   core_judge;
   logic   started;
 
+  // IRQ_ENABLE as written since the last core reset
+  logic [31:0] irq_enable;
+
   logic        clk;
   logic        rst_n;
   logic        hclk;
@@ -241,8 +250,11 @@ module csc_tb;
     end
   end
 
-  task automatic finish_run();
+  task automatic finish_run(input logic read_back = 1'b1);
     int total;
+    if (read_back) begin
+      check_identity(irq_enable);
+    end
     if (test == "workload") begin
       $display("FIGURE strobe_to_word_cycles %0d", u_syn.longest_latency);
       $display("FIGURE active_start_ns %0d", longint'(first_strobe_time));
@@ -275,6 +287,7 @@ module csc_tb;
 
   task automatic assert_core_reset();
     rst_n = 1'b0;
+    irq_enable = '0;
     core_judge = 1'b0;
     u_syn.quiet = 1'b1;
     u_dop.quiet = 1'b1;
@@ -382,6 +395,8 @@ module csc_tb;
     u_ahb.write(addr, data, result);
     if (result.error || result.aborted) begin
       fail($sformatf("write %h to %h not taken (error %0b)", data, addr, result.error));
+    end else if (addr == IRQ_ENABLE) begin
+      irq_enable = data & IRQ_BITS;
     end
   endtask
 
@@ -414,6 +429,11 @@ module csc_tb;
     end
   endtask
 
+  task automatic check_identity(input logic [31:0] enable);
+    check_read(ID, ID_VALUE);
+    check_read(IRQ_ENABLE, enable);
+  endtask
+
   task automatic poll(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] value,
                       input int timeout_us, output logic matched);
     logic [31:0] data;
@@ -731,9 +751,10 @@ module csc_tb;
     check_register(RX_BANDWIDTH, 32'h3FF, 32'hFFFF_FFFF);
     check_register(CHIRP_ACTIVE, 32'h1FFF, 32'hFFFF_FFFF);
     check_register(LFSR_SEED, 32'hFFFF, 32'hFFFF_ACE1);
-    check_register(IRQ_ENABLE, 32'h3F, 32'hFFFF_FFC0);
-    check_register(IRQ_ENABLE, 32'h3F, 32'hFFFF_FFFF);
-    check_register(IRQ_ENABLE, 32'h3F, 32'h0);
+    check_register(IRQ_ENABLE, IRQ_BITS, 32'hFFFF_FF80);
+    check_register(IRQ_ENABLE, IRQ_BITS, 32'hFFFF_FFFF);
+    check_register(IRQ_ENABLE, IRQ_BITS, 32'hFFFF_FFC0);
+    check_register(IRQ_ENABLE, IRQ_BITS, 32'h0);
     for (int index = 0; index < 16; index++) begin
       check_register(CENTER + 16'(4 * index), 32'h3FF, 32'hFFFF_FC00 | 32'(index * 37));
       check_register(OFFSET + 16'(4 * index), 32'h1FFF, 32'hFFFF_E000 | 32'(index * 411));
@@ -751,6 +772,8 @@ module csc_tb;
     check_read(ID, ID_VALUE);
     write_ok(FRAME_COUNT, 32'hFFFF_FFFF);
     check_read(FRAME_COUNT, 0);
+    write_ok(IRQ_STATUS, 32'hFFFF_FFFF);
+    check_read(IRQ_STATUS, 0);
     write_ok(TRACK + 16'h20, 32'hFFFF_FFFF);
     check_read(TRACK + 16'h20, 0);
     check_read(COMMAND, 0);
@@ -798,9 +821,9 @@ module csc_tb;
       logic [31:0] masks[$];
       addresses = '{IRQ_ENABLE, FRAME_CFG, RX_LATENCY, DWELL_CFG, SLOTS, THRESHOLD, TRACK_CFG, BAND_LIMITS,
                     SLOPE_LIMITS, RX_BANDWIDTH, CHIRP_ACTIVE, LFSR_SEED, CTRL};
-      values = '{32'h15, 32'hC3, 32'hB19, 32'hA2E, 32'h137, 32'h1234_5608, 32'h5D, 32'h02A1_0112, 32'h0345_0C21,
+      values = '{32'h55, 32'hC3, 32'hB19, 32'hA2E, 32'h137, 32'h1234_5608, 32'h5D, 32'h02A1_0112, 32'h0345_0C21,
                  32'h13A, 32'hE24, 32'hBEEF, 32'h6};
-      masks = '{32'h3F, 32'hFF, 32'hFFF, 32'hFFFF, 32'h3FF, 32'hFFFF_FFFF, 32'hFF, 32'h03FF_03FF, 32'h0FFF_0FFF,
+      masks = '{IRQ_BITS, 32'hFF, 32'hFFF, 32'hFFFF, 32'h3FF, 32'hFFFF_FFFF, 32'hFF, 32'h03FF_03FF, 32'h0FFF_0FFF,
                 32'h3FF, 32'h1FFF, 32'hFFFF, 32'h7};
       foreach (addresses[index]) begin
         write_ok(addresses[index], values[index]);
@@ -914,6 +937,149 @@ module csc_tb;
     end
     check_read(IRQ_STATUS, 0, IRQ_FRAME_START);
     write_ok(CTRL, 0);
+
+    test_backlog();
+  endtask
+
+  // Doppler backlog
+
+  // start of the cycle in which the latest synthesizer word was taken, the
+  // cycle in which its chirp's record is in the FIFO
+  realtime word_cycle_time;
+
+  always @(posedge clk) begin
+    if (syn_valid === 1'b1 && syn_ready === 1'b1) begin
+      word_cycle_time = $realtime - period_ns * 1ns;
+    end
+  end
+
+  task automatic wait_words(input int count);
+    while (u_syn.words < count) begin
+      @(posedge clk);
+    end
+  endtask
+
+  // the first of the hclk cycles can be cut short by the phase of hclk
+  task automatic check_irq_rise(input realtime event_time, input string what);
+    realtime earliest;
+    realtime latest;
+    earliest = event_time + (2 * period_ns + 2 * hclk_period_ns) * 1ns;
+    latest = event_time + (2 * period_ns + 4 * hclk_period_ns) * 1ns;
+    while (irq !== 1'b1 && $realtime <= latest) begin
+      @(irq or posedge hclk);
+    end
+    if (irq !== 1'b1) begin
+      fail($sformatf("irq did not rise for %s", what));
+    end else begin
+      $display("%t irq rose %0.3f ns after %s", $realtime, ($realtime - event_time) / 1ns, what);
+      if ($realtime < earliest) begin
+        fail($sformatf("irq rose %0.3f ns after %s, before 2 clk and 3 hclk cycles", ($realtime - event_time) / 1ns,
+                       what));
+      end
+    end
+  endtask
+
+  task automatic check_irq(input logic level, input string what);
+    repeat (4) @(posedge hclk);
+    if (irq !== level) begin
+      fail($sformatf("irq %b %s", irq, what));
+    end
+  endtask
+
+  // a frame of eight transmit chirps into a held Doppler port: four records
+  // wait, then five, then a sixth chirp drops its record; the port is
+  // released and the bit cleared, and two more chirps pass
+  task automatic test_backlog();
+    int words_base;
+    int records_base;
+
+    for (int entry = 0; entry < 8; entry++) begin
+      logic [31:0] low;
+      low = 32'h0200_0000 | ($urandom & 32'h00FF_FFFF);
+      write_ok(CHIRP + 16'(8 * entry), low);
+      write_ok(CHIRP + 16'(8 * entry + 4), $urandom & 32'hFFFF);
+      u_dop.entries[entry] = low[25:0];
+    end
+    u_dop.entries_known = 1'b1;
+    write_ok(COMMAND, 1);
+    write_ok(FRAME_CFG, 7);
+    write_ok(IRQ_STATUS, IRQ_BITS);
+    write_ok(IRQ_ENABLE, IRQ_BACKLOG_FULL);
+    write_ok(CTRL, 32'h1);
+
+    u_dop.set_ready(2);
+    repeat (2) @(posedge clk);
+    words_base = u_syn.words;
+    records_base = u_dop.records;
+
+    // four records wait
+    repeat (4) begin
+      u_source.add_strobe(60, 1'b0);
+    end
+    u_source.wait_strobes();
+    wait_words(words_base + 4);
+    repeat (20) @(posedge clk);
+    check_read(IRQ_STATUS, 0, IRQ_BACKLOG_FULL | IRQ_DROP);
+    if (irq !== 1'b0 || dop_tvalid !== 1'b1) begin
+      fail($sformatf("irq %b dop_tvalid %b with four records waiting", irq, dop_tvalid));
+    end
+
+    // the fifth sets the bit, and irq follows
+    u_source.add_strobe(60, 1'b0);
+    wait_words(words_base + 5);
+    #1ps;
+    check_irq_rise(word_cycle_time, "the fifth waiting record");
+    check_read(IRQ_STATUS, IRQ_BACKLOG_FULL, IRQ_BACKLOG_FULL | IRQ_DROP);
+
+    // a clear written while five wait meets the event and loses
+    write_ok(IRQ_STATUS, IRQ_BACKLOG_FULL);
+    check_read(IRQ_STATUS, IRQ_BACKLOG_FULL, IRQ_BACKLOG_FULL | IRQ_DROP);
+    check_irq(1'b1, "after a clear against a full backlog");
+
+    // the sixth record is dropped, after the bit was set
+    u_source.add_strobe(60, 1'b0);
+    wait_words(words_base + 6);
+    repeat (20) @(posedge clk);
+    check_read(IRQ_STATUS, IRQ_BACKLOG_FULL | IRQ_DROP, IRQ_BACKLOG_FULL | IRQ_DROP);
+    check_read(COUNTS, 1, 32'hFFFF);
+    write_ok(IRQ_STATUS, IRQ_BACKLOG_FULL | IRQ_DROP);
+    check_read(IRQ_STATUS, IRQ_BACKLOG_FULL, IRQ_BACKLOG_FULL | IRQ_DROP);
+
+    // the enable masks the bit
+    write_ok(IRQ_ENABLE, IRQ_DROP);
+    check_irq(1'b0, "with the backlog bit masked");
+    write_ok(IRQ_ENABLE, IRQ_BACKLOG_FULL);
+    check_irq(1'b1, "with the backlog bit enabled again");
+
+    // the five records leave, and the bit stays until cleared
+    u_dop.set_ready(0);
+    repeat (30) @(posedge clk);
+    if (u_dop.records - records_base != BACKLOG || dop_tvalid !== 1'b0) begin
+      fail($sformatf("%0d records left the held port, expected %0d", u_dop.records - records_base, BACKLOG));
+    end
+    check_read(IRQ_STATUS, IRQ_BACKLOG_FULL, IRQ_BACKLOG_FULL);
+    check_irq(1'b1, "after the backlog drained");
+    write_ok(IRQ_STATUS, IRQ_BACKLOG_FULL);
+    check_read(IRQ_STATUS, 0, IRQ_BACKLOG_FULL | IRQ_DROP);
+    check_irq(1'b0, "after the drained backlog was cleared");
+
+    // records pass a ready port without setting it
+    repeat (2) begin
+      u_source.add_strobe(60, 1'b0);
+    end
+    u_source.wait_strobes();
+    wait_words(words_base + 8);
+    repeat (20) @(posedge clk);
+    if (u_dop.records - records_base != BACKLOG + 2) begin
+      fail($sformatf("%0d records after the backlog, expected %0d", u_dop.records - records_base, BACKLOG + 2));
+    end
+    check_read(IRQ_STATUS, 0, IRQ_BACKLOG_FULL | IRQ_DROP);
+    check_irq(1'b0, "with records passing a ready port");
+
+    write_ok(CTRL, 0);
+    write_ok(IRQ_ENABLE, 0);
+    write_ok(IRQ_STATUS, IRQ_BITS);
+    u_dop.entries_known = 1'b0;
   endtask
 
   // standby: clocks running, nothing to do
@@ -924,7 +1090,7 @@ module csc_tb;
     u_syn.quiet = 1'b1;
     u_dop.quiet = 1'b1;
     write_ok(CTRL, 32'h6);
-    write_ok(IRQ_ENABLE, 32'h3F);
+    write_ok(IRQ_ENABLE, IRQ_BITS);
     for (int round = 0; round < 40; round++) begin
       repeat (200) @(posedge clk);
       check_read(ID, ID_VALUE);
@@ -1009,6 +1175,25 @@ module csc_tb;
     cycles = result.waits + 2;
   endtask
 
+  // the Doppler port is held from a cycle well clear of any record, so the
+  // records that wait are the words taken since
+  task automatic fill_backlog(output int records_base);
+    int words;
+    words = u_syn.words;
+    wait_words(words + 1);
+    repeat (8) @(posedge clk);
+    u_dop.set_ready(2);
+    repeat (2) @(posedge clk);
+    words = u_syn.words;
+    records_base = u_dop.records;
+    wait_words(words + BACKLOG - 1);
+    repeat (20) @(posedge clk);
+    check_read(IRQ_STATUS, 0, IRQ_BACKLOG_FULL);
+    wait_words(words + BACKLOG);
+    repeat (20) @(posedge clk);
+    check_read(IRQ_STATUS, IRQ_BACKLOG_FULL, IRQ_BACKLOG_FULL);
+  endtask
+
   task automatic test_reset_ahb();
     result_t result;
     logic [31:0] previous;
@@ -1064,6 +1249,37 @@ module csc_tb;
       previous = value_b;
     end
 
+    // an ahb reset leaves a full backlog, its bit and the enable, and the
+    // first access after it reads them
+    begin
+      int records_base;
+      int first;
+      fill_backlog(records_base);
+      write_ok(IRQ_ENABLE, IRQ_BACKLOG_FULL);
+      check_irq(1'b1, "for a full backlog in traffic");
+      assert_ahb_reset();
+      #(RESET_NS * 1ns);
+      first = u_ahb.post(IRQ_STATUS, 1'b0, '0);
+      release_ahb_reset();
+      u_ahb.wait_for(first);
+      result = u_ahb.result_of(first);
+      if (result.error || result.aborted || (result.rdata & IRQ_BACKLOG_FULL) == 0) begin
+        fail($sformatf("IRQ_STATUS %h in the first access after the ahb reset (error %0b)", result.rdata,
+                       result.error));
+      end
+      check_identity(IRQ_BACKLOG_FULL);
+      check_irq(1'b1, "after the ahb reset with the backlog full");
+      u_dop.set_ready(0);
+      repeat (30) @(posedge clk);
+      if (u_dop.records - records_base != BACKLOG) begin
+        fail($sformatf("%0d records left the port after the ahb reset, expected %0d", u_dop.records - records_base,
+                       BACKLOG));
+      end
+      write_ok(IRQ_STATUS, IRQ_BACKLOG_FULL);
+      check_read(IRQ_STATUS, 0, IRQ_BACKLOG_FULL);
+      write_ok(IRQ_ENABLE, 0);
+    end
+
     // the engine ran on through every ahb reset
     stop_traffic();
     if (u_syn.words - words_before != u_syn.strobes - strobes_before) begin
@@ -1082,13 +1298,14 @@ module csc_tb;
 
   // released is the hclk cycle of the release; an access whose address
   // phase falls in the first cycle after it must be refused
-  task automatic access_after_core_reset(input int point, input longint released);
+  task automatic access_after_core_reset(input int point, input longint released, input logic [15:0] addr = DWELL_CFG,
+                                         input logic [31:0] expected = DWELL_RESET);
     result_t result;
     int id;
     logic served;
     served = 1'b0;
     while (!served && u_ahb.cycle < released + 10 * CORE_UP_HCLK) begin
-      id = u_ahb.post(DWELL_CFG, 1'b0, '0);
+      id = u_ahb.post(addr, 1'b0, '0);
       u_ahb.wait_for(id);
       result = u_ahb.result_of(id);
       if (result.start_cycle <= released + 2 && !result.error) begin
@@ -1098,8 +1315,9 @@ module csc_tb;
         fail($sformatf("point %0d: access after the core reset aborted", point));
       end else if (!result.error) begin
         served = 1'b1;
-        if (result.rdata !== DWELL_RESET) begin
-          fail($sformatf("point %0d: DWELL_CFG %h after the core reset", point, result.rdata));
+        if (result.rdata !== expected) begin
+          fail($sformatf("point %0d: %h read %h after the core reset, expected %h", point, addr, result.rdata,
+                         expected));
         end
       end else if (result.start_cycle > released + CORE_UP_HCLK) begin
         fail($sformatf("point %0d: access refused %0d hclk cycles after the core reset ended", point,
@@ -1178,6 +1396,35 @@ module csc_tb;
       program_traffic();
     end
 
+    // a core reset empties a full backlog and clears its bit; the first
+    // access that is served reads IRQ_STATUS
+    begin
+      int records_base;
+      longint released;
+      fill_backlog(records_base);
+      write_ok(IRQ_ENABLE, IRQ_BACKLOG_FULL);
+      check_irq(1'b1, "for a full backlog in traffic");
+      assert_core_reset();
+      #(RESET_NS * 1ns);
+      rst_n = 1'b1;
+      released = u_ahb.cycle;
+      access_after_core_reset(points, released, IRQ_STATUS, 0);
+      check_identity(0);
+      repeat (4) @(posedge clk);
+      core_judge = 1'b1;
+      check_irq(1'b0, "after the core reset with the backlog full");
+      if (dop_tvalid !== 1'b0) begin
+        fail("a record waits after the core reset");
+      end
+      u_dop.set_ready(0);
+      repeat (30) @(posedge clk);
+      if (u_dop.records != records_base) begin
+        fail($sformatf("%0d records left the port after the core reset", u_dop.records - records_base));
+      end
+      wait_clear_done();
+      program_traffic();
+    end
+
     // in test mode the reset port drives the core reset directly
     stop_traffic();
     test_mode = 1'b1;
@@ -1249,6 +1496,7 @@ module csc_tb;
     traffic_on = 1'b0;
     traffic_strobes = 0;
     core_judge = 1'b0;
+    irq_enable = '0;
     rst_n = 1'b0;
     hresetn = 1'b0;
     scan_en = 1'b0;
@@ -1263,7 +1511,7 @@ module csc_tb;
       begin
         #(watchdog_us(test) * 1us);
         fail($sformatf("watchdog: %s still running after %0d us", test, watchdog_us(test)));
-        finish_run();
+        finish_run(1'b0);
       end
     join_none
 
@@ -1272,6 +1520,8 @@ module csc_tb;
     started = 1'b1;
     core_judge = 1'b1;
     wait_clear_done();
+    check_identity(0);
+    check_read(IRQ_STATUS, 0);
 
     case (test)
       "registers": test_registers();
