`timescale 1ns / 1ps

module csc_ramp_tb;

  localparam int LINES = 1024;
  localparam int LATENCY_LIMIT = 6;
  localparam int RELEASE_DELAY = 10;

  localparam logic [7:0] BUS_WRITE = 8'h01;
  localparam logic [7:0] BUS_READ = 8'h02;
  localparam logic [7:0] SWAP = 8'h03;
  localparam logic [7:0] RESULT = 8'h04;
  localparam logic [7:0] STROBE = 8'h05;
  localparam logic [7:0] DOP_STALL = 8'h06;
  localparam logic [7:0] DOP_RELEASE = 8'h07;
  localparam logic [7:0] CENTER = 8'h08;
  localparam logic [7:0] SLOPE = 8'h09;
  localparam logic [7:0] OFFSET = 8'h0A;
  localparam logic [7:0] LAST_CHIRP = 8'h0B;
  localparam logic [7:0] SEED = 8'h0C;
  localparam logic [7:0] RUN = 8'h0D;
  localparam logic [7:0] FINISH = 8'h0F;

  logic         clk_free = 1'b0;
  logic         clk;
  logic         core_rst_n = 1'b0;
  logic         gate_enable;

  logic         syn_strobe = 1'b0;
  logic         syn_ready = 1'b0;
  logic [63:0]  syn_word;
  logic         syn_valid;
  logic [63:0]  dop_tdata;
  logic         dop_tvalid;
  logic         dop_tready = 1'b0;

  logic         run = 1'b0;
  logic [7:0]   last_chirp = '0;
  logic         swap_request = 1'b0;
  logic [15:0]  lfsr_seed = '0;
  logic [159:0] center_table = '0;
  logic [95:0]  slope_table = '0;
  logic [207:0] offset_table = '0;
  logic         search_done = 1'b0;
  logic         result_valid = 1'b0;
  logic [3:0]   result_center = '0;
  logic [2:0]   result_slope = '0;
  logic [3:0]   result_offset = '0;
  logic [15:0]  result_lfsr = '0;

  logic         bus_req = 1'b0;
  logic [8:0]   bus_addr = '0;
  logic         bus_we = 1'b0;
  logic [31:0]  bus_wdata = '0;
  logic         bus_ack;
  logic [31:0]  bus_rdata;

  logic         frame_start;
  logic         chirp_start;
  logic [7:0]   chirp_index;
  logic         chirp_listen;
  logic         window_start;
  logic         window_start_next;
  logic [1:0]   syn_overrun;
  logic         dop_drop;
  logic         active_table;
  logic         swap_pending;
  logic         clock_request;

  csc_ramp dut (
    .clk               (clk),
    .clk_free          (clk_free),
    .core_rst_n        (core_rst_n),
    .syn_strobe        (syn_strobe),
    .syn_ready         (syn_ready),
    .syn_word          (syn_word),
    .syn_valid         (syn_valid),
    .dop_tdata         (dop_tdata),
    .dop_tvalid        (dop_tvalid),
    .dop_tready        (dop_tready),
    .run               (run),
    .last_chirp        (last_chirp),
    .swap_request      (swap_request),
    .lfsr_seed         (lfsr_seed),
    .center_table      (center_table),
    .slope_table       (slope_table),
    .offset_table      (offset_table),
    .search_done       (search_done),
    .result_valid      (result_valid),
    .result_center     (result_center),
    .result_slope      (result_slope),
    .result_offset     (result_offset),
    .result_lfsr       (result_lfsr),
    .bus_req           (bus_req),
    .bus_addr          (bus_addr),
    .bus_we            (bus_we),
    .bus_wdata         (bus_wdata),
    .bus_ack           (bus_ack),
    .bus_rdata         (bus_rdata),
    .frame_start       (frame_start),
    .chirp_start       (chirp_start),
    .chirp_index       (chirp_index),
    .chirp_listen      (chirp_listen),
    .window_start      (window_start),
    .window_start_next (window_start_next),
    .syn_overrun       (syn_overrun),
    .dop_drop          (dop_drop),
    .active_table      (active_table),
    .swap_pending      (swap_pending),
    .clock_request     (clock_request)
  );

  // unit clock gate with its enable flop, as in the top
  always_ff @(posedge clk_free or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= clock_request;
    end
  end

  csc_clock_gate u_gate (
    .clk         (clk_free),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (clk)
  );

  always #4.3475 clk_free = !clk_free;

  logic [71:0] script [LINES];
  logic [63:0] words [LINES];
  logic [63:0] records [LINES];

  int cycle = 0;
  int errors = 0;
  int word_count = 0;
  int record_count = 0;
  int overrun_count = 0;
  int drop_count = 0;
  int window_count = 0;
  int latency_worst = 0;
  int latency_best = 1000;
  int strobe_cycle = -1;
  int hold_until = -1;
  bit hold_armed = 1'b0;
  bit dop_stalled = 1'b0;
  int syn_wait = 0;
  int dop_wait = 0;

  always @(posedge clk_free) begin
    cycle <= cycle + 1;
  end

  // output monitors
  always @(posedge clk_free) begin
    if (core_rst_n && syn_valid && syn_ready) begin
      if (syn_word !== words[word_count]) begin
        $error("word %0d: got %016h, expected %016h", word_count, syn_word, words[word_count]);
        errors++;
      end
      word_count++;
    end
    if (core_rst_n && dop_tvalid && dop_tready) begin
      if (dop_tdata !== records[record_count]) begin
        $error("record %0d: got %016h, expected %016h", record_count, dop_tdata, records[record_count]);
        errors++;
      end
      record_count++;
    end
    if (syn_overrun != 0) begin
      overrun_count += int'(syn_overrun);
    end
    if (dop_drop) begin
      drop_count++;
    end
    if (window_start) begin
      window_count++;
      if (!chirp_listen) begin
        $error("window_start on a chirp without listen flag");
        errors++;
      end
    end
  end

  // strobe to syn_valid latency, counted from the cycle in which the strobe is high
  always @(posedge clk_free) begin
    if (syn_strobe && run && !syn_valid) begin
      strobe_cycle = cycle;
    end else if (strobe_cycle >= 0 && syn_valid) begin
      if (cycle - strobe_cycle > latency_worst) begin
        latency_worst = cycle - strobe_cycle;
      end
      if (cycle - strobe_cycle < latency_best) begin
        latency_best = cycle - strobe_cycle;
      end
      strobe_cycle = -1;
    end
  end

  // ready generation: random, forced after a few cycles, held on request
  always @(posedge clk_free) begin
    syn_wait <= syn_valid && !syn_ready ? syn_wait + 1 : 0;
    dop_wait <= dop_tvalid && !dop_tready ? dop_wait + 1 : 0;
    if (hold_armed || cycle < hold_until) begin
      syn_ready <= 1'b0;
    end else begin
      syn_ready <= ($urandom_range(1) == 1) || syn_wait > 8;
    end
    if (dop_stalled) begin
      dop_tready <= 1'b0;
    end else begin
      dop_tready <= ($urandom_range(1) == 1) || dop_wait > 8;
    end
  end

  task automatic tick(input int count);
    repeat (count) @(posedge clk_free);
  endtask

  task automatic bus_access(input logic write, input logic [8:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int wait_cycles;
    @(posedge clk_free);
    bus_req <= 1'b1;
    bus_we <= write;
    bus_addr <= address;
    bus_wdata <= data;
    wait_cycles = 0;
    do begin
      @(posedge clk_free);
      wait_cycles++;
    end while (!bus_ack && wait_cycles < 64);
    if (!bus_ack) begin
      $error("bus access to %0h not acknowledged", address);
      errors++;
    end
    read_data = bus_rdata;
    bus_req <= 1'b0;
  endtask

  initial begin
    logic [71:0] line;
    logic [31:0] read_data;
    int index;

    $readmemh("tests/cases/ramp_script.hex", script);
    $readmemh("tests/cases/ramp_words.hex", words);
    $readmemh("tests/cases/ramp_records.hex", records);

    tick(5);
    core_rst_n <= 1'b1;
    tick(5);

    index = 0;
    forever begin
      line = script[index];
      index++;
      case (line[71:64])
        BUS_WRITE: begin
          bus_access(1'b1, line[40:32], line[31:0], read_data);
        end
        BUS_READ: begin
          bus_access(1'b0, line[40:32], 32'd0, read_data);
          if (read_data !== line[31:0]) begin
            $error("bus read %0h: got %08h, expected %08h", line[40:32], read_data, line[31:0]);
            errors++;
          end
        end
        SWAP: begin
          @(posedge clk_free);
          swap_request <= 1'b1;
          @(posedge clk_free);
          swap_request <= 1'b0;
        end
        RESULT: begin
          @(posedge clk_free);
          result_valid <= line[0];
          result_center <= line[7:4];
          result_slope <= line[10:8];
          result_offset <= line[15:12];
          result_lfsr <= line[31:16];
          search_done <= 1'b1;
          @(posedge clk_free);
          search_done <= 1'b0;
        end
        STROBE: begin
          tick(int'(line[15:0]));
          if (hold_armed) begin
            hold_armed = 1'b0;
            hold_until = cycle + RELEASE_DELAY;
          end
          @(posedge clk_free);
          syn_strobe <= 1'b1;
          @(posedge clk_free);
          syn_strobe <= 1'b0;
          hold_armed = line[16];
        end
        DOP_STALL: begin
          tick(20);
          dop_stalled = 1'b1;
        end
        DOP_RELEASE: begin
          tick(20);
          dop_stalled = 1'b0;
          tick(40);
        end
        CENTER: begin
          center_table[int'(line[35:32]) * 10 +: 10] = line[9:0];
        end
        SLOPE: begin
          slope_table[int'(line[34:32]) * 12 +: 12] = line[11:0];
        end
        OFFSET: begin
          offset_table[int'(line[35:32]) * 13 +: 13] = line[12:0];
        end
        LAST_CHIRP: begin
          last_chirp = line[7:0];
        end
        SEED: begin
          lfsr_seed = line[15:0];
        end
        RUN: begin
          @(posedge clk_free);
          run <= line[0];
        end
        FINISH: begin
          tick(100);
          if (overrun_count != int'(line[15:0])) begin
            $error("syn_overrun pulses %0d, expected %0d", overrun_count, line[15:0]);
            errors++;
          end
          if (drop_count != int'(line[31:16])) begin
            $error("dop_drop pulses %0d, expected %0d", drop_count, line[31:16]);
            errors++;
          end
          if (word_count != int'(line[47:32])) begin
            $error("words %0d, expected %0d", word_count, line[47:32]);
            errors++;
          end
          if (record_count != int'(line[63:48])) begin
            $error("records %0d, expected %0d", record_count, line[63:48]);
            errors++;
          end
          if (latency_worst > LATENCY_LIMIT) begin
            $error("strobe to syn_valid %0d cycles, limit %0d", latency_worst, LATENCY_LIMIT);
            errors++;
          end
          $display("FIGURE strobe_to_word_cycles %0d", latency_worst);
          $display("words %0d, records %0d, overruns %0d, drops %0d, windows %0d, latency %0d to %0d",
                   word_count, record_count, overrun_count, drop_count, window_count,
                   latency_best, latency_worst);
          if (errors == 0) begin
            $display("PASS csc_ramp_tb");
          end else begin
            $display("FAIL csc_ramp_tb: %0d errors", errors);
          end
          $finish;
        end
        default: begin
          $error("script line %0d: unknown operation %0h", index - 1, line[71:64]);
          errors++;
          $finish;
        end
      endcase
    end
  end

  initial begin
    #20ms;
    $error("time-out");
    $finish;
  end

endmodule
