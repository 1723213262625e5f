--- a/tb/csc_tb.sv
+++ b/tb/csc_tb.sv
@@ -52,6 +52,7 @@
   int     seed;
   logic   verbose;
   string  test;
+  string  case_folder;
   int     errors;
   logic   core_judge;
   logic   started;
@@ -178,6 +179,9 @@
     if (!$value$plusargs("test=%s", test)) begin
       test = "workload";
     end
+    if (!$value$plusargs("cases=%s", case_folder)) begin
+      case_folder = "tests/cases";
+    end
     hclk_period_ns = 12.5 * period_ns / 8.695;
     verbose = $test$plusargs("verbose");
   end
@@ -252,6 +256,12 @@
     if (test == "workload" && u_syn.latency_count == 0) begin
       fail("no strobe gave a word");
     end
+    if (test.substr(0, 5) == "reset_") begin
+      $display("%0d traffic records checked against their table entries", u_dop.entry_checks);
+      if (u_dop.entry_checks == 0) begin
+        fail("no traffic record was checked against its table entry");
+      end
+    end
     total = total_errors();
     if (total == 0) begin
       $display("BENCH PASS");
@@ -455,7 +465,7 @@
 
   task automatic load_case(input string name);
     string path;
-    path = $sformatf("tests/cases/bench_%s.hex", name);
+    path = $sformatf("%s/bench_%s.hex", case_folder, name);
     foreach (case_words[index]) begin
       case_words[index] = '0;
     end
@@ -931,8 +941,9 @@
   endtask
 
 
-  // traffic without expected values: frames of one listen and three
-  // transmit chirps, and register reads on the bus
+  // traffic without expected records: frames of one listen chirp and three
+  // others, each transmitted or not, and register reads on the bus. the
+  // table is known, so the entry fields of every record are checked
 
   logic traffic_on;
   int   traffic_strobes;
@@ -945,9 +956,13 @@
     write_ok(THRESHOLD, 32'h0000_1000);
     write_ok(TRACK_CFG, 1);
     for (int entry = 0; entry < 4; entry++) begin
-      write_ok(CHIRP + 16'(8 * entry), ($urandom & 32'h00FF_FFFF) | (entry == 0 ? 32'h0100_0000 : 32'h0200_0000));
+      logic [31:0] low;
+      low = ($urandom & 32'h02FF_FFFF) | (entry == 0 ? 32'h0100_0000 : 32'h0);
+      write_ok(CHIRP + 16'(8 * entry), low);
       write_ok(CHIRP + 16'(8 * entry + 4), $urandom & 32'hFFFF);
+      u_dop.entries[entry] = low[25:0];
     end
+    u_dop.entries_known = 1'b1;
     write_ok(COMMAND, 1);
     write_ok(CTRL, 32'h5);
   endtask
@@ -970,6 +985,7 @@
     traffic_on = 1'b0;
     u_source.wait_strobes();
     repeat (4000) @(posedge clk);
+    u_dop.entries_known = 1'b0;
   endtask
 
   // returns in the cycle whose closing edge takes the address phase
--- a/tb/csc_tb_dop.sv
+++ b/tb/csc_tb_dop.sv
@@ -22,6 +22,11 @@
   logic        was_stalled;
   logic [63:0] stalled_data;
 
+  // chirp-table entries that the traffic loaded, by chirp index
+  logic [25:0] entries[256];
+  logic        entries_known;
+  int          entry_checks;
+
   initial begin
     dop_tready = 1'b1;
     checking = 1'b0;
@@ -30,6 +35,8 @@
     percent = 100;
     errors = 0;
     records = 0;
+    entries_known = 1'b0;
+    entry_checks = 0;
     was_stalled = 1'b0;
     stalled_data = '0;
   end
@@ -39,6 +46,37 @@
     $display("%t mismatch: dop_ %s", $realtime, text);
   endfunction
 
+  // record fields by lowest bit and width
+  localparam int FIELDS = 9;
+  localparam string FIELD_NAMES[FIELDS] = '{"jitter", "start offset", "phase", "index", "parity",
+                                            "frequency offset", "transmit flag", "listen flag", "bits 63:55"};
+  localparam int FIELD_LOW[FIELDS] = '{0, 4, 17, 33, 41, 42, 53, 54, 55};
+  localparam int FIELD_WIDTH[FIELDS] = '{4, 13, 16, 8, 1, 11, 1, 1, 9};
+
+  function automatic string differences(input logic [63:0] record, input logic [63:0] expected);
+    string names;
+    logic [63:0] mask;
+    names = "";
+    for (int field = 0; field < FIELDS; field++) begin
+      mask = ((64'd1 << FIELD_WIDTH[field]) - 64'd1) << FIELD_LOW[field];
+      if ((record & mask) !== (expected & mask)) begin
+        names = {names, names == "" ? "" : ", ", FIELD_NAMES[field]};
+      end
+    end
+    return names;
+  endfunction
+
+  // the entry fields of a record belong to the entry of its own index
+  function automatic void check_entry(input logic [63:0] record);
+    logic [25:0] entry;
+    entry = entries[record[40:33]];
+    entry_checks = entry_checks + 1;
+    if (record[63:42] !== {9'd0, entry[24], entry[25], entry[10:0]}) begin
+      fail($sformatf("record %h of chirp %0d differs in %s from entry %h", record, record[40:33],
+                     differences(record, {9'd0, entry[24], entry[25], entry[10:0], record[41:0]}), entry));
+    end
+  endfunction
+
   task automatic expect_record(input logic [63:0] record);
     expected.push_back(record);
   endtask
@@ -76,13 +114,17 @@
 
       if (taken) begin
         records = records + 1;
+        if (entries_known) begin
+          check_entry(dop_tdata);
+        end
         if (checking) begin
           if (expected.size() == 0) begin
             fail($sformatf("record %h taken with none expected", dop_tdata));
           end else if (dop_tdata === expected[0]) begin
             void'(expected.pop_front());
           end else begin
-            fail($sformatf("record %h, expected %h", dop_tdata, expected[0]));
+            fail($sformatf("record %h, expected %h, differs in %s", dop_tdata, expected[0],
+                           differences(dop_tdata, expected[0])));
             void'(expected.pop_front());
           end
         end
--- a/tests/unit/csc_ramp_tb.sv
+++ b/tests/unit/csc_ramp_tb.sv
@@ -152,6 +152,26 @@
     cycle <= cycle + 1;
   end
 
+  // record fields by lowest bit and width
+  localparam int FIELDS = 9;
+  localparam string FIELD_NAMES[FIELDS] = '{"jitter", "start offset", "phase", "index", "parity",
+                                            "frequency offset", "transmit flag", "listen flag", "bits 63:55"};
+  localparam int FIELD_LOW[FIELDS] = '{0, 4, 17, 33, 41, 42, 53, 54, 55};
+  localparam int FIELD_WIDTH[FIELDS] = '{4, 13, 16, 8, 1, 11, 1, 1, 9};
+
+  function automatic string differences(input logic [63:0] record, input logic [63:0] expected);
+    string names;
+    logic [63:0] mask;
+    names = "";
+    for (int field = 0; field < FIELDS; field++) begin
+      mask = ((64'd1 << FIELD_WIDTH[field]) - 64'd1) << FIELD_LOW[field];
+      if ((record & mask) !== (expected & mask)) begin
+        names = {names, names == "" ? "" : ", ", FIELD_NAMES[field]};
+      end
+    end
+    return names;
+  endfunction
+
   // output monitors
   always @(posedge clk_free) begin
     if (core_rst_n && syn_valid && syn_ready) begin
@@ -163,7 +183,8 @@
     end
     if (core_rst_n && dop_tvalid && dop_tready) begin
       if (dop_tdata !== records[record_count]) begin
-        $error("record %0d: got %016h, expected %016h", record_count, dop_tdata, records[record_count]);
+        $error("record %0d: got %016h, expected %016h, differs in %s", record_count, dop_tdata,
+               records[record_count], differences(dop_tdata, records[record_count]));
         errors++;
       end
       record_count++;
