module csc_search_tb;

  parameter int LANES = 8;

  localparam int CASE_WORDS = 356;
  localparam int MAX_WORDS = 1 + 8 * CASE_WORDS;
  localparam int CYCLE_LIMIT = 2100;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  logic                search_start = 1'b0;
  logic                abort = 1'b0;
  logic                search_busy;
  logic                search_done;
  logic [LANES-1:0]    track_valid;
  logic [8*LANES-1:0]  track_count;
  logic [5*LANES-1:0]  track_class;
  logic [9*LANES-1:0]  track_t0;
  logic [383:0]        class_slope;
  logic [159:0]        center;
  logic [95:0]         slope;
  logic [207:0]        offset;
  logic [9:0]          band_lo;
  logic [9:0]          band_hi;
  logic [11:0]         slope_lo;
  logic [11:0]         slope_hi;
  logic [9:0]          rx_bandwidth;
  logic [12:0]         chirp_active;
  logic [15:0]         lfsr_seed = '0;
  logic                seed_load = 1'b0;
  logic                bus_req = 1'b0;
  logic [7:0]          bus_addr = '0;
  logic                bus_we = 1'b0;
  logic [31:0]         bus_wdata = '0;
  logic                bus_ack;
  logic [31:0]         bus_rdata;
  logic                result_valid;
  logic [3:0]          best_c;
  logic [2:0]          best_s;
  logic [3:0]          best_o;
  logic [15:0]         best_lfsr;
  logic [15:0]         best_score;
  logic                no_candidate;
  logic [15:0]         search_cycles;

  csc_search #(
    .LANES (LANES)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .search_start (search_start),
    .abort        (abort),
    .search_busy  (search_busy),
    .search_done  (search_done),
    .track_valid  (track_valid),
    .track_count  (track_count),
    .track_class  (track_class),
    .track_t0     (track_t0),
    .class_slope  (class_slope),
    .center       (center),
    .slope        (slope),
    .offset       (offset),
    .band_lo      (band_lo),
    .band_hi      (band_hi),
    .slope_lo     (slope_lo),
    .slope_hi     (slope_hi),
    .rx_bandwidth    (rx_bandwidth),
    .chirp_active       (chirp_active),
    .lfsr_seed    (lfsr_seed),
    .seed_load    (seed_load),
    .bus_req      (bus_req),
    .bus_addr     (bus_addr),
    .bus_we       (bus_we),
    .bus_wdata    (bus_wdata),
    .bus_ack      (bus_ack),
    .bus_rdata    (bus_rdata),
    .result_valid (result_valid),
    .best_c     (best_c),
    .best_s     (best_s),
    .best_o     (best_o),
    .best_lfsr  (best_lfsr),
    .best_score (best_score),
    .no_candidate (no_candidate),
    .search_cycles (search_cycles)
  );

  logic [31:0] words [MAX_WORDS];
  logic [15:0] image [256];
  int          failures = 0;
  int          checks = 0;
  int          longest_wait = 0;
  int          worst_cycles = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s", what);
    end
  endtask

  // every drive and sample happens at the falling edge
  task automatic bus_access(input logic write, input logic [7:0] address, input logic [15:0] data,
                            output logic [15:0] read_data, output int wait_cycles);
    bus_req = 1'b1;
    bus_we = write;
    bus_addr = address;
    bus_wdata = {16'hDEAD, data};
    wait_cycles = 0;
    do begin
      @(negedge clk);
      wait_cycles++;
    end while (!bus_ack);
    read_data = bus_rdata[15:0];
    bus_req = 1'b0;
  endtask

  task automatic load_case(input int base);
    logic [15:0] unused;
    int          waited;
    band_lo = words[base + 2][9:0];
    band_hi = words[base + 3][9:0];
    slope_lo = words[base + 4][11:0];
    slope_hi = words[base + 5][11:0];
    rx_bandwidth = words[base + 6][9:0];
    chirp_active = words[base + 7][12:0];
    for (int i = 0; i < 16; i++) center[10*i +: 10] = words[base + 8 + i][9:0];
    for (int i = 0; i < 8; i++) slope[12*i +: 12] = words[base + 24 + i][11:0];
    for (int i = 0; i < 16; i++) offset[13*i +: 13] = words[base + 32 + i][12:0];
    for (int i = 0; i < 32; i++) class_slope[12*i +: 12] = words[base + 48 + i][11:0];
    for (int i = 0; i < LANES; i++) begin
      track_count[8*i +: 8] = words[base + 80 + i][7:0];
      track_class[5*i +: 5] = words[base + 80 + i][12:8];
      track_t0[9*i +: 9] = words[base + 80 + i][24:16];
      track_valid[i] = words[base + 80 + i][31];
    end
    for (int a = 0; a < 256; a++) begin
      image[a] = words[base + 90 + a][15:0];
      bus_access(1'b1, 8'(a), image[a], unused, waited);
    end
  endtask

  task automatic pulse_start();
    search_start = 1'b1;
    @(negedge clk);
    search_start = 1'b0;
  endtask

  // reads during a search meet the reciprocal loader
  task automatic bus_reads_during_search();
    logic [15:0] data;
    int          waited;
    int          address;
    address = 7;
    while (search_busy) begin
      bus_access(1'b0, 8'(address), 16'h0, data, waited);
      check(data === image[address], $sformatf("bus read %0d during search: %h, expected %h", address, data, image[address]));
      if (waited > longest_wait) longest_wait = waited;
      address = (address + 37) % 256;
    end
  endtask

  task automatic run_case(input int number, input int base);
    logic [31:0] flags;
    logic [31:0] expect_score;
    logic [31:0] expect_place;
    logic [15:0] before_lfsr;
    logic [15:0] before_score;
    logic [10:0] before_index;
    logic        before_valid;
    int          elapsed;
    bit          done_seen;

    flags = words[base];
    expect_score = words[base + 346 + 2 * (LANES - 6)];
    expect_place = words[base + 347 + 2 * (LANES - 6)];
    load_case(base);

    if (flags[0]) begin
      lfsr_seed = words[base + 1][15:0];
      seed_load = 1'b1;
      @(negedge clk);
      seed_load = 1'b0;
    end

    before_valid = result_valid;
    before_score = best_score;
    before_lfsr = best_lfsr;
    before_index = {best_s, best_c, best_o};

    // aborted attempt: no done, result kept, the retry starts from the same state
    if (flags[1]) begin
      pulse_start();
      repeat (700) @(negedge clk);
      abort = 1'b1;
      @(negedge clk);
      abort = 1'b0;
      done_seen = 1'b0;
      repeat (2200) begin
        @(negedge clk);
        if (search_done) done_seen = 1'b1;
      end
      check(!done_seen && !search_busy, $sformatf("case %0d: abort left the search running", number));
      check(result_valid === before_valid && best_score === before_score && best_lfsr === before_lfsr,
            $sformatf("case %0d: abort changed the result", number));
    end

    pulse_start();
    elapsed = 1;
    fork
      begin
        while (!search_done && elapsed < 3000) begin
          check(search_busy === 1'b1, $sformatf("case %0d: busy low before done", number));
          @(negedge clk);
          elapsed++;
        end
        done_seen = search_done;
        check(search_busy === 1'b0, $sformatf("case %0d: busy with done", number));
        @(negedge clk);
        check(search_done === 1'b0, $sformatf("case %0d: done longer than one cycle", number));
      end
      begin
        if (flags[2]) bus_reads_during_search();
      end
    join

    $display("case %0d: search cycles %0d (register %0d)", number, elapsed, search_cycles);
    if (elapsed > worst_cycles) worst_cycles = elapsed;
    check(done_seen, $sformatf("case %0d: no search_done", number));
    check(elapsed <= CYCLE_LIMIT, $sformatf("case %0d: %0d cycles", number, elapsed));
    check(search_cycles == 16'(elapsed), $sformatf("case %0d: cycles register %0d, measured %0d", number, search_cycles, elapsed));
    if (expect_score[31]) begin
      check(no_candidate === 1'b0 && result_valid === 1'b1, $sformatf("case %0d: no result", number));
      check(best_score === expect_score[15:0],
            $sformatf("case %0d: score %0d, expected %0d", number, best_score, expect_score[15:0]));
      check({best_s, best_c, best_o} === expect_place[10:0],
            $sformatf("case %0d: candidate %0d, expected %0d", number, {best_s, best_c, best_o}, expect_place[10:0]));
      check(best_lfsr === expect_place[31:16],
            $sformatf("case %0d: lfsr %h, expected %h", number, best_lfsr, expect_place[31:16]));
    end else begin
      check(no_candidate === 1'b1, $sformatf("case %0d: no_candidate not set", number));
      check(result_valid === before_valid && best_score === before_score && best_lfsr === before_lfsr
            && {best_s, best_c, best_o} === before_index,
            $sformatf("case %0d: result changed without a candidate", number));
    end
  endtask

  string path;
  int    count;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    $readmemh(path, words);
    count = words[0];

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check(search_busy === 1'b0 && search_done === 1'b0 && result_valid === 1'b0 && bus_ack === 1'b0,
          "outputs after reset");

    for (int number = 0; number < count; number++) begin
      run_case(number + 1, 1 + number * CASE_WORDS);
    end

    $display("longest search: %0d cycles", worst_cycles);
    $display("longest bus wait during a search: %0d cycles", longest_wait);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "%s: %0d checks failed", path, failures);
    end
    $finish;
  end

endmodule
