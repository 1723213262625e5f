--- a/rtl/csc_ramp.sv
+++ b/rtl/csc_ramp.sv
@@ -106,7 +106,7 @@
   logic        phase_busy;
   logic [15:0] phase;
   logic [63:0] word;
-  logic [41:0] record;
+  logic [54:0] record;
 
   // strobe pin register and pending events
   always_ff @(posedge clk_free or negedge core_rst_n) begin
@@ -275,7 +275,7 @@
   assign frequency = {2'd0, center_value} + {{1{entry[10]}}, entry[10:0]};
   assign delay = {1'b0, offset_value} + {10'd0, lfsr[3:0]};
   assign word = {phase[15:5], entry[25], entry[24], delay, entry[23:11], slope_value, frequency};
-  assign record = {parity, index, phase, offset_value, lfsr[3:0]};
+  assign record = {entry[24], entry[25], entry[10:0], parity, index, phase, offset_value, lfsr[3:0]};
 
   csc_ramp_phase u_phase (
     .clk        (clk),
--- a/rtl/csc_dop_fifo.sv
+++ b/rtl/csc_dop_fifo.sv
@@ -3,21 +3,21 @@
   input  logic        clk_write,
   input  logic        core_rst_n,
   input  logic        push,
-  input  logic [41:0] record,
+  input  logic [54:0] record,
   output logic        drop,
   output logic [63:0] dop_tdata,
   output logic        dop_tvalid,
   input  logic        dop_tready
 );
 
-  logic [41:0] storage [4];
+  logic [54:0] storage [4];
   logic [1:0]  write_pointer;
   logic [1:0]  read_pointer;
   logic [2:0]  count;
   logic        full;
   logic        write;
   logic        read;
-  logic [41:0] head;
+  logic [54:0] head;
 
   assign full = count[2];
   assign write = push && !full;
@@ -60,10 +60,10 @@
 
   always_ff @(posedge clk) begin
     if (read) begin
-      dop_tdata[41:0] <= head;
+      dop_tdata[54:0] <= head;
     end
   end
 
-  assign dop_tdata[63:42] = '0;
+  assign dop_tdata[63:55] = '0;
 
 endmodule
