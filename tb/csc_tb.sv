module csc_tb;

  import csc_tb_pkg::*;

  // register map
  localparam logic [15:0] ID = 16'h000;
  localparam logic [15:0] CTRL = 16'h004;
  localparam logic [15:0] COMMAND = 16'h008;
  localparam logic [15:0] STATUS = 16'h00C;
  localparam logic [15:0] IRQ_STATUS = 16'h010;
  localparam logic [15:0] IRQ_ENABLE = 16'h014;
  localparam logic [15:0] FRAME_CFG = 16'h018;
  localparam logic [15:0] RX_LATENCY = 16'h01C;
  localparam logic [15:0] DWELL_CFG = 16'h020;
  localparam logic [15:0] SLOTS = 16'h024;
  localparam logic [15:0] THRESHOLD = 16'h028;
  localparam logic [15:0] TRACK_CFG = 16'h02C;
  localparam logic [15:0] BAND_LIMITS = 16'h030;
  localparam logic [15:0] SLOPE_LIMITS = 16'h034;
  localparam logic [15:0] RX_BANDWIDTH = 16'h038;
  localparam logic [15:0] CHIRP_ACTIVE = 16'h03C;
  localparam logic [15:0] LFSR_SEED = 16'h040;
  localparam logic [15:0] SEARCH_CYCLES = 16'h04C;
  localparam logic [15:0] COUNTS = 16'h050;
  localparam logic [15:0] FRAME_COUNT = 16'h054;
  localparam logic [15:0] CENTER = 16'h100;
  localparam logic [15:0] SLOPE = 16'h140;
  localparam logic [15:0] OFFSET = 16'h180;
  localparam logic [15:0] CLASS = 16'h200;
  localparam logic [15:0] TRACK = 16'h300;
  localparam logic [15:0] MAP = 16'h2000;
  localparam logic [15:0] RECIP = 16'h6000;
  localparam logic [15:0] CHIRP = 16'h8000;

  localparam logic [31:0] ID_VALUE = 32'h4353_4301;
  localparam logic [31:0] DWELL_RESET = 32'h0000_0C10;
  localparam int CLEAR_BUSY = 1 << 4;
  localparam int IRQ_FRAME_START = 1 << 5;

  // minimum reset length of either domain
  localparam real RESET_NS = 50.0;

  // wait states of a register read on an idle crossing, and the most that
  // the acknowledge of a directly preceding transfer adds
  localparam int REGISTER_WAIT = 6;
  localparam int RETURN_WAIT = 2;

  localparam int CASE_WORDS = 1 << 18;

  real    period_ns;
  real    hclk_period_ns;
  int     seed;
  logic   verbose;
  string  test;
  int     errors;
  logic   core_judge;
  logic   started;

  logic        clk;
  logic        rst_n;
  logic        hclk;
  logic        hresetn;
  logic [31:0] rx_tdata;
  logic        rx_tvalid;
  logic        rx_tready;
  logic        syn_strobe;
  logic        syn_ready;
  logic [63:0] syn_word;
  logic        syn_valid;
  logic [63:0] dop_tdata;
  logic        dop_tvalid;
  logic        dop_tready;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  logic [31:0] case_words[CASE_WORDS];

  csc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .rx_tdata      (rx_tdata),
    .rx_tvalid     (rx_tvalid),
    .rx_tready     (rx_tready),
    .syn_strobe    (syn_strobe),
    .syn_ready     (syn_ready),
    .syn_word      (syn_word),
    .syn_valid     (syn_valid),
    .dop_tdata     (dop_tdata),
    .dop_tvalid    (dop_tvalid),
    .dop_tready    (dop_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  csc_tb_ahb u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  csc_tb_source u_source (
    .clk        (clk),
    .rx_tdata   (rx_tdata),
    .rx_tvalid  (rx_tvalid),
    .rx_tready  (rx_tready),
    .syn_strobe (syn_strobe)
  );

  csc_tb_syn u_syn (
    .clk        (clk),
    .judge      (core_judge),
    .syn_strobe (syn_strobe),
    .syn_word   (syn_word),
    .syn_valid  (syn_valid),
    .syn_ready  (syn_ready)
  );

  csc_tb_dop u_dop (
    .clk        (clk),
    .judge      (core_judge),
    .dop_tdata  (dop_tdata),
    .dop_tvalid (dop_tvalid),
    .dop_tready (dop_tready)
  );

  // clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.695;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    hclk_period_ns = 12.5 * period_ns / 8.695;
    verbose = $test$plusargs("verbose");
  end

  initial begin
    longint half_low;
    longint half_high;
    clk = 1'b0;
    #1ps;
    half_high = longint'(period_ns * 500.0);
    half_low = longint'(period_ns * 1000.0) - half_high;
    forever begin
      #(half_low * 1ps) clk = 1'b1;
      #(half_high * 1ps) clk = 1'b0;
    end
  end

  // hclk starts at a phase taken from the seed, and the ratio of the
  // periods walks its edges across every phase of clk
  initial begin
    longint half_low;
    longint half_high;
    longint start;
    hclk = 1'b0;
    #1ps;
    half_high = longint'(hclk_period_ns * 500.0);
    half_low = longint'(hclk_period_ns * 1000.0) - half_high;
    start = longint'((seed * 7919) % 12500);
    #(start * 1ps);
    forever begin
      #(half_low * 1ps) hclk = 1'b1;
      #(half_high * 1ps) hclk = 1'b0;
    end
  end

  // reporting

  function automatic void fail(input string text);
    errors = errors + 1;
    $display("%t mismatch: %s", $realtime, text);
  endfunction

  function automatic int total_errors();
    return errors + u_syn.errors + u_dop.errors;
  endfunction

  localparam int STROBE_TO_WORD_LIMIT = 6;

  // power is taken from the first strobe of the workload, and in standby
  // from the end of the clear pass after reset, to the end of the run
  realtime first_strobe_time = 0.0;
  realtime standby_start_time = 0.0;

  always @(posedge clk) begin
    if (syn_strobe === 1'b1 && first_strobe_time == 0.0) begin
      first_strobe_time = $realtime;
    end
  end

  task automatic finish_run();
    int total;
    if (test == "workload") begin
      $display("FIGURE strobe_to_word_cycles %0d", u_syn.longest_latency);
      $display("FIGURE active_start_ns %0d", longint'(first_strobe_time));
    end
    if (test == "standby") begin
      $display("FIGURE standby_start_ns %0d", longint'(standby_start_time));
    end
    if (u_syn.longest_latency > STROBE_TO_WORD_LIMIT) begin
      fail($sformatf("a word came %0d cycles after its strobe", u_syn.longest_latency));
    end
    if (test == "workload" && u_syn.latency_count == 0) begin
      fail("no strobe gave a word");
    end
    total = total_errors();
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches in %s", total, test);
    end
    $finish;
  endtask

  // resets

  task automatic assert_core_reset();
    rst_n = 1'b0;
    core_judge = 1'b0;
    u_syn.quiet = 1'b1;
    u_dop.quiet = 1'b1;
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    core_judge = started;
  endtask

  task automatic assert_ahb_reset();
    hresetn = 1'b0;
  endtask

  // the fabric releases its reset at an hclk edge, and the master may drive
  // an address phase in the same cycle
  task automatic release_ahb_reset();
    @(negedge hclk);
    u_ahb.release_armed = 1'b1;
    @(posedge hclk);
    hresetn <= 1'b1;
  endtask

  task automatic reset_both();
    assert_core_reset();
    assert_ahb_reset();
    #(RESET_NS * 1ns);
    release_ahb_reset();
    release_core_reset();
  endtask

  // outputs held while the core is in reset, judged from the second edge
  // on so that an assertion at an edge is not misread
  logic rst_n_seen;
  logic hresetn_seen;

  always @(posedge clk) begin
    rst_n_seen <= rst_n;
    if (started && !rst_n && !rst_n_seen) begin
      if (rx_tready !== 1'b0) begin
        fail("rx_tready is not low in core reset");
      end
      if (syn_valid !== 1'b0) begin
        fail("syn_valid is not low in core reset");
      end
      if (dop_tvalid !== 1'b0) begin
        fail("dop_tvalid is not low in core reset");
      end
    end
  end

  always @(posedge hclk) begin
    hresetn_seen <= hresetn;
    if (started && !hresetn && !hresetn_seen && ahb_hreadyout !== 1'b1) begin
      fail("ahb_hreadyout is not high in ahb reset");
    end
    if (started && !hresetn && !hresetn_seen && irq !== 1'b0) begin
      fail("irq is not low in ahb reset");
    end
  end

  // the core reset synchronizer releases at the second clk edge after rst_n
  // rises and rx_tready rises at the next edge, while test_mode bypasses the
  // synchronizer. a release in the same step as a clk edge races the edge and
  // is not judged.
  realtime clk_edge_time;

  always @(posedge clk) begin
    clk_edge_time = $realtime;
  end

  always @(posedge rst_n) begin
    realtime risen;
    int ready_edge;
    risen = $realtime;
    ready_edge = test_mode ? 1 : 3;
    for (int count = 1; count <= ready_edge + 1 && rst_n && risen != clk_edge_time; count++) begin
      @(posedge clk);
      if (rst_n && $realtime != risen && rx_tready !== (count > ready_edge)) begin
        fail($sformatf("rx_tready %b at clk edge %0d after the core reset release, test mode %b", rx_tready,
                       count, test_mode));
      end
    end
  end

  // rx_tready is low in the cycle after each transfer and high otherwise
  logic rx_taken;

  always @(posedge clk) begin
    if (core_judge && rst_n && rx_tready !== !rx_taken) begin
      fail($sformatf("rx_tready %b in a cycle %s a transfer", rx_tready, rx_taken ? "after" : "not after"));
    end
    rx_taken <= rx_tvalid && rx_tready === 1'b1;
  end

  // accesses

  task automatic write_ok(input logic [15:0] addr, input logic [31:0] data);
    result_t result;
    if (addr == CTRL && data[0]) begin
      u_syn.quiet = 1'b0;
      u_dop.quiet = 1'b0;
    end
    u_ahb.write(addr, data, result);
    if (result.error || result.aborted) begin
      fail($sformatf("write %h to %h not taken (error %0b)", data, addr, result.error));
    end
  endtask

  task automatic read_ok(input logic [15:0] addr, output logic [31:0] data);
    result_t result;
    u_ahb.read(addr, result);
    data = result.rdata;
    if (result.error || result.aborted) begin
      fail($sformatf("read of %h not served (error %0b)", addr, result.error));
    end
  endtask

  task automatic check_read(input logic [15:0] addr, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_ok(addr, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("read of %h gave %h, expected %h under %h", addr, data, expected, mask));
    end
  endtask

  task automatic check_error(input logic [15:0] addr, input logic write, input logic [2:0] size = 3'd2);
    int id;
    result_t result;
    id = u_ahb.post(addr, write, 32'hFFFF_FFFF, size);
    u_ahb.wait_for(id);
    result = u_ahb.result_of(id);
    if (!result.error) begin
      fail($sformatf("%s of %h size %0d was not refused", write ? "write" : "read", addr, size));
    end
  endtask

  task automatic poll(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] value,
                      input int timeout_us, output logic matched);
    logic [31:0] data;
    realtime limit;
    limit = $realtime + timeout_us * 1us;
    matched = 1'b0;
    while (!matched && $realtime < limit) begin
      read_ok(addr, data);
      matched = (data & mask) === (value & mask);
    end
  endtask

  task automatic wait_clear_done();
    logic matched;
    poll(STATUS, CLEAR_BUSY, 0, 50, matched);
    if (!matched) begin
      fail("the map clear after reset did not end");
    end
  endtask

  // a memory window read waits for the crossing and for the unit port,
  // whose own wait is unit_wait core cycles
  function automatic int memory_wait_bound(input int unit_wait);
    return REGISTER_WAIT + int'($ceil((unit_wait + 1) * period_ns / hclk_period_ns)) + RETURN_WAIT;
  endfunction

  // case files

  localparam int OP_END = 8'h00;
  localparam int OP_WRITE = 8'h01;
  localparam int OP_READ = 8'h02;
  localparam int OP_POLL = 8'h05;
  localparam int OP_WAIT = 8'h06;
  localparam int OP_WINDOW = 8'h07;
  localparam int OP_STROBES = 8'h08;
  localparam int OP_WAIT_STROBES = 8'h09;
  localparam int OP_EXPECT_SYN = 8'h0A;
  localparam int OP_EXPECT_DOP = 8'h0B;
  localparam int OP_READY = 8'h0C;
  localparam int OP_SEARCH_FIGURE = 8'h0D;
  localparam int OP_WAIT_SINKS = 8'h0E;
  localparam int OP_WAIT_IRQ = 8'h0F;
  localparam int OP_BURST_READ = 8'h10;
  localparam int OP_BURST_WRITE = 8'h11;
  localparam int OP_CHECK_COUNTS = 8'h12;
  localparam int OP_WAIT_SENT = 8'h15;
  localparam int OP_HAMMER = 8'h16;
  localparam int OP_STROBE_BURST = 8'h17;

  task automatic load_case(input string name);
    string path;
    path = $sformatf("tests/cases/bench_%s.hex", name);
    foreach (case_words[index]) begin
      case_words[index] = '0;
    end
    $readmemh(path, case_words);
    if (case_words[0] === 32'h0 || case_words[0] === 32'hx) begin
      fail($sformatf("case file %s is missing or empty", path));
    end
  endtask

  task automatic run_case(input string name);
    int position;
    int sent_base;
    int strobes_base;
    int overruns_base;
    int records_base;
    logic done;
    load_case(name);
    sent_base = u_source.strobes_sent;
    strobes_base = u_syn.strobes;
    overruns_base = u_syn.pending_strobes;
    records_base = u_dop.records;
    position = 0;
    done = 1'b0;
    while (!done && position < CASE_WORDS) begin
      logic [31:0] word;
      int op;
      int argument;
      word = case_words[position];
      op = int'(word[31:24]);
      argument = int'(word[23:0]);
      position = position + 1;
      case (op)
        OP_END: begin
          done = 1'b1;
        end
        OP_WRITE: begin
          write_ok(word[15:0], case_words[position]);
          position = position + 1;
        end
        OP_READ: begin
          check_read(word[15:0], case_words[position], case_words[position + 1]);
          position = position + 2;
        end
        OP_POLL: begin
          logic matched;
          poll(word[15:0], case_words[position], case_words[position + 1], int'(case_words[position + 2]), matched);
          if (!matched) begin
            fail($sformatf("case step %0d: %h under %h never reached %h", position - 1, word[15:0],
                           case_words[position], case_words[position + 1]));
          end
          position = position + 3;
        end
        OP_WAIT: begin
          repeat (argument) @(posedge clk);
        end
        OP_WINDOW: begin
          segment_t segments[$];
          logic [15:0] window_seed;
          window_seed = case_words[position][15:0];
          position = position + 1;
          repeat (argument) begin
            segment_t segment;
            segment.count = int'(case_words[position][30:0]);
            segment.noise = case_words[position][31];
            segment.i = case_words[position + 1][15:0];
            segment.q = case_words[position + 1][31:16];
            segments.push_back(segment);
            position = position + 2;
          end
          u_source.add_window(segments, window_seed);
        end
        OP_STROBES: begin
          repeat (argument) begin
            u_source.add_strobe(int'(case_words[position][30:0]), case_words[position][31]);
            position = position + 1;
          end
        end
        OP_WAIT_STROBES: begin
          u_source.wait_strobes();
        end
        OP_EXPECT_SYN: begin
          u_syn.checking = 1'b1;
          repeat (word[15:0]) begin
            u_syn.expect_word({case_words[position], case_words[position + 1]});
            position = position + 2;
          end
        end
        OP_EXPECT_DOP: begin
          u_dop.checking = 1'b1;
          repeat (word[15:0]) begin
            u_dop.expect_record({case_words[position], case_words[position + 1]});
            position = position + 2;
          end
        end
        OP_READY: begin
          if (word[16]) begin
            u_dop.set_ready(int'(word[15:8]), int'(word[7:0]));
          end else begin
            u_syn.set_ready(int'(word[15:8]), int'(word[7:0]));
          end
        end
        OP_SEARCH_FIGURE: begin
          logic [31:0] data;
          read_ok(SEARCH_CYCLES, data);
          $display("FIGURE search_cycles %0d", data);
          if (data > case_words[position] || data != case_words[position + 1]) begin
            fail($sformatf("search took %0d cycles, expected %0d within %0d", data, case_words[position + 1],
                           case_words[position]));
          end
          position = position + 2;
        end
        OP_WAIT_SINKS: begin
          logic syn_done;
          logic dop_done;
          u_syn.wait_words(argument, syn_done);
          u_dop.wait_records(argument, dop_done);
          if (!syn_done) begin
            fail($sformatf("%0d synthesizer words never came, next %h", u_syn.expected.size(), u_syn.expected[0]));
          end
          if (!dop_done) begin
            fail($sformatf("%0d Doppler records never came, next %h", u_dop.expected.size(), u_dop.expected[0]));
          end
        end
        OP_WAIT_IRQ: begin
          realtime limit;
          limit = $realtime + argument * 1us;
          while (irq !== 1'b1 && $realtime < limit) begin
            @(posedge hclk);
          end
          if (irq !== 1'b1) begin
            fail($sformatf("case step %0d: irq never rose", position - 1));
          end
        end
        OP_BURST_READ: begin
          int ids[$];
          int base;
          base = position;
          repeat (argument) begin
            ids.push_back(u_ahb.post(case_words[position][15:0], 1'b0, '0));
            position = position + 3;
          end
          u_ahb.flush();
          foreach (ids[index]) begin
            result_t result;
            logic [31:0] expected;
            logic [31:0] mask;
            result = u_ahb.result_of(ids[index]);
            expected = case_words[base + 3 * index + 1];
            mask = case_words[base + 3 * index + 2];
            if (result.error || result.aborted) begin
              fail($sformatf("read of %h not served", case_words[base + 3 * index][15:0]));
            end else if ((result.rdata & mask) !== (expected & mask)) begin
              fail($sformatf("read of %h gave %h, expected %h under %h", case_words[base + 3 * index][15:0],
                             result.rdata, expected, mask));
            end
          end
        end
        OP_BURST_WRITE: begin
          int ids[$];
          repeat (argument) begin
            ids.push_back(u_ahb.post(case_words[position][15:0], 1'b1, case_words[position + 1]));
            position = position + 2;
          end
          u_ahb.flush();
          foreach (ids[index]) begin
            result_t result;
            result = u_ahb.result_of(ids[index]);
            if (result.error || result.aborted) begin
              fail($sformatf("burst write %0d not taken", index));
            end
          end
        end
        OP_CHECK_COUNTS: begin
          logic [31:0] data;
          int overruns;
          int missing;
          read_ok(COUNTS, data);
          overruns = u_syn.pending_strobes - overruns_base;
          missing = u_syn.strobes - strobes_base - overruns - (u_dop.records - records_base);
          if (data[15:0] !== 16'(missing)) begin
            fail($sformatf("COUNTS gives %0d records dropped, %0d missing at the port", data[15:0], missing));
          end
          if (data[31:16] !== 16'(overruns)) begin
            fail($sformatf("COUNTS gives %0d strobe overruns, %0d seen at the port", data[31:16], overruns));
          end
        end
        OP_WAIT_SENT: begin
          while (u_source.strobes_sent < sent_base + argument) begin
            @(posedge clk);
          end
        end
        OP_STROBE_BURST: begin
          repeat (argument) begin
            u_source.add_strobe(int'(case_words[position]), 1'b0);
          end
          position = position + 1;
        end
        OP_HAMMER: begin
          int unit_wait;
          int bound;
          int longest;
          result_t result;
          unit_wait = int'(case_words[position]);
          position = position + 1;
          bound = memory_wait_bound(unit_wait);
          longest = 0;
          repeat (argument) begin
            u_ahb.read(case_words[position][15:0], result);
            if (result.error || result.aborted) begin
              fail($sformatf("read of %h not served", case_words[position][15:0]));
            end
            if (result.waits > longest) begin
              longest = result.waits;
            end
            position = position + 1;
          end
          $display("%t longest wait of %0d reads from %h: %0d hclk cycles, bound %0d", $realtime, argument,
                   case_words[position - 1][15:0], longest, bound);
          if (longest > bound) begin
            fail($sformatf("an access waited %0d hclk cycles, bound %0d", longest, bound));
          end
        end
        default: begin
          fail($sformatf("case %s: unknown step %h at %0d", name, word, position - 1));
          done = 1'b1;
        end
      endcase
    end
  endtask

  // register map

  task automatic check_register(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] pattern);
    write_ok(addr, pattern);
    check_read(addr, pattern & mask);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    result_t result;
    int id;

    check_read(ID, ID_VALUE);
    check_read(CTRL, 0);
    check_read(DWELL_CFG, DWELL_RESET);
    check_read(IRQ_STATUS, 0);
    check_read(COUNTS, 0);
    check_read(FRAME_COUNT, 0);
    for (int index = 0; index < 16; index++) begin
      check_read(TRACK + 16'(4 * index), 0, index < 8 ? 32'h8000_0000 : 32'hFFFF_FFFF);
    end

    // read and write fields
    check_register(FRAME_CFG, 32'hFF, 32'hFFFF_FF5A);
    check_register(RX_LATENCY, 32'hFFF, 32'hFFFF_FA5C);
    check_register(DWELL_CFG, 32'hFFFF, 32'hFFFF_0304);
    check_register(DWELL_CFG, 32'hFFFF, 32'h0000_FEFF);
    check_register(SLOTS, 32'h3FF, 32'hFFFF_FD01);
    check_register(THRESHOLD, 32'hFFFF_FFFF, 32'hA5C3_3C5A);
    check_register(TRACK_CFG, 32'hFF, 32'hFFFF_FF81);
    check_register(BAND_LIMITS, 32'h03FF_03FF, 32'hFFFF_FFFF);
    check_register(SLOPE_LIMITS, 32'h0FFF_0FFF, 32'hFFFF_FFFF);
    check_register(RX_BANDWIDTH, 32'h3FF, 32'hFFFF_FFFF);
    check_register(CHIRP_ACTIVE, 32'h1FFF, 32'hFFFF_FFFF);
    check_register(LFSR_SEED, 32'hFFFF, 32'hFFFF_ACE1);
    check_register(IRQ_ENABLE, 32'h3F, 32'hFFFF_FFC0);
    check_register(IRQ_ENABLE, 32'h3F, 32'hFFFF_FFFF);
    check_register(IRQ_ENABLE, 32'h3F, 32'h0);
    for (int index = 0; index < 16; index++) begin
      check_register(CENTER + 16'(4 * index), 32'h3FF, 32'hFFFF_FC00 | 32'(index * 37));
      check_register(OFFSET + 16'(4 * index), 32'h1FFF, 32'hFFFF_E000 | 32'(index * 411));
    end
    for (int index = 0; index < 8; index++) begin
      check_register(SLOPE + 16'(4 * index), 32'hFFF, 32'hFFFF_F000 | 32'(index * 291));
    end
    for (int index = 0; index < 32; index++) begin
      check_register(CLASS + 16'(4 * index), 32'h0FFF_03FF, 32'hF000_FC00 | (32'(index * 97) << 16) | 32'(index * 29));
    end
    check_register(CTRL, 32'h7, 32'hFFFF_FFF8);

    // read-only and write-only words take writes with OKAY and keep their value
    write_ok(ID, 32'h0);
    check_read(ID, ID_VALUE);
    write_ok(FRAME_COUNT, 32'hFFFF_FFFF);
    check_read(FRAME_COUNT, 0);
    write_ok(TRACK + 16'h20, 32'hFFFF_FFFF);
    check_read(TRACK + 16'h20, 0);
    check_read(COMMAND, 0);

    // refused accesses
    check_error(16'h058, 1'b0);
    check_error(16'h0FC, 1'b1);
    check_error(16'h160, 1'b0);
    check_error(16'h1C0, 1'b0);
    check_error(16'h280, 1'b1);
    check_error(16'h340, 1'b0);
    check_error(16'h400, 1'b0);
    check_error(16'h0800, 1'b0);
    check_error(16'h6400, 1'b0);
    check_error(16'h7FFC, 1'b1);
    check_error(16'h8800, 1'b0);
    check_error(16'hC000, 1'b1);
    check_error(16'hFFFC, 1'b0);
    check_error(16'h002, 1'b0);
    check_error(16'h041, 1'b1);
    check_error(16'h000, 1'b0, 3'd0);
    check_error(16'h040, 1'b1, 3'd1);
    check_error(16'h6000, 1'b0, 3'd3);
    check_read(LFSR_SEED, 32'hACE1);

    // idle and busy transfers take no wait
    id = u_ahb.post(THRESHOLD, 1'b1, 32'h0, 3'd2, 2'b00);
    u_ahb.wait_for(id);
    result = u_ahb.result_of(id);
    if (result.error || result.waits != 0) begin
      fail($sformatf("idle transfer: error %0b waits %0d", result.error, result.waits));
    end
    id = u_ahb.post(THRESHOLD, 1'b1, 32'h0, 3'd2, 2'b01);
    u_ahb.wait_for(id);
    result = u_ahb.result_of(id);
    if (result.error || result.waits != 0) begin
      fail($sformatf("busy transfer: error %0b waits %0d", result.error, result.waits));
    end
    check_read(THRESHOLD, 32'hA5C3_3C5A);

    // every register keeps its value while the others are written
    begin
      logic [15:0] addresses[$];
      logic [31:0] values[$];
      logic [31:0] masks[$];
      addresses = '{IRQ_ENABLE, FRAME_CFG, RX_LATENCY, DWELL_CFG, SLOTS, THRESHOLD, TRACK_CFG, BAND_LIMITS,
                    SLOPE_LIMITS, RX_BANDWIDTH, CHIRP_ACTIVE, LFSR_SEED, CTRL};
      values = '{32'h15, 32'hC3, 32'hB19, 32'hA2E, 32'h137, 32'h1234_5608, 32'h5D, 32'h02A1_0112, 32'h0345_0C21,
                 32'h13A, 32'hE24, 32'hBEEF, 32'h6};
      masks = '{32'h3F, 32'hFF, 32'hFFF, 32'hFFFF, 32'h3FF, 32'hFFFF_FFFF, 32'hFF, 32'h03FF_03FF, 32'h0FFF_0FFF,
                32'h3FF, 32'h1FFF, 32'hFFFF, 32'h7};
      foreach (addresses[index]) begin
        write_ok(addresses[index], values[index]);
      end
      foreach (addresses[index]) begin
        check_read(addresses[index], values[index] & masks[index]);
      end
      write_ok(IRQ_ENABLE, 0);
      write_ok(CTRL, 0);
    end

    // reciprocals and chirp table
    for (int index = 0; index < 256; index += 17) begin
      check_register(RECIP + 16'(4 * index), 32'hFFFF, 32'hDEAD_0000 | 32'(index * 4099));
    end
    write_ok(CHIRP + 16'h8 * 5, 32'h1234_5678);
    write_ok(CHIRP + 16'h8 * 5 + 4, 32'hFFFF_9ABC);
    check_read(CHIRP + 16'h8 * 5, 32'h1234_5678);
    check_read(CHIRP + 16'h8 * 5 + 4, 32'h0000_9ABC);
    write_ok(CHIRP + 16'h8 * 5, 32'h0BAD_F00D);
    check_read(CHIRP + 16'h8 * 5, 32'h1234_5678);
    write_ok(CHIRP + 16'h8 * 9 + 4, 32'h0000_0042);
    check_read(CHIRP + 16'h8 * 9, 32'h0BAD_F00D);
    check_read(CHIRP + 16'h8 * 9 + 4, 32'h0000_0042);
    check_read(CHIRP + 16'h8 * 5 + 4, 32'h0000_9ABC);

    // the map is clear after reset and its windows take no writes
    for (int index = 0; index < 512; index += 73) begin
      for (int bank = 0; bank < 4; bank++) begin
        check_read(MAP + 16'(16'h1000 * bank + 8 * index), 0);
        check_read(MAP + 16'(16'h1000 * bank + 8 * index + 4), 0);
      end
    end
    write_ok(MAP + 16'h1000 + 16'h40, 32'hFFFF_FFFF);
    check_read(MAP + 16'h1000 + 16'h40, 0);

    // register wait states, after an idle gap and back to back
    repeat (8) begin
      repeat (5) @(posedge hclk);
      u_ahb.read(CTRL, result);
      if (result.waits > REGISTER_WAIT) begin
        fail($sformatf("register read after an idle gap waited %0d cycles", result.waits));
      end
    end
    repeat (8) begin
      u_ahb.read(FRAME_CFG, result);
      if (result.waits > REGISTER_WAIT + RETURN_WAIT) begin
        fail($sformatf("register read after another waited %0d cycles", result.waits));
      end
    end

    // back-to-back transfers with the address phase under the data phase
    begin
      int ids[$];
      for (int index = 0; index < 16; index++) begin
        void'(u_ahb.post(CENTER + 16'(4 * index), 1'b1, 32'(index * 61 + 5)));
      end
      for (int index = 0; index < 16; index++) begin
        ids.push_back(u_ahb.post(CENTER + 16'(4 * (15 - index)), 1'b0, '0));
      end
      u_ahb.flush();
      foreach (ids[index]) begin
        result = u_ahb.result_of(ids[index]);
        if (result.error || result.rdata !== 32'((15 - index) * 61 + 5)) begin
          fail($sformatf("pipelined read of CENTER[%0d] gave %h", 15 - index, result.rdata));
        end
      end
    end

    // an incrementing burst is served beat by beat
    begin
      int ids[$];
      for (int index = 0; index < 8; index++) begin
        void'(u_ahb.post(OFFSET + 16'(4 * index), 1'b1, 32'(index * 1009 + 3), 3'd2, index == 0 ? 2'b10 : 2'b11));
      end
      for (int index = 0; index < 8; index++) begin
        ids.push_back(u_ahb.post(OFFSET + 16'(4 * index), 1'b0, '0, 3'd2, index == 0 ? 2'b10 : 2'b11));
      end
      u_ahb.flush();
      foreach (ids[index]) begin
        result = u_ahb.result_of(ids[index]);
        if (result.error || result.rdata !== 32'(index * 1009 + 3)) begin
          fail($sformatf("burst read of OFFSET[%0d] gave %h", index, result.rdata));
        end
      end
    end

    // frame start interrupt, masked and unmasked, and its clear
    write_ok(CHIRP, 32'h0200_0040);
    write_ok(CHIRP + 4, 32'h0);
    write_ok(COMMAND, 1);
    write_ok(FRAME_CFG, 0);
    write_ok(CTRL, 32'h1);
    u_source.add_strobe(40, 1'b0);
    u_source.wait_strobes();
    repeat (20) @(posedge hclk);
    check_read(IRQ_STATUS, IRQ_FRAME_START, IRQ_FRAME_START);
    check_read(FRAME_COUNT, 1);
    if (irq !== 1'b0) begin
      fail("irq rose with every source masked");
    end
    write_ok(IRQ_ENABLE, IRQ_FRAME_START);
    repeat (4) @(posedge hclk);
    if (irq !== 1'b1) begin
      fail("irq did not rise for an enabled frame start");
    end
    write_ok(IRQ_STATUS, IRQ_FRAME_START);
    repeat (4) @(posedge hclk);
    if (irq !== 1'b0) begin
      fail("irq did not fall after its status bit was cleared");
    end
    check_read(IRQ_STATUS, 0, IRQ_FRAME_START);
    write_ok(CTRL, 0);
  endtask

  // standby: clocks running, nothing to do

  task automatic test_standby();
    logic [31:0] data;
    standby_start_time = $realtime;
    u_syn.quiet = 1'b1;
    u_dop.quiet = 1'b1;
    write_ok(CTRL, 32'h6);
    write_ok(IRQ_ENABLE, 32'h3F);
    for (int round = 0; round < 40; round++) begin
      repeat (200) @(posedge clk);
      check_read(ID, ID_VALUE);
      read_ok(STATUS, data);
      if (data[1:0] !== 2'd0 || data[8:4] !== 5'd0) begin
        fail($sformatf("STATUS %h in standby", data));
      end
      if (irq !== 1'b0) begin
        fail("irq in standby");
      end
    end
    check_read(IRQ_STATUS, 0);
    check_read(FRAME_COUNT, 0);
  endtask


  // traffic without expected values: frames of one listen and three
  // transmit chirps, and register reads on the bus

  logic traffic_on;
  int   traffic_strobes;

  task automatic program_traffic();
    write_ok(FRAME_CFG, 3);
    write_ok(RX_LATENCY, 30);
    write_ok(DWELL_CFG, 32'h0103);
    write_ok(SLOTS, 1);
    write_ok(THRESHOLD, 32'h0000_1000);
    write_ok(TRACK_CFG, 1);
    for (int entry = 0; entry < 4; entry++) begin
      write_ok(CHIRP + 16'(8 * entry), ($urandom & 32'h00FF_FFFF) | (entry == 0 ? 32'h0100_0000 : 32'h0200_0000));
      write_ok(CHIRP + 16'(8 * entry + 4), $urandom & 32'hFFFF);
    end
    write_ok(COMMAND, 1);
    write_ok(CTRL, 32'h5);
  endtask

  task automatic start_traffic();
    program_traffic();
    traffic_on = 1'b1;
    fork
      begin
        while (traffic_on) begin
          u_source.add_strobe(700 + $urandom % 1200, 1'b0);
          u_source.wait_strobes();
          traffic_strobes = traffic_strobes + 1;
        end
      end
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    u_source.wait_strobes();
    repeat (4000) @(posedge clk);
  endtask

  // returns in the cycle whose closing edge takes the address phase
  task automatic wait_address_driven();
    do begin
      @(posedge hclk);
      #1ps;
    end while (!(ahb_htrans == 2'b10 && ahb_hsel && ahb_hready === 1'b1));
  endtask

  task automatic wait_address_taken();
    do begin
      @(posedge hclk);
    end while (!(ahb_htrans == 2'b10 && ahb_hsel && ahb_hready === 1'b1));
  endtask

  // length of one register access in hclk cycles, address phase included
  task automatic measure_access(output int cycles);
    result_t result;
    u_ahb.read(ID, result);
    cycles = result.waits + 2;
  endtask

  task automatic test_reset_ahb();
    result_t result;
    logic [31:0] previous;
    int cycles;
    int points;
    int words_before;
    int strobes_before;

    start_traffic();
    measure_access(cycles);
    points = 3 * cycles + 3;
    $display("ahb reset at %0d points over an access of %0d hclk cycles", points, cycles);
    previous = 32'h0000_1000;
    wait (traffic_strobes >= 3);
    wait (!u_syn.waiting);
    words_before = u_syn.words;
    strobes_before = u_syn.strobes;

    for (int point = 0; point < points; point++) begin
      logic [31:0] value_a;
      logic [31:0] value_b;
      int id;
      int first;
      value_a = 32'hA000_0000 | 32'(point);
      value_b = 32'hB000_0000 | 32'(point);
      if (verbose) begin
        $display("%t point %0d", $realtime, point);
      end

      id = u_ahb.post(THRESHOLD, 1'b1, value_a);
      wait_address_taken();
      #(point * hclk_period_ns / 3.0 * 1ns);
      assert_ahb_reset();
      #(RESET_NS * 1ns);
      first = u_ahb.post(THRESHOLD, point % 2 == 1, value_b);
      release_ahb_reset();

      u_ahb.wait_for(first);
      result = u_ahb.result_of(first);
      if (result.error || result.aborted) begin
        fail($sformatf("point %0d: first access after the ahb reset not served", point));
      end
      if (point % 2 == 0) begin
        if (result.rdata !== previous && result.rdata !== value_a) begin
          fail($sformatf("point %0d: THRESHOLD %h after the ahb reset, expected %h or %h", point,
                         result.rdata, previous, value_a));
        end
        write_ok(THRESHOLD, value_b);
      end
      check_read(THRESHOLD, value_b);
      repeat (40) @(posedge hclk);
      check_read(THRESHOLD, value_b);
      previous = value_b;
    end

    // the engine ran on through every ahb reset
    stop_traffic();
    if (u_syn.words - words_before != u_syn.strobes - strobes_before) begin
      fail($sformatf("%0d strobes gave %0d synthesizer words across the ahb resets",
                     u_syn.strobes - strobes_before, u_syn.words - words_before));
    end
    check_read(CTRL, 32'h5);
    reset_both();
    wait_clear_done();
    run_case("smoke");
  endtask

  // the ahb side sees the core out of reset two clk edges and at most three
  // hclk edges after the release, so later refusals are faults
  localparam int CORE_UP_HCLK = 6;

  // released is the hclk cycle of the release; an access whose address
  // phase falls in the first cycle after it must be refused
  task automatic access_after_core_reset(input int point, input longint released);
    result_t result;
    int id;
    logic served;
    served = 1'b0;
    while (!served && u_ahb.cycle < released + 10 * CORE_UP_HCLK) begin
      id = u_ahb.post(DWELL_CFG, 1'b0, '0);
      u_ahb.wait_for(id);
      result = u_ahb.result_of(id);
      if (result.start_cycle <= released + 2 && !result.error) begin
        fail($sformatf("point %0d: access in the first cycle after the core reset was served", point));
      end
      if (result.aborted) begin
        fail($sformatf("point %0d: access after the core reset aborted", point));
      end else if (!result.error) begin
        served = 1'b1;
        if (result.rdata !== DWELL_RESET) begin
          fail($sformatf("point %0d: DWELL_CFG %h after the core reset", point, result.rdata));
        end
      end else if (result.start_cycle > released + CORE_UP_HCLK) begin
        fail($sformatf("point %0d: access refused %0d hclk cycles after the core reset ended", point,
                       result.start_cycle - released));
      end
    end
    if (!served) begin
      fail($sformatf("point %0d: core not reachable after its reset", point));
    end
  endtask

  task automatic test_reset_core();
    int cycles;
    int points;
    measure_access(cycles);
    points = 3 * cycles + 6;
    $display("core reset at %0d points over an access of %0d hclk cycles", points, cycles);
    start_traffic();

    for (int point = 0; point < points; point++) begin
      logic [31:0] value_a;
      result_t result;
      longint released;
      int id;
      int during;
      value_a = 32'h0000_0204 | (32'(point % 64) << 2);

      // the first points fall before the address phase, so the write meets
      // the reset while it waits for its data
      @(negedge hclk);
      id = u_ahb.post(DWELL_CFG, 1'b1, value_a);
      wait_address_driven();
      #(point * hclk_period_ns / 3.0 * 1ns);
      assert_core_reset();
      if (point % 2 == 0) begin
        fork
          begin
            #(RESET_NS * 1ns);
            rst_n = 1'b1;
            released = u_ahb.cycle;
          end
        join_none
        u_ahb.wait_for(id);
        result = u_ahb.result_of(id);
        if (result.aborted) begin
          fail($sformatf("point %0d: write aborted by a core reset", point));
        end
        wait (rst_n === 1'b1);
      end else begin
        u_ahb.wait_for(id);
        result = u_ahb.result_of(id);
        if (result.aborted) begin
          fail($sformatf("point %0d: write aborted by a core reset", point));
        end

        // every access is refused while the core is in reset
        during = u_ahb.post(CTRL, 1'b0, '0);
        u_ahb.wait_for(during);
        result = u_ahb.result_of(during);
        if (!result.error) begin
          fail($sformatf("point %0d: access served during the core reset", point));
        end
        #(RESET_NS * 1ns);
        rst_n = 1'b1;
        released = u_ahb.cycle;
      end
      access_after_core_reset(point, released);
      repeat (4) @(posedge clk);
      core_judge = 1'b1;

      // a request from before the reset is never performed
      repeat (30) @(posedge hclk);
      check_read(DWELL_CFG, DWELL_RESET);
      check_read(CTRL, 0);
      wait_clear_done();
      program_traffic();
    end

    // in test mode the reset port drives the core reset directly
    stop_traffic();
    test_mode = 1'b1;
    assert_core_reset();
    #(RESET_NS * 1ns);
    release_core_reset();
    test_mode = 1'b0;
    wait_clear_done();
    run_case("smoke");
  endtask

  task automatic test_reset_both();
    int cycles;
    int points;
    measure_access(cycles);
    points = 2 * cycles + 2;
    start_traffic();

    for (int point = 0; point < points; point++) begin
      result_t result;
      longint released;
      int id;
      int first;
      id = u_ahb.post(DWELL_CFG, 1'b1, 32'h0000_0305);
      wait_address_taken();
      #(point * hclk_period_ns / 2.0 * 1ns);
      assert_core_reset();
      assert_ahb_reset();
      #(RESET_NS * 1ns);
      first = u_ahb.post(DWELL_CFG, 1'b0, '0);
      release_ahb_reset();
      #(point * 1.3ns);
      rst_n = 1'b1;
      released = u_ahb.cycle;
      // the first access waits until the ahb side trusts its view of the
      // core, two hclk edges after the release; it may be served only when
      // the core reset left its synchronizer before the first of them
      u_ahb.wait_for(first);
      result = u_ahb.result_of(first);
      if (result.aborted || (!result.error && point * 1.3 + period_ns >= hclk_period_ns)) begin
        fail($sformatf("point %0d: first access after both resets aborted or served", point));
      end
      access_after_core_reset(point, released);
      repeat (4) @(posedge clk);
      core_judge = 1'b1;
      repeat (30) @(posedge hclk);
      check_read(DWELL_CFG, DWELL_RESET);
      wait_clear_done();
      if (point % 3 == 2) begin
        program_traffic();
      end
    end

    stop_traffic();
    reset_both();
    wait_clear_done();
    run_case("smoke");
  endtask

  // dispatch

  initial begin
    errors = 0;
    started = 1'b0;
    rst_n_seen = 1'b0;
    hresetn_seen = 1'b0;
    rx_taken = 1'b0;
    clk_edge_time = 0.0;
    traffic_on = 1'b0;
    traffic_strobes = 0;
    core_judge = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    #2ps;
    $timeformat(-9, 3, " ns", 14);
    $display("test %s seed %0d clk %0.3f ns hclk %0.3f ns", test, seed, period_ns, hclk_period_ns);
    void'($urandom(seed));

    fork
      begin
        #(watchdog_us(test) * 1us);
        fail($sformatf("watchdog: %s still running after %0d us", test, watchdog_us(test)));
        finish_run();
      end
    join_none

    repeat (3) @(posedge hclk);
    reset_both();
    started = 1'b1;
    core_judge = 1'b1;
    wait_clear_done();

    case (test)
      "registers": test_registers();
      "standby": test_standby();
      "reset_ahb": test_reset_ahb();
      "reset_core": test_reset_core();
      "reset_both": test_reset_both();
      default: begin
        if (!known_case(test)) begin
          fail($sformatf("no run is named %s", test));
        end else begin
          run_case(test);
        end
      end
    endcase
    finish_run();
  end

  function automatic logic known_case(input string name);
    return name == "workload" || name == "errors" || name == "backpressure" || name == "peaks"
        || name == "tracks" || name == "bins" || name == "bus_wait" || name == "parallel_lane"
        || name == "seed_change" || name == "rounding_edge";
  endfunction

  function automatic int watchdog_us(input string name);
    case (name)
      "registers": return 400;
      "standby": return 200;
      "tracks": return 6000;
      "backpressure": return 4000;
      default: return 2000;
    endcase
  endfunction

endmodule
