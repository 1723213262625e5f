`timescale 1ns / 1ps

module csc_frame_tb;

  localparam int CYCLES = 20000;

  logic       clk = 1'b0;
  logic       core_rst_n = 1'b0;
  logic [31:0] stimulus = '0;
  logic [10:0] expected;
  logic [10:0] observed;

  logic [1:0] phase;
  logic       peak_start;
  logic       search_start;
  logic       search_overrun;
  logic       map_clear;
  logic       seed_load;
  logic       en_sense;
  logic       en_map;
  logic       en_search;
  logic       en_ramp;

  csc_frame dut (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .run                (stimulus[0]),
    .search_en          (stimulus[1]),
    .last_chirp         (stimulus[23:16]),
    .frame_start        (stimulus[2]),
    .chirp_start        (stimulus[3]),
    .chirp_index        (stimulus[31:24]),
    .window_start_next  (stimulus[4]),
    .window_busy        (stimulus[5]),
    .vote_busy          (stimulus[6]),
    .clear_busy         (stimulus[7]),
    .peak_busy          (stimulus[8]),
    .peak_done          (stimulus[9]),
    .search_busy        (stimulus[10]),
    .map_clear_request  (stimulus[11]),
    .seed_load_request  (stimulus[12]),
    .map_bus_req        (stimulus[13]),
    .search_bus_req     (stimulus[14]),
    .ramp_clock_request (stimulus[15]),
    .phase              (phase),
    .peak_start         (peak_start),
    .search_start       (search_start),
    .search_overrun     (search_overrun),
    .map_clear          (map_clear),
    .seed_load          (seed_load),
    .en_sense           (en_sense),
    .en_map             (en_map),
    .en_search          (en_search),
    .en_ramp            (en_ramp)
  );

  always #4.3475 clk = !clk;

  logic [42:0] vectors [CYCLES];

  assign observed = {en_ramp, en_search, en_map, en_sense, seed_load, map_clear, search_overrun,
                     search_start, peak_start, phase};

  initial begin
    int errors;
    errors = 0;
    $readmemh("tests/cases/frame_vectors.hex", vectors);
    repeat (3) @(negedge clk);
    core_rst_n = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      stimulus = vectors[cycle][31:0];
      expected = vectors[cycle][42:32];
      #1;
      if (observed !== expected) begin
        if (errors < 10) begin
          $display("cycle %0d: outputs %03h, expected %03h", cycle, observed, expected);
        end
        errors++;
      end
    end
    if (errors == 0) begin
      $display("PASS csc_frame_tb: %0d cycles", CYCLES);
    end else begin
      $error("FAIL csc_frame_tb: %0d cycles differ", errors);
    end
    $finish;
  end

endmodule
