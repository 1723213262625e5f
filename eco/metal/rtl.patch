--- a/rtl/csc.sv
+++ b/rtl/csc.sv
@@ -165,6 +165,7 @@
   logic [LANES*5-1:0]  track_class;
   logic [LANES*9-1:0]  track_t0;
   logic                dop_drop;
+  logic                dop_backlog_full;
   logic [1:0]          syn_overrun;
   logic                search_overrun;
   logic                search_done;
@@ -267,6 +268,7 @@
     .track_class        (track_class),
     .track_t0           (track_t0),
     .dop_drop           (dop_drop),
+    .dop_backlog_full   (dop_backlog_full),
     .syn_overrun        (syn_overrun),
     .search_overrun     (search_overrun),
     .search_done        (search_done),
@@ -527,6 +529,7 @@
     .window_start_next (window_start_next),
     .syn_overrun       (syn_overrun),
     .dop_drop          (dop_drop),
+    .dop_backlog_full  (dop_backlog_full),
     .active_table      (active_table),
     .swap_pending      (swap_pending),
     .clock_request     (ramp_clock_request)
--- a/rtl/csc_dop_fifo.sv
+++ b/rtl/csc_dop_fifo.sv
@@ -5,6 +5,7 @@
   input  logic        push,
   input  logic [54:0] record,
   output logic        drop,
+  output logic        backlog_full,
   output logic [63:0] dop_tdata,
   output logic        dop_tvalid,
   input  logic        dop_tready
@@ -20,6 +21,7 @@
   logic [54:0] head;
 
   assign full = count[2];
+  assign backlog_full = full && dop_tvalid;
   assign write = push && !full;
   assign read = count != 3'd0 && (!dop_tvalid || dop_tready);
   assign head = storage[read_pointer];
--- a/rtl/csc_ramp.sv
+++ b/rtl/csc_ramp.sv
@@ -41,6 +41,7 @@
   output logic         window_start_next,
   output logic [1:0]   syn_overrun,
   output logic         dop_drop,
+  output logic         dop_backlog_full,
   output logic         active_table,
   output logic         swap_pending,
   output logic         clock_request
@@ -306,15 +307,16 @@
   end
 
   csc_dop_fifo u_dop_fifo (
-    .clk        (clk_free),
-    .clk_write  (clk),
-    .core_rst_n (core_rst_n),
-    .push       (syn_load),
-    .record     (record),
-    .drop       (dop_drop),
-    .dop_tdata  (dop_tdata),
-    .dop_tvalid (dop_tvalid),
-    .dop_tready (dop_tready)
+    .clk          (clk_free),
+    .clk_write    (clk),
+    .core_rst_n   (core_rst_n),
+    .push         (syn_load),
+    .record       (record),
+    .drop         (dop_drop),
+    .backlog_full (dop_backlog_full),
+    .dop_tdata    (dop_tdata),
+    .dop_tvalid   (dop_tvalid),
+    .dop_tready   (dop_tready)
   );
 
   // events to frame control, sense and registers
--- a/rtl/csc_regs.sv
+++ b/rtl/csc_regs.sv
@@ -63,6 +63,7 @@
   input  logic [LANES*9-1:0]  track_t0,
 
   input  logic                dop_drop,
+  input  logic                dop_backlog_full,
   input  logic [1:0]          syn_overrun,
   input  logic                search_overrun,
   input  logic                search_done,
@@ -85,7 +86,7 @@
   output logic [31:0]         bus_wdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4353_4301;
+  localparam logic [31:0] ID_VALUE = 32'h4353_4302;
 
   typedef enum logic [1:0] {
     IDLE,
@@ -188,8 +189,8 @@
 
   // register storage
   logic [2:0]  ctrl;
-  logic [5:0]  irq_status;
-  logic [5:0]  irq_enable;
+  logic [6:0]  irq_status;
+  logic [6:0]  irq_enable;
   logic [15:0] drop_count;
   logic [15:0] overrun_count;
   logic [31:0] frame_count;
@@ -201,13 +202,13 @@
   logic [11:0] class_slope_table [32];
 
   logic write_strobe;
-  logic [5:0] irq_events;
-  logic [5:0] irq_clear;
+  logic [6:0] irq_events;
+  logic [6:0] irq_clear;
 
   assign write_strobe = (state == EXEC) & cap_write;
 
-  assign irq_events = {frame_start, search_done & no_candidate, search_done, search_overrun, |syn_overrun, dop_drop};
-  assign irq_clear = (write_strobe & hit_scalar & (scalar_index == 5'd4)) ? cap_wdata[5:0] : 6'd0;
+  assign irq_events = {dop_backlog_full, frame_start, search_done & no_candidate, search_done, search_overrun, |syn_overrun, dop_drop};
+  assign irq_clear = (write_strobe & hit_scalar & (scalar_index == 5'd4)) ? cap_wdata[6:0] : 7'd0;
 
   // scalar registers
   always_ff @(posedge clk_regs or negedge rst_n) begin
@@ -231,7 +232,7 @@
     end else if (write_strobe && hit_scalar) begin
       case (scalar_index)
         5'd1: ctrl <= cap_wdata[2:0];
-        5'd5: irq_enable <= cap_wdata[5:0];
+        5'd5: irq_enable <= cap_wdata[6:0];
         5'd6: last_chirp <= cap_wdata[7:0];
         5'd7: rx_latency <= cap_wdata[11:0];
         5'd8: begin
@@ -388,8 +389,8 @@
       5'd0: scalar_data = ID_VALUE;
       5'd1: scalar_data = {29'd0, ctrl};
       5'd3: scalar_data = {21'd0, status_word};
-      5'd4: scalar_data = {26'd0, irq_status};
-      5'd5: scalar_data = {26'd0, irq_enable};
+      5'd4: scalar_data = {25'd0, irq_status};
+      5'd5: scalar_data = {25'd0, irq_enable};
       5'd6: scalar_data = {24'd0, last_chirp};
       5'd7: scalar_data = {20'd0, rx_latency};
       5'd8: scalar_data = {16'd0, settle, dwell};
