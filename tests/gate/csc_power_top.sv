`timescale 1ns/1ps

// the bench itself writes no files, so its activity is dumped from here; a
// run cut short at +activity_until_ns gives the activity before a window
module csc_power_top;
  csc_tb bench ();

  initial begin
    string file;
    real until_ns;
    if ($value$plusargs("activity=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, bench.dut);
    end
    if ($value$plusargs("activity_until_ns=%f", until_ns)) begin
      #(until_ns * 1ns);
      $finish;
    end
  end
endmodule
