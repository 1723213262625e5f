`timescale 1ns / 1ps

module csc_sense_tb;

  localparam int DEPTH = 1 << 20;
  localparam logic [31:0] END = 32'hffff_ffff;
  localparam int DRAIN_LIMIT = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [31:0] rx_tdata = '0;
  logic rx_tvalid = 1'b0;
  logic rx_tready;
  logic window_start = 1'b0;
  logic [11:0] rx_latency = '0;
  logic [7:0] dwell = 8'd16;
  logic [7:0] settle = 8'd12;
  logic [9:0] slots = 10'd1;
  logic [31:0] threshold = '0;
  logic window_busy;
  logic slot_valid;
  logic [8:0] slot_index;
  logic [63:0] slot_word;

  always #4 clk = ~clk;

  csc_sense u_sense (
    .clk          (clk),
    .clk_free     (clk),
    .rst_n        (rst_n),
    .rx_tdata     (rx_tdata),
    .rx_tvalid    (rx_tvalid),
    .rx_tready    (rx_tready),
    .window_start (window_start),
    .rx_latency   (rx_latency),
    .dwell        (dwell),
    .settle       (settle),
    .slots        (slots),
    .threshold    (threshold),
    .window_busy  (window_busy),
    .slot_valid   (slot_valid),
    .slot_index   (slot_index),
    .slot_word    (slot_word)
  );

  logic [31:0] stimulus [DEPTH];
  logic [31:0] expected [DEPTH];
  logic [31:0] filtered [DEPTH];
  string name;
  int expect_next = 0;
  int filter_next = 0;
  int errors = 0;
  int words_seen = 0;
  int outputs_seen = 0;
  longint cycle_count = 0;
  longint last_transfer = 0;
  longint slot_delay = 0;

  // ready low exactly in the cycle after a transfer, and the delay from the
  // last transfer to the slot word
  logic transferred = 1'b0;

  always @(posedge clk) begin
    cycle_count++;
    if (rst_n && cycle_count > 8 && rx_tready !== !transferred) begin
      $display("ERROR rx_tready %b with a transfer %0s the edge before", rx_tready, transferred ? "at" : "not at");
      errors++;
    end
    transferred = rx_tvalid && rx_tready;
    if (transferred) begin
      last_transfer = cycle_count;
    end
    if (slot_valid) begin
      slot_delay = cycle_count - last_transfer;
    end
  end

  // slot word check
  always @(posedge clk) begin
    if (rst_n && slot_valid) begin
      words_seen++;
      if (expected[expect_next] === END) begin
        $display("ERROR unexpected slot word %0d %016h", slot_index, slot_word);
        errors++;
      end else begin
        if (slot_index !== expected[expect_next][8:0] || slot_word !== {expected[expect_next+2], expected[expect_next+1]}) begin
          $display("ERROR slot %0d word %016h, expected slot %0d word %08h%08h", slot_index, slot_word,
                   expected[expect_next], expected[expect_next+2], expected[expect_next+1]);
          errors++;
        end
        expect_next += 3;
      end
    end
  end

  // filter output check
  always @(posedge clk) begin
    if (rst_n && u_sense.u_fir.out_valid && filtered[0] !== END) begin
      outputs_seen++;
      if (filtered[filter_next] === END) begin
        $display("ERROR unexpected filter output");
        errors++;
      end else begin
        if (u_sense.u_fir.out_i !== filtered[filter_next][17:0] || u_sense.u_fir.out_q !== filtered[filter_next+1][17:0]) begin
          if (errors < 10) begin
            $display("ERROR filter output %0d: %05h %05h, expected %05h %05h", filter_next / 2,
                     u_sense.u_fir.out_i, u_sense.u_fir.out_q, filtered[filter_next][17:0], filtered[filter_next+1][17:0]);
          end
          errors++;
        end
        filter_next += 2;
      end
    end
  end

  // inputs change on the falling edge, away from the sampling edge
  task automatic idle(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      rx_tvalid = 1'b0;
      rx_tdata = $urandom;
    end
  endtask

  // a sample stays offered until it is taken, so a gap of 0 offers it in the
  // cycle after the previous transfer
  task automatic send(input int gap, input logic [31:0] data);
    idle(gap);
    @(negedge clk);
    rx_tvalid = 1'b1;
    rx_tdata = data;
    while (rx_tready !== 1'b1) begin
      @(negedge clk);
    end
  endtask

  initial begin
    int position;
    int operation;
    int drained;

    if (!$value$plusargs("case=%s", name)) begin
      name = "tone";
    end
    for (int index = 0; index < DEPTH; index++) begin
      stimulus[index] = END;
      expected[index] = END;
      filtered[index] = END;
    end
    $readmemh({"tests/cases/sense_", name, "_stim.hex"}, stimulus);
    $readmemh({"tests/cases/sense_", name, "_expect.hex"}, expected);
    $readmemh({"tests/cases/sense_", name, "_filter.hex"}, filtered);

    // ready low in reset, high from the first edge after release
    repeat (3) @(posedge clk);
    if (rx_tready !== 1'b0) begin
      $display("ERROR rx_tready high in reset");
      errors++;
    end
    @(negedge clk);
    rx_tvalid = 1'b1;
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    if (rx_tready !== 1'b1 || window_busy !== 1'b0 || slot_valid !== 1'b0) begin
      $display("ERROR port state after reset: ready %b busy %b valid %b", rx_tready, window_busy, slot_valid);
      errors++;
    end
    idle(4);

    position = 0;
    operation = stimulus[0];
    while (operation != 0) begin
      case (operation)
        1: begin
          rx_latency = stimulus[position+1][11:0];
          dwell = stimulus[position+2][7:0];
          settle = stimulus[position+2][15:8];
          slots = stimulus[position+3][9:0];
          threshold = stimulus[position+4];
          position += 5;
        end
        2: begin
          idle(stimulus[position+1]);
          @(negedge clk);
          rx_tvalid = 1'b0;
          window_start = 1'b1;
          @(negedge clk);
          window_start = 1'b0;
          position += 2;
        end
        3: begin
          send(stimulus[position+1], stimulus[position+2]);
          position += 3;
        end
        4: begin
          drained = 0;
          while (window_busy && drained < DRAIN_LIMIT) begin
            idle(1);
            drained++;
          end
          if (window_busy) begin
            $display("ERROR window still busy after %0d cycles", DRAIN_LIMIT);
            errors++;
          end
          position += 1;
        end
        5: begin
          for (int count = 0; count < stimulus[position+1]; count++) begin
            send(stimulus[position+2], stimulus[position+3]);
          end
          position += 4;
        end
        default: begin
          $display("ERROR bad stimulus operation %0d at %0d", operation, position);
          errors++;
          operation = 0;
        end
      endcase
      if (operation != 0) begin
        operation = stimulus[position];
      end
    end
    idle(40);

    if (expected[expect_next] !== END) begin
      $display("ERROR slot words missing after %0d", expect_next / 3);
      errors++;
    end
    if (filtered[filter_next] !== END) begin
      $display("ERROR filter outputs missing after %0d", filter_next / 2);
      errors++;
    end
    $display("sense %s: %0d slot words, %0d filter outputs, %0d errors, last slot word %0d cycles after its last sample",
             name, words_seen, outputs_seen, errors, slot_delay);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
