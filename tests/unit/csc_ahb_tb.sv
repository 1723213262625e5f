`timescale 1ns / 1ps

module csc_ahb_tb;

  localparam int LANES = 8;
  localparam real HCLK_HALF = 6.25;
  localparam real CLK_HALF = 4.3475;
  localparam real RESET_MIN = 50.0;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORT = 2;

  localparam int TRACKMAP = 0;
  localparam int SEARCH = 1;
  localparam int RAMP = 2;

  // clocks with a drifting phase
  logic clk = 1'b0;
  logic hclk = 1'b0;
  int jitter;
  bit started = 1'b0;

  always begin
    #(HCLK_HALF);
    hclk = ~hclk;
  end

  // the jitter sequence follows +seed=N, so each seed drifts differently
  real clk_half_now = CLK_HALF;
  int unsigned jitter_state = 1;

  initial begin
    if (!$value$plusargs("seed=%d", jitter_state)) begin
      jitter_state = 1;
    end
  end

  always begin
    #(clk_half_now);
    clk = ~clk;
    jitter_state = jitter_state * 1103515245 + 12345;
    jitter = int'(jitter_state[23:16] % 201);
    clk_half_now = CLK_HALF + (jitter - 100) * 0.001;
  end

  // resets
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic core_rst_n;
  logic core_up_h;
  logic ahb_up_c;

  csc_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .sync_rst_n (core_rst_n)
  );

  csc_sync #(.WIDTH(1)) u_core_up_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in (core_rst_n),
    .sync_out (core_up_h)
  );

  csc_sync #(.WIDTH(1)) u_ahb_up_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in (hresetn),
    .sync_out (ahb_up_c)
  );

  // AHB side
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq_core;
  logic        irq_h;
  logic        irq;

  logic        xreq;
  logic [15:2] xaddr;
  logic        xwrite;
  logic [31:0] xwdata;
  logic        xack;
  logic [31:0] xrdata;
  logic        xerr;

  csc_sync #(.WIDTH(1)) u_irq_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in (irq_core),
    .sync_out (irq_h)
  );

  csc_ahb u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (hsel),
    .ahb_haddr     (haddr),
    .ahb_htrans    (htrans),
    .ahb_hwrite    (hwrite),
    .ahb_hsize     (hsize),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (hwdata),
    .ahb_hready    (hreadyout),
    .ahb_hreadyout (hreadyout),
    .ahb_hresp     (hresp),
    .ahb_hrdata    (hrdata),
    .core_up_h     (core_up_h),
    .irq_h         (irq_h),
    .irq           (irq),
    .xreq          (xreq),
    .xaddr         (xaddr),
    .xwrite        (xwrite),
    .xwdata        (xwdata),
    .xack          (xack),
    .xrdata        (xrdata),
    .xerr          (xerr)
  );

  // core side
  logic [1:0]          phase = 2'd0;
  logic [LANES-1:0]    track_valid;
  logic [LANES*8-1:0]  track_count;
  logic [LANES*5-1:0]  track_class;
  logic [LANES*9-1:0]  track_t0;
  logic [5:0]          events = '0;
  logic                collide_pulse;
  logic                no_candidate = 1'b0;
  logic                swap;
  logic                map_clear;
  logic                seed_load;
  logic [16*10-1:0]    center;
  logic [8*12-1:0]     slope;
  logic [16*13-1:0]    offset;
  logic [32*10-1:0]    class_coef;
  logic [32*12-1:0]    class_slope;
  logic [31:0]         threshold;
  logic [7:0]          dwell;
  logic [7:0]          settle;

  logic [2:0]          bus_req;
  logic [2:0]          bus_ack;
  logic [31:0]         bus_rdata [3];
  logic [12:0]         trackmap_bus_addr;
  logic [7:0]          search_bus_addr;
  logic [8:0]          ramp_bus_addr;
  logic                bus_we;
  logic [31:0]         bus_wdata;

  for (genvar i = 0; i < LANES; i++) begin : g_track
    assign track_valid[i] = i[0];
    assign track_count[i*8 +: 8] = 8'(8'h10 + i);
    assign track_class[i*5 +: 5] = 5'(3 * i);
    assign track_t0[i*9 +: 9] = 9'(37 * i + 1);
  end

  // register clock gate with its enable flop, as in the top
  logic regs_clock_request;
  logic regs_enable;
  logic clk_regs;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      regs_enable <= 1'b1;
    end else begin
      regs_enable <= regs_clock_request;
    end
  end

  csc_clock_gate u_gate_regs (
    .clk         (clk),
    .enable      (regs_enable),
    .test_enable (1'b0),
    .gated_clk   (clk_regs)
  );

  csc_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                (clk),
    .clk_regs           (clk_regs),
    .rst_n              (core_rst_n),
    .clock_request      (regs_clock_request),
    .ahb_up_c           (ahb_up_c),
    .xreq               (xreq),
    .xaddr              (xaddr),
    .xwrite             (xwrite),
    .xwdata             (xwdata),
    .xack               (xack),
    .xrdata             (xrdata),
    .xerr               (xerr),
    .irq                (irq_core),
    .run                (),
    .search_en          (),
    .vote_en            (),
    .swap_request       (swap),
    .map_clear_request  (map_clear),
    .seed_load_request  (seed_load),
    .last_chirp         (),
    .rx_latency         (),
    .dwell              (dwell),
    .settle             (settle),
    .slots              (),
    .threshold          (threshold),
    .track_threshold    (),
    .band_lo            (),
    .band_hi            (),
    .slope_lo           (),
    .slope_hi           (),
    .rx_bandwidth       (),
    .chirp_active       (),
    .lfsr_seed          (),
    .center             (center),
    .slope              (slope),
    .offset             (offset),
    .class_coef         (class_coef),
    .class_slope        (class_slope),
    .phase              (phase),
    .active_table       (1'b1),
    .swap_pending       (1'b0),
    .clear_busy         (1'b0),
    .window_busy        (1'b1),
    .vote_busy          (1'b0),
    .peak_busy          (1'b0),
    .search_busy        (1'b1),
    .result_valid       (1'b1),
    .best_c             (4'd5),
    .best_s             (3'd6),
    .best_o             (4'd9),
    .best_lfsr          (16'hBEEF),
    .best_score         (16'd321),
    .search_cycles      (16'd2077),
    .track_valid        (track_valid),
    .track_count        (track_count),
    .track_class        (track_class),
    .track_t0           (track_t0),
    .dop_drop           (events[0]),
    .syn_overrun        ({1'b0, events[1]}),
    .search_overrun     (events[2]),
    .search_done        (events[3] | collide_pulse),
    .no_candidate       (no_candidate),
    .frame_start        (events[5]),
    .trackmap_bus_req   (bus_req[TRACKMAP]),
    .trackmap_bus_addr  (trackmap_bus_addr),
    .trackmap_bus_ack   (bus_ack[TRACKMAP]),
    .trackmap_bus_rdata (bus_rdata[TRACKMAP]),
    .search_bus_req     (bus_req[SEARCH]),
    .search_bus_addr    (search_bus_addr),
    .search_bus_ack     (bus_ack[SEARCH]),
    .search_bus_rdata   (bus_rdata[SEARCH]),
    .ramp_bus_req       (bus_req[RAMP]),
    .ramp_bus_addr      (ramp_bus_addr),
    .ramp_bus_ack       (bus_ack[RAMP]),
    .ramp_bus_rdata     (bus_rdata[RAMP]),
    .bus_we             (bus_we),
    .bus_wdata          (bus_wdata)
  );

  // unit ports: random latency, writes land in the acknowledge cycle
  int          latency_max [3] = '{16, 8, 16};
  int          latency_min [3] = '{1, 1, 1};
  logic [31:0] recip_memory [256];
  logic [31:0] chirp_memory [512];

  for (genvar u = 0; u < 3; u++) begin : g_unit
    int countdown = -1;
    int accesses = 0;
    logic ack;

    always @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        countdown <= -1;
        ack <= 1'b0;
      end else begin
        ack <= 1'b0;
        if (countdown < 0) begin
          if (bus_req[u] && !ack) begin
            int wait_cycles;
            wait_cycles = $urandom_range(latency_min[u], latency_max[u]);
            if (wait_cycles <= 1) begin
              ack <= 1'b1;
              accesses <= accesses + 1;
            end else begin
              countdown <= wait_cycles - 2;
            end
          end
        end else if (countdown == 0) begin
          countdown <= -1;
          ack <= 1'b1;
          accesses <= accesses + 1;
        end else begin
          countdown <= countdown - 1;
        end
      end
    end

    assign bus_ack[u] = ack;
  end

  assign bus_rdata[TRACKMAP] = {3'd5, trackmap_bus_addr, ~trackmap_bus_addr, 3'd2};
  assign bus_rdata[SEARCH] = recip_memory[search_bus_addr];
  assign bus_rdata[RAMP] = chirp_memory[ramp_bus_addr];

  always @(posedge clk) begin
    if (bus_ack[SEARCH] && bus_we) begin
      recip_memory[search_bus_addr] <= bus_wdata;
    end
    if (bus_ack[RAMP] && bus_we) begin
      chirp_memory[ramp_bus_addr] <= bus_wdata;
    end
  end

  // executions seen on the core side
  int write_exec [int];
  int read_takes = 0;
  int reads_issued = 0;
  int invented = 0;
  int replayed = 0;
  int failures = 0;
  int checks = 0;

  localparam logic [7:0] TAG = 8'h5A;

  always @(posedge clk) begin
    if (u_regs.take) begin
      if (xwrite) begin
        if (xwdata[31:24] == TAG) begin
          int serial;
          serial = int'(xwdata[23:0]);
          if (!write_exec.exists(serial)) begin
            invented++;
            $display("ERROR invented write %h to %h at %0t", xwdata, {xaddr, 2'b00}, $realtime);
          end else begin
            write_exec[serial]++;
            if (write_exec[serial] > 1) begin
              replayed++;
              $display("ERROR write %h executed %0d times at %0t", xwdata, write_exec[serial], $realtime);
            end
          end
        end
      end else begin
        read_takes++;
        if (read_takes > reads_issued) begin
          invented++;
          $display("ERROR read taken without an issued read at %0t", $realtime);
        end
      end
    end
  end

  // error response shape
  logic hreadyout_last = 1'b1;
  logic hresp_last = 1'b0;

  always @(negedge hclk) begin
    if (started && hresetn) begin
      if (hresp && hreadyout && !(hresp_last && !hreadyout_last)) begin
        failures++;
        $display("ERROR second error cycle without a first at %0t", $realtime);
      end
      if (hresp_last && !hreadyout_last && !(hresp && hreadyout)) begin
        failures++;
        $display("ERROR first error cycle not followed by the second at %0t", $realtime);
      end
    end
    hreadyout_last = hreadyout;
    hresp_last = hresp;
  end

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("ERROR %s at %0t", what, $realtime);
    end
  endtask

  // master, driving and sampling at the falling edge of hclk
  int last_waits;

  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                          input logic [2:0] size, output logic [31:0] rdata, output int status);
    @(negedge hclk);
    while (!hreadyout && hresetn) begin
      @(negedge hclk);
    end
    if (!hresetn) begin
      status = ABORT;
      return;
    end
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    if (!write) begin
      reads_issued++;
    end
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    last_waits = 0;
    while (!hreadyout && hresetn) begin
      last_waits++;
      @(negedge hclk);
    end
    if (!hresetn) begin
      status = ABORT;
      return;
    end
    rdata = hrdata;
    status = hresp ? ERROR : OKAY;
  endtask

  int serial_next = 1;

  task automatic write_word(input logic [15:0] address, input logic [31:0] data, output int status);
    logic [31:0] unused;
    transfer(1'b1, address, data, 3'd2, unused, status);
  endtask

  task automatic read_word(input logic [15:0] address, output logic [31:0] data, output int status);
    transfer(1'b0, address, 32'd0, 3'd2, data, status);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    int status;
    read_word(address, data, status);
    check(status == OKAY && data == value, $sformatf("%s: read %h gave %h status %0d, expected %h", what, address, data, status, value));
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] value, input string what);
    int status;
    write_word(address, value, status);
    check(status == OKAY, $sformatf("%s: write %h status %0d", what, address, status));
  endtask

  task automatic expect_error(input logic write, input logic [15:0] address, input logic [2:0] size, input string what);
    logic [31:0] data;
    int status;
    transfer(write, address, 32'h0, size, data, status);
    check(status == ERROR, $sformatf("%s: %h size %0d status %0d, expected ERROR", what, address, size, status));
  endtask

  // a write with a unique value that the core-side log can trace
  task automatic tagged_write(input logic [15:0] address, output int serial, output int status);
    serial = serial_next;
    serial_next++;
    write_exec[serial] = 0;
    write_word(address, {TAG, 24'(serial)}, status);
  endtask

  function automatic void judge(int serial, int status, string what);
    int count;
    count = write_exec[serial];
    checks++;
    if ((status == OKAY && count != 1) || count > 1) begin
      failures++;
      $display("ERROR %s: status %0d with %0d executions at %0t", what, status, count, $realtime);
    end
  endfunction

  task automatic settle_down();
    repeat (12) @(negedge hclk);
  endtask

  // reset pulses at the minimum length
  task automatic pulse_core_reset(realtime length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic pulse_ahb_reset(realtime length);
    hresetn = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    #(length);
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
  endtask

  // figures
  int wait_min [string];
  int wait_max [string];

  function automatic void note_wait(string key, int waits);
    if (!wait_min.exists(key) || waits < wait_min[key]) begin
      wait_min[key] = waits;
    end
    if (!wait_max.exists(key) || waits > wait_max[key]) begin
      wait_max[key] = waits;
    end
  endfunction

  // event pulse on the clear cycle of IRQ_STATUS
  bit collide_event = 1'b0;

  assign collide_pulse = collide_event & u_regs.write_strobe & u_regs.hit_scalar & (u_regs.scalar_index == 5'd4);

  task automatic pulse_event(int bit_index, int count);
    repeat (count) begin
      @(negedge clk);
      events[bit_index] = 1'b1;
      @(negedge clk);
      events[bit_index] = 1'b0;
    end
  endtask

  // tests
  logic [31:0] data;
  int status;
  int serial;
  int pulses_swap = 0;
  int pulses_clear = 0;
  int pulses_seed = 0;

  always @(posedge clk) begin
    if (started) begin
      pulses_swap <= pulses_swap + int'(swap);
      pulses_clear <= pulses_clear + int'(map_clear);
      pulses_seed <= pulses_seed + int'(seed_load);
    end
  end

  task automatic test_registers();
    expect_read(16'h000, 32'h4353_4301, "ID");
    expect_read(16'h004, 32'h0, "CTRL reset");
    expect_read(16'h020, 32'h0000_0C10, "DWELL_CFG reset");
    expect_read(16'h024, 32'h0000_0200, "SLOTS reset");
    expect_read(16'h030, 32'h03FF_0000, "BAND_LIMITS reset");
    expect_read(16'h034, 32'h07FF_0800, "SLOPE_LIMITS reset");
    expect_read(16'h00C, 32'h0000_0324, "STATUS");
    expect_read(16'h044, 32'hBEEF_0965, "BEST_PARAMS");
    expect_read(16'h048, 32'h8000_0141, "BEST_SCORE");
    expect_read(16'h04C, 32'd2077, "SEARCH_CYCLES");

    expect_write(16'h004, 32'hFFFF_FFFF, "CTRL");
    expect_read(16'h004, 32'h7, "CTRL mask");
    expect_write(16'h028, 32'hDEAD_BEEF, "THRESHOLD");
    expect_read(16'h028, 32'hDEAD_BEEF, "THRESHOLD");
    check(threshold == 32'hDEAD_BEEF, "threshold output");
    expect_write(16'h020, 32'hFFFF_0A20, "DWELL_CFG");
    expect_read(16'h020, 32'h0000_0A20, "DWELL_CFG mask");
    check(dwell == 8'h20 && settle == 8'h0A, "dwell and settle outputs");
    expect_write(16'h000, 32'h0, "ID write ignored");
    expect_read(16'h000, 32'h4353_4301, "ID after write");
    expect_read(16'h008, 32'h0, "COMMAND reads 0");

    for (int i = 0; i < 16; i++) begin
      expect_write(16'(16'h100 + 4 * i), 32'hFFFF_FC00 | 32'(i * 37), "CENTER");
      expect_write(16'(16'h180 + 4 * i), 32'hFFFF_E000 | 32'(i * 401), "OFFSET");
    end
    for (int i = 0; i < 8; i++) begin
      expect_write(16'(16'h140 + 4 * i), 32'hFFFF_F000 | 32'(i * 291), "SLOPE");
    end
    for (int i = 0; i < 32; i++) begin
      expect_write(16'(16'h200 + 4 * i), 32'(((i * 97) << 16) | (i * 29)), "CLASS");
    end
    for (int i = 0; i < 16; i++) begin
      expect_read(16'(16'h100 + 4 * i), 32'(i * 37), "CENTER read");
      check(center[i*10 +: 10] == 10'(i * 37), "center output");
      expect_read(16'(16'h180 + 4 * i), 32'(i * 401), "OFFSET read");
      check(offset[i*13 +: 13] == 13'(i * 401), "offset output");
    end
    for (int i = 0; i < 8; i++) begin
      expect_read(16'(16'h140 + 4 * i), 32'(i * 291), "SLOPE read");
      check(slope[i*12 +: 12] == 12'(i * 291), "slope output");
    end
    for (int i = 0; i < 32; i++) begin
      expect_read(16'(16'h200 + 4 * i), 32'(((i * 97) << 16) | (i * 29)), "CLASS read");
      check(class_coef[i*10 +: 10] == 10'(i * 29) && class_slope[i*12 +: 12] == 12'(i * 97), "class outputs");
    end
    for (int i = 0; i < 16; i++) begin
      if (i < LANES) begin
        expect_read(16'(16'h300 + 4 * i), {i[0] ? 1'b1 : 1'b0, 6'd0, 9'(37 * i + 1), 3'd0, 5'(3 * i), 8'(8'h10 + i)}, "TRACK");
      end else begin
        expect_read(16'(16'h300 + 4 * i), 32'h0, "TRACK beyond LANES");
      end
    end

    // command pulses
    expect_write(16'h008, 32'h1, "COMMAND swap");
    expect_write(16'h008, 32'h2, "COMMAND clear");
    phase = 2'd1;
    expect_write(16'h008, 32'h2, "COMMAND clear during frame");
    phase = 2'd0;
    expect_write(16'h040, 32'h1234, "LFSR_SEED");
    expect_read(16'h040, 32'h1234, "LFSR_SEED read");
    check(pulses_swap == 1 && pulses_clear == 1 && pulses_seed == 1,
          $sformatf("command pulses %0d %0d %0d", pulses_swap, pulses_clear, pulses_seed));
  endtask

  task automatic test_interrupts();
    pulse_event(0, 3);
    pulse_event(1, 2);
    pulse_event(5, 4);
    expect_read(16'h010, 32'h23, "IRQ_STATUS after events");
    expect_read(16'h050, 32'h0002_0003, "COUNTS");
    expect_read(16'h054, 32'd4, "FRAME_COUNT");
    check(irq == 1'b0, "irq low while disabled");
    expect_write(16'h014, 32'h20, "IRQ_ENABLE");
    repeat (6) @(negedge hclk);
    check(irq == 1'b1, "irq high when enabled");
    expect_write(16'h010, 32'h20, "IRQ_STATUS clear");
    repeat (6) @(negedge hclk);
    check(irq == 1'b0, "irq low after clear");
    expect_read(16'h010, 32'h03, "IRQ_STATUS after clear");

    // search done with no candidate
    @(negedge clk);
    no_candidate = 1'b1;
    events[3] = 1'b1;
    @(negedge clk);
    no_candidate = 1'b0;
    events[3] = 1'b0;
    expect_read(16'h010, 32'h1B, "IRQ_STATUS no candidate");
    expect_read(16'h00C, 32'h0000_0724, "STATUS no candidate");
    expect_write(16'h010, 32'h3F, "IRQ_STATUS clear all");
    expect_read(16'h010, 32'h0, "IRQ_STATUS cleared");

    // event in the clear cycle wins
    pulse_event(3, 1);
    collide_event = 1'b1;
    expect_write(16'h010, 32'h08, "IRQ_STATUS clear against event");
    collide_event = 1'b0;
    expect_read(16'h010, 32'h08, "IRQ_STATUS event wins");
    expect_write(16'h010, 32'h08, "IRQ_STATUS clear");

    // counting on
    pulse_event(0, 70);
    expect_read(16'h050, 32'h0002_0049, "COUNTS after more drops");
  endtask

  logic [15:0] unmapped_addresses [] = '{16'h058, 16'h0FC, 16'h160, 16'h1C0, 16'h280, 16'h340, 16'h3FC,
                                         16'h400, 16'h0800, 16'h6400, 16'h7FFC, 16'h8800, 16'hC000, 16'hFFFC};

  task automatic test_errors();
    expect_error(1'b0, 16'h000, 3'd0, "byte read");
    expect_error(1'b1, 16'h004, 3'd1, "halfword write");
    expect_error(1'b0, 16'h000, 3'd3, "doubleword read");
    expect_error(1'b0, 16'h002, 3'd2, "unaligned read");
    expect_error(1'b1, 16'h005, 3'd2, "unaligned write");
    foreach (unmapped_addresses[i]) begin
      expect_error(1'b0, unmapped_addresses[i], 3'd2, "unmapped read");
      expect_error(1'b1, unmapped_addresses[i], 3'd2, "unmapped write");
    end
    expect_read(16'h028, 32'hDEAD_BEEF, "THRESHOLD untouched by errors");
  endtask

  task automatic test_windows();
    int accesses;

    // trackmap reads: region, slot and half
    expect_read(16'h1000, {3'd5, 13'h0000, ~13'h0000, 3'd2}, "HIT slot 0 low");
    expect_read(16'h1FFC, {3'd5, 13'h03FF, ~13'h03FF, 3'd2}, "HIT slot 511 high");
    expect_read(16'h2008, {3'd5, 13'h0402, ~13'h0402, 3'd2}, "MAP bank 0 slot 1");
    expect_read(16'h5FFC, {3'd5, 13'h13FF, ~13'h13FF, 3'd2}, "MAP bank 3 slot 511 high");
    accesses = g_unit[TRACKMAP].accesses;
    expect_write(16'h3000, 32'h1, "MAP write ignored");
    check(g_unit[TRACKMAP].accesses == accesses, "MAP write stays off the unit port");

    for (int i = 0; i < 256; i += 51) begin
      expect_write(16'(16'h6000 + 4 * i), 32'(32'h7000 + i), "RECIP write");
    end
    for (int i = 0; i < 256; i += 51) begin
      expect_read(16'(16'h6000 + 4 * i), 32'(32'h7000 + i), "RECIP read");
    end
    for (int i = 0; i < 512; i += 77) begin
      expect_write(16'(16'h8000 + 4 * i), 32'(32'hC0DE_0000 + i), "CHIRP write");
    end
    for (int i = 0; i < 512; i += 77) begin
      expect_read(16'(16'h8000 + 4 * i), 32'(32'hC0DE_0000 + i), "CHIRP read");
    end
  endtask

  task automatic test_idle_busy();
    int bad;
    bad = 0;
    @(negedge hclk);
    hsel = 1'b1;
    haddr = 16'h000;
    for (int i = 0; i < 8; i++) begin
      htrans = i[0] ? 2'b01 : 2'b00;
      @(negedge hclk);
      if (!hreadyout || hresp) begin
        bad++;
      end
    end
    hsel = 1'b0;
    htrans = 2'b00;
    check(bad == 0, "IDLE and BUSY get zero-wait OKAY");
  endtask

  // write whose address phase overlaps the previous data phase
  task automatic test_pipelined();
    @(negedge hclk);
    while (!hreadyout) begin
      @(negedge hclk);
    end
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 16'h02C;
    hwrite = 1'b1;
    @(negedge hclk);
    hwdata = 32'h0000_00A5;
    haddr = 16'h02C;
    hwrite = 1'b0;
    reads_issued++;
    while (!hreadyout) begin
      @(negedge hclk);
    end
    check(!hresp, "pipelined write OKAY");
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    while (!hreadyout) begin
      @(negedge hclk);
    end
    check(!hresp && hrdata == 32'hA5, $sformatf("pipelined read gave %h", hrdata));
  endtask

  // isolated accesses start on an idle crossing, back-to-back ones wait for
  // the previous acknowledge to fall
  task automatic measure_waits();
    for (int gap = 0; gap < 2; gap++) begin
      string kind;
      kind = gap != 0 ? "isolated" : "back-to-back";
      for (int n = 0; n < 60; n++) begin
        #(gap * 150.0 + $urandom_range(0, 1000) * 0.0125);
        read_word(16'h028, data, status);
        note_wait({kind, " register read"}, last_waits);
        #(gap * 150.0 + $urandom_range(0, 1000) * 0.0125);
        write_word(16'h028, 32'hDEAD_BEEF, status);
        note_wait({kind, " register write"}, last_waits);
      end
      latency_min = '{16, 8, 16};
      for (int n = 0; n < 60; n++) begin
        #(gap * 150.0 + $urandom_range(0, 1000) * 0.0125);
        read_word(16'h2000, data, status);
        note_wait({kind, " map read, unit port wait 16"}, last_waits);
        #(gap * 150.0 + $urandom_range(0, 1000) * 0.0125);
        read_word(16'h6000, data, status);
        note_wait({kind, " recip read, unit port wait 8"}, last_waits);
        #(gap * 150.0 + $urandom_range(0, 1000) * 0.0125);
        write_word(16'h8000, 32'h0, status);
        note_wait({kind, " chirp write, unit port wait 16"}, last_waits);
      end
      latency_min = '{1, 1, 1};
    end
  endtask

  // a reset of one or both sides at a swept point of a transfer
  task automatic reset_sweep(input bit core, input bit ahb, input int points, input realtime step);
    string name;
    int outcome [3];
    int executed [3];
    name = core ? (ahb ? "both resets" : "core reset") : "AHB reset";
    outcome = '{0, 0, 0};
    executed = '{0, 0, 0};
    latency_min = '{1, 1, 16};
    for (int k = 0; k < points; k++) begin
      int serial_before;
      int status_before;
      int serial_after;
      int status_after;
      logic [15:0] target;

      case (k % 3)
        0: target = 16'h028;
        1: target = 16'(16'h6000 + 4 * (k % 256));
        default: target = 16'(16'h8000 + 4 * (k % 512));
      endcase
      fork
        begin
          tagged_write(target, serial_before, status_before);
        end
        begin
          #(k * step);
          fork
            if (core) begin
              pulse_core_reset(RESET_MIN);
            end
            if (ahb) begin
              pulse_ahb_reset(RESET_MIN);
            end
          join
        end
      join

      // access in the first hclk cycle after the release
      tagged_write(16'h028, serial_after, status_after);
      judge(serial_before, status_before, $sformatf("%s at step %0d, transfer before", name, k));
      outcome[status_before]++;
      executed[status_before] += write_exec[serial_before];
      judge(serial_after, status_after, $sformatf("%s at step %0d, transfer after", name, k));
      if (core && !ahb) begin
        check(status_before != ABORT, $sformatf("%s at step %0d: transfer aborted", name, k));
      end
      if (ahb && !core) begin
        check(status_before != ERROR, $sformatf("%s at step %0d: interrupted access gave ERROR", name, k));
        check(status_after == OKAY, $sformatf("%s at step %0d: first access after release gave %0d", name, k, status_after));
      end

      // the next access must be normal
      while (!core_up_h) begin
        @(negedge hclk);
      end
      expect_read(16'h000, 32'h4353_4301, $sformatf("%s at step %0d, recovery", name, k));
      #(($urandom_range(0, 1000)) * 0.013);
    end
    latency_min = '{1, 1, 1};
    $display("FIGURE %s over %0d points: OKAY %0d (%0d executed), ERROR %0d (%0d executed), aborted %0d (%0d executed)",
             name, points, outcome[OKAY], executed[OKAY], outcome[ERROR], executed[ERROR], outcome[ABORT], executed[ABORT]);
  endtask

  task automatic test_core_reset_waiting();
    int accesses;
    latency_min = '{1, 300, 1};
    latency_max = '{16, 300, 16};
    accesses = g_unit[SEARCH].accesses;
    fork
      tagged_write(16'h6010, serial, status);
      begin
        #(400.0);
        pulse_core_reset(RESET_MIN);
      end
    join
    check(status == ERROR, $sformatf("access waiting on the core gets ERROR at core reset, status %0d", status));
    check(g_unit[SEARCH].accesses == accesses, "aborted access never reached the unit");
    latency_min = '{1, 1, 1};
    latency_max = '{16, 8, 16};
    while (!core_up_h) begin
      @(negedge hclk);
    end
    expect_read(16'h000, 32'h4353_4301, "read after the aborted access");
  endtask

  task automatic test_core_in_reset();
    int takes;
    rst_n = 1'b0;
    repeat (4) @(negedge hclk);
    takes = read_takes;
    for (int i = 0; i < 6; i++) begin
      tagged_write(16'h028, serial, status);
      check(status == ERROR, "write while core in reset");
      judge(serial, status, "write while core in reset");
      check(write_exec[serial] == 0, "write while core in reset never executed");
      expect_error(1'b0, 16'h000, 3'd2, "read while core in reset");
    end
    #(300.0);
    rst_n = 1'b1;
    while (!core_up_h) begin
      @(negedge hclk);
    end
    expect_read(16'h028, 32'h0, "THRESHOLD reset by the core reset");
  endtask

  initial begin
    #(37.0);
    fork
      pulse_core_reset(RESET_MIN);
      pulse_ahb_reset(RESET_MIN);
    join
    while (!core_up_h) begin
      @(negedge hclk);
    end
    started = 1'b1;

    $display("registers at %0t", $realtime);
    test_registers();
    $display("interrupts at %0t", $realtime);
    test_interrupts();
    $display("errors at %0t", $realtime);
    test_errors();
    $display("windows at %0t", $realtime);
    test_windows();
    $display("idle busy at %0t", $realtime);
    test_idle_busy();
    $display("pipelined at %0t", $realtime);
    test_pipelined();
    $display("measure waits at %0t", $realtime);
    measure_waits();
    $display("core reset waiting at %0t", $realtime);
    test_core_reset_waiting();
    $display("core in reset at %0t", $realtime);
    test_core_in_reset();
    reset_sweep(1'b0, 1'b1, 300, 0.77);
    reset_sweep(1'b1, 1'b0, 300, 0.77);
    reset_sweep(1'b1, 1'b1, 300, 0.77);

    settle_down();
    foreach (wait_min[key]) begin
      $display("FIGURE wait states, %s: %0d to %0d", key, wait_min[key], wait_max[key]);
    end
    $display("executions: %0d tagged writes, %0d invented, %0d replayed", write_exec.num(), invented, replayed);
    failures += invented + replayed;
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $error("csc_ahb_tb failed");
    end
    $finish;
  end

  initial begin
    #(5ms);
    $display("ERROR time-out");
    $display("0 passed, 1 failed");
    $fatal(1, "time-out");
  end

endmodule
