`timescale 1ns/1ps

// the bench itself writes no files, so its activity is dumped from here
module csc_power_top;
  csc_tb bench ();

  initial begin
    string file;
    if ($value$plusargs("activity=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, bench.dut);
    end
  end
endmodule
