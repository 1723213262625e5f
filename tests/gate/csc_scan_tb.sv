`timescale 1ns/1ps

module csc_scan_tb;
  localparam int CHAINS = 8;
  localparam int EXTRA_CYCLES = 256;

  logic             clock;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // shift mode: both clocks in phase, resets released, gates open
  csc dut (
    .clk           (clock),
    .rst_n         (1'b1),
    .hclk          (clock),
    .hresetn       (1'b1),
    .rx_tdata      (32'd0),
    .rx_tvalid     (1'b0),
    .rx_tready     (),
    .syn_strobe    (1'b0),
    .syn_ready     (1'b0),
    .syn_word      (),
    .syn_valid     (),
    .dop_tdata     (),
    .dop_tvalid    (),
    .dop_tready    (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .irq           (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // 25 MHz
  initial begin
    clock = 1'b0;
    forever #20 clock = ~clock;
  end

  int                lengths [CHAINS];
  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] seen [$];
  logic [31:0]       pattern [CHAINS];

  function automatic logic [31:0] next_pattern(input logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    return state ^ (state << 5);
  endfunction

  initial begin
    int longest;
    int failures;
    string name;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, lengths[chain]) || lengths[chain] < 1) begin
        $display("SCAN FAIL: no +length%0d", chain);
        $finish;
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      pattern[chain] = 32'h9E37_79B9 * (chain + 1);
    end

    // bit k enters at rising edge k + 1, and is read after edge k + 1 + length - 1
    for (int cycle = 0; cycle <= longest + EXTRA_CYCLES; cycle++) begin
      if (cycle > 0) begin
        @(negedge clock);
        seen.push_back(scan_out);
      end else begin
        seen.push_back('0);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = next_pattern(pattern[chain]);
        scan_in[chain] = pattern[chain][0];
      end
      sent.push_back(scan_in);
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int compared;
      int wrong;
      compared = 0;
      wrong = 0;
      for (int cycle = lengths[chain]; cycle < seen.size(); cycle++) begin
        compared++;
        wrong += seen[cycle][chain] !== sent[cycle - lengths[chain]][chain];
      end
      $display("chain %0d: length %0d, %0d bits compared, %0d wrong", chain, lengths[chain], compared, wrong);
      failures += wrong != 0;
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d chains", failures);
    end
    $finish;
  end
endmodule
