module csc_tb_faults;

  import csc_tb_pkg::*;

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
  localparam logic [15:0] BEST_SCORE = 16'h048;
  localparam logic [15:0] SEARCH_CYCLES = 16'h04C;
  localparam logic [15:0] FRAME_COUNT = 16'h054;
  localparam logic [15:0] CLASS = 16'h200;
  localparam logic [15:0] TRACK = 16'h300;
  localparam logic [15:0] UNMAPPED = 16'h058;
  localparam logic [15:0] HIT = 16'h1000;
  localparam logic [15:0] MAP = 16'h2000;
  localparam logic [15:0] RECIP = 16'h6000;
  localparam logic [15:0] CHIRP = 16'h8000;

  localparam logic [31:0] SWAP_PENDING = 1 << 3;
  localparam logic [31:0] PEAK_BUSY = 1 << 7;
  localparam logic [31:0] SEARCH_BUSY = 1 << 8;
  localparam logic [31:0] SEARCH_OVERRUN = 1 << 2;
  localparam logic [31:0] SEARCH_DONE = 1 << 3;
  localparam logic [31:0] FRAME_START = 1 << 5;

  localparam logic [31:0] LISTEN = 1 << 24;
  localparam logic [31:0] TRANSMIT = 1 << 25;

  // the speed grade runs clk at 8.0 ns against the fabric's 12.5 ns
  localparam real BASE_RATIO = 8.695 / 12.5;
  localparam real GRADE_RATIO = 8.0 / 12.5;

  typedef struct {
    int count;
    int class_index;
    int slot;
  } track_t;

  function automatic void fail(input string text);
    csc_tb.fail(text);
  endfunction

  // bus helpers

  task automatic burst_write(input logic [15:0] addresses[$], input logic [31:0] values[$]);
    int ids[$];
    foreach (addresses[index]) begin
      ids.push_back(csc_tb.u_ahb.post(addresses[index], 1'b1, values[index]));
    end
    csc_tb.u_ahb.flush();
    foreach (ids[index]) begin
      result_t result;
      result = csc_tb.u_ahb.result_of(ids[index]);
      if (result.error || result.aborted) begin
        fail($sformatf("write %h to %h not taken", values[index], addresses[index]));
      end
    end
  endtask

  task automatic burst_read(input logic [15:0] addresses[$], output logic [31:0] values[$]);
    int ids[$];
    values.delete();
    foreach (addresses[index]) begin
      ids.push_back(csc_tb.u_ahb.post(addresses[index], 1'b0, '0));
    end
    csc_tb.u_ahb.flush();
    foreach (ids[index]) begin
      result_t result;
      result = csc_tb.u_ahb.result_of(ids[index]);
      if (result.error || result.aborted) begin
        fail($sformatf("read of %h not served", addresses[index]));
      end
      values.push_back(result.rdata);
    end
  endtask

  // a core reset that the test releases itself; returns once the AHB side
  // serves accesses again
  task automatic core_reset_recovered(input int point, input longint released);
    csc_tb.access_after_core_reset(point, released);
    repeat (4) @(posedge csc_tb.clk);
    csc_tb.core_judge = 1'b1;
  endtask

  // traffic, started or set going again after a core reset, runs until the
  // Doppler port has passed two records
  task automatic resume_traffic();
    int records;
    realtime limit;
    if (!csc_tb.traffic_on) begin
      csc_tb.start_traffic();
    end else begin
      csc_tb.wait_clear_done();
      csc_tb.program_traffic();
    end
    records = csc_tb.u_dop.records;
    limit = $realtime + 100us;
    while (csc_tb.u_dop.records < records + 2 && $realtime < limit) begin
      @(posedge csc_tb.clk);
    end
    if (csc_tb.u_dop.records < records + 2) begin
      fail("traffic passed no records");
    end
  endtask

  // gap work of a frame that starts while the previous gap's peak pass runs

  // the source plays a constant burst on each hit dwell and noise elsewhere
  task automatic add_hit_window(input logic [63:0] hits[$], input int dwell, input logic [15:0] seed);
    segment_t segments[$];
    segment_t segment;

    // noise while the window starts and the filter fills
    segment.count = 11;
    segment.noise = 1'b1;
    segment.i = '0;
    segment.q = '0;
    segments.push_back(segment);
    foreach (hits[slot]) begin
      for (int bin = 0; bin < 64; bin++) begin
        logic [15:0] level;
        level = hits[slot][bin] ? 16'd6000 : 16'd0;
        if (segments[$].i == level) begin
          segments[$].count += 4 * dwell;
        end else begin
          segment.count = 4 * dwell;
          segment.i = level;
          segment.q = -level;
          segments.push_back(segment);
        end
      end
    end
    csc_tb.u_source.add_window(segments, seed);
  endtask

  // interferer lines t = start + (b * coef + 8) / 16 over the window's slots
  function automatic void draw_line(ref logic [63:0] hits[$], input int start, input int coef);
    for (int bin = 0; bin < 64; bin++) begin
      int slot;
      slot = start + ((bin * coef + 8) >>> 4);
      if (slot >= 0 && slot < hits.size()) begin
        hits[slot][bin] = 1'b1;
      end
    end
  endfunction

  function automatic int class_coef(input int class_index);
    return (class_index - 16) * 3;
  endfunction

  function automatic logic ranks_before(input track_t a, input track_t b);
    if (a.count != b.count) begin
      return a.count > b.count;
    end
    if (a.class_index != b.class_index) begin
      return a.class_index < b.class_index;
    end
    return a.slot < b.slot;
  endfunction

  // the track list of a peak pass over counts, strongest first
  function automatic void peak_list(ref logic [7:0] counts[32][512], input int threshold, input int lanes,
                                    ref track_t tracks[$]);
    tracks.delete();
    for (int class_index = 0; class_index < 32; class_index++) begin
      for (int slot = 0; slot < 512; slot++) begin
        int count;
        int earlier;
        int later;
        count = counts[class_index][slot];
        earlier = slot > 0 ? counts[class_index][slot - 1] : 0;
        later = slot < 511 ? counts[class_index][slot + 1] : 0;
        if (count >= threshold && count > earlier && count >= later) begin
          track_t offer;
          int place;
          offer.count = count;
          offer.class_index = class_index;
          offer.slot = slot;
          place = tracks.size();
          while (place > 0 && ranks_before(offer, tracks[place - 1])) begin
            place--;
          end
          if (place < lanes) begin
            tracks.insert(place, offer);
            if (tracks.size() > lanes) begin
              void'(tracks.pop_back());
            end
          end
        end
      end
    end
  endfunction

  localparam int WINDOW_SLOTS = 4;
  localparam int DWELL = 3;
  localparam int TRACK_THRESHOLD = 2;

  task automatic test_gap_overlap();
    logic [63:0] hits[$];
    logic [15:0] addresses[$];
    logic [31:0] values[$];
    logic [31:0] data;
    logic [7:0] votes[32][512];
    logic [63:0] words[$];
    track_t tracks[$];
    realtime strobe_time;
    realtime last_peak_time;
    realtime done_time;
    real period;
    real after_pass;
    int overlaps;
    int lanes;
    int score;
    logic matched;

    // engine and search setup: a reciprocal of 0 makes every valid
    // candidate collide with every valid track, so a candidate scores the
    // sum of the list's counts
    csc_tb.write_ok(FRAME_CFG, 0);
    csc_tb.write_ok(RX_LATENCY, 30);
    csc_tb.write_ok(DWELL_CFG, 32'h0100 | DWELL);
    csc_tb.write_ok(SLOTS, WINDOW_SLOTS);
    csc_tb.write_ok(THRESHOLD, 400000);
    csc_tb.write_ok(TRACK_CFG, TRACK_THRESHOLD);
    for (int class_index = 0; class_index < 32; class_index++) begin
      addresses.push_back(CLASS + 16'(4 * class_index));
      values.push_back(class_coef(class_index) & 32'h3FF);
    end
    for (int entry = 0; entry < 256; entry++) begin
      addresses.push_back(RECIP + 16'(4 * entry));
      values.push_back(0);
    end
    burst_write(addresses, values);
    csc_tb.write_ok(IRQ_ENABLE, SEARCH_DONE);

    // frame A listens on its one chirp, frame B only transmits
    csc_tb.write_ok(CHIRP, LISTEN | TRANSMIT | (32'd200 << 11));
    csc_tb.write_ok(CHIRP + 4, 0);
    csc_tb.write_ok(COMMAND, 1);
    csc_tb.write_ok(CTRL, 7);

    repeat (WINDOW_SLOTS) begin
      hits.push_back('0);
    end
    draw_line(hits, 1, 0);
    draw_line(hits, 0, 3);
    draw_line(hits, -1, 6);
    draw_line(hits, 3, -3);
    add_hit_window(hits, DWELL, 16'h3A71);
    csc_tb.u_source.add_strobe(20, 1'b1);
    csc_tb.u_source.wait_strobes();
    csc_tb.poll(STATUS, SWAP_PENDING, 0, 20, matched);
    if (!matched) begin
      fail("frame A did not take the table swap");
    end
    csc_tb.write_ok(CHIRP, TRANSMIT | (32'd200 << 11));
    csc_tb.write_ok(CHIRP + 4, 0);
    csc_tb.write_ok(COMMAND, 1);

    // frame B starts about 400 cycles into gap A's peak pass
    csc_tb.poll(STATUS, PEAK_BUSY, PEAK_BUSY, 200, matched);
    if (!matched) begin
      fail("gap A's peak pass never started");
    end
    repeat (400) @(posedge csc_tb.clk);
    csc_tb.u_source.add_strobe(0, 1'b0);
    csc_tb.u_source.wait_strobes();
    strobe_time = $realtime;
    csc_tb.check_read(STATUS, PEAK_BUSY, PEAK_BUSY);
    csc_tb.check_read(IRQ_STATUS, SEARCH_OVERRUN, SEARCH_OVERRUN | SEARCH_DONE);

    // gap B's search runs after both passes, none of it beside a pass
    done_time = 0.0;
    last_peak_time = strobe_time;
    overlaps = 0;
    fork
      begin
        wait (csc_tb.irq === 1'b1);
        done_time = $realtime;
      end
    join_none
    while (done_time == 0.0 && $realtime < strobe_time + 100us) begin
      csc_tb.read_ok(STATUS, data);
      if ((data & (PEAK_BUSY | SEARCH_BUSY)) == (PEAK_BUSY | SEARCH_BUSY)) begin
        overlaps++;
      end
      if (data & PEAK_BUSY) begin
        last_peak_time = $realtime;
      end
    end
    if (done_time == 0.0) begin
      fail("gap B's search never ended");
    end
    if (overlaps > 0) begin
      fail($sformatf("search busy during a peak pass in %0d STATUS reads", overlaps));
    end
    csc_tb.read_ok(SEARCH_CYCLES, data);
    period = csc_tb.period_ns;
    after_pass = (done_time - last_peak_time) / 1ns / period;
    $display("%t search done %0.1f cycles after the last read that saw a peak pass, search %0d cycles", $realtime,
             after_pass, data[15:0]);

    // the read that saw the pass ends a few cycles after it sampled STATUS
    if (after_pass < int'(data[15:0]) - 16) begin
      fail($sformatf("search done %0.1f cycles after a read that saw a peak pass, less than a search", after_pass));
    end

    // a search of 5 to 16 lanes takes LANES + 2060 cycles
    lanes = int'(data[15:0]) - 2060;
    csc_tb.check_read(IRQ_STATUS, SEARCH_OVERRUN | SEARCH_DONE | FRAME_START, 32'h7F);
    csc_tb.check_read(FRAME_COUNT, 2);

    // votes of the hit image, halved by pass A and again by pass B; pass B
    // offers from the counts that pass A left
    for (int slot = 0; slot < WINDOW_SLOTS; slot++) begin
      addresses.delete();
      addresses = '{HIT + 16'(8 * slot), HIT + 16'(8 * slot + 4)};
      burst_read(addresses, values);
      hits[slot] = {values[1], values[0]};
    end
    foreach (votes[class_index, slot]) begin
      votes[class_index][slot] = '0;
    end
    foreach (hits[slot]) begin
      for (int bin = 0; bin < 64; bin++) begin
        if (hits[slot][bin]) begin
          for (int class_index = 0; class_index < 32; class_index++) begin
            int start;
            start = slot - ((bin * class_coef(class_index) + 8) >>> 4);
            if (start >= 0 && start < 512 && votes[class_index][start] != 8'd255) begin
              votes[class_index][start]++;
            end
          end
        end
      end
    end
    foreach (votes[class_index, slot]) begin
      votes[class_index][slot] = votes[class_index][slot] >> 1;
    end
    peak_list(votes, TRACK_THRESHOLD, lanes, tracks);

    // the list and the result of gap B
    score = 0;
    addresses.delete();
    for (int index = 0; index < 16; index++) begin
      addresses.push_back(TRACK + 16'(4 * index));
    end
    burst_read(addresses, values);
    for (int index = 0; index < 16; index++) begin
      logic [31:0] expected;
      expected = 0;
      if (index < tracks.size()) begin
        expected = {1'b1, 6'd0, 9'(tracks[index].slot), 3'd0, 5'(tracks[index].class_index), 8'(tracks[index].count)};
        score += tracks[index].count;
      end
      if (values[index] !== expected) begin
        fail($sformatf("TRACK[%0d] %h, expected %h from pass B", index, values[index], expected));
      end
    end
    $display("%t pass B kept %0d tracks, summed count %0d", $realtime, tracks.size(), score);
    if (score == 0) begin
      fail("the window left no track");
    end
    csc_tb.check_read(BEST_SCORE, 32'h8000_0000 | score, 32'h8000_FFFF);

    // every bank word that held a count of 4 or more shows both halvings
    foreach (votes[class_index, slot]) begin
      votes[class_index][slot] = votes[class_index][slot] >> 1;
    end
    addresses.delete();
    words.delete();
    for (int bank = 0; bank < 4; bank++) begin
      for (int slot = 0; slot < 512; slot++) begin
        logic [63:0] word;
        for (int byte_index = 0; byte_index < 8; byte_index++) begin
          word[8 * byte_index +: 8] = votes[8 * bank + byte_index][slot];
        end
        if (word != 0) begin
          addresses.push_back(MAP + 16'(16'h1000 * bank + 8 * slot));
          addresses.push_back(MAP + 16'(16'h1000 * bank + 8 * slot + 4));
          words.push_back(word);
        end
      end
    end
    burst_read(addresses, values);
    foreach (words[index]) begin
      if ({values[2 * index + 1], values[2 * index]} !== words[index]) begin
        fail($sformatf("MAP word at %h %h_%h, expected %h after two passes", addresses[2 * index],
                       values[2 * index + 1], values[2 * index], words[index]));
      end
    end
    $display("%t %0d bank words read after two passes", $realtime, words.size());
    csc_tb.write_ok(CTRL, 0);
  endtask

  // register and memory window reads under a core reset

  localparam real STEP_NS = 1.5;

  // the bench runs hclk at the base's ratio to clk; another ratio is reached
  // by stretching hclk alone, so clk keeps the run's period
  task automatic sweep_read(input string what, input logic [15:0] addr, input logic mapped, input logic [31:0] expected,
                            input real ratio);
    result_t result;
    real hclk_saved;
    int cycles;
    int points;
    int served;
    int refused;

    resume_traffic();
    hclk_saved = csc_tb.hclk_period_ns;
    csc_tb.hclk_period_ns = csc_tb.period_ns / ratio;
    repeat (2) @(posedge csc_tb.hclk);
    csc_tb.u_ahb.read(addr, result);
    if (result.error !== !mapped || (mapped && result.rdata !== expected)) begin
      fail($sformatf("%s: read of %h gave %h (error %0b) without a reset", what, addr, result.rdata, result.error));
    end
    cycles = result.waits + 2;
    points = int'($ceil((cycles + 2) * csc_tb.hclk_period_ns / STEP_NS));
    served = 0;
    refused = 0;

    for (int point = 0; point < points; point++) begin
      longint released;
      real length;
      int id;
      id = csc_tb.u_ahb.post(addr, 1'b0, '0);
      csc_tb.wait_address_taken();
      #(point * STEP_NS * 1ns);
      csc_tb.assert_core_reset();
      length = 50.0 + (point % 15) * 1.4;
      fork
        begin
          #(length * 1ns);
          csc_tb.rst_n = 1'b1;
          released = csc_tb.u_ahb.cycle;
        end
      join_none
      csc_tb.u_ahb.wait_for(id);
      result = csc_tb.u_ahb.result_of(id);
      if (result.aborted) begin
        fail($sformatf("%s point %0d: read aborted by a core reset", what, point));
      end else if (result.error) begin
        refused++;
      end else begin
        served++;
        if (!mapped) begin
          fail($sformatf("%s point %0d: read of %h ended OKAY under a core reset at %0.1f ns", what, point, addr,
                         point * STEP_NS));
        end else if (result.rdata !== expected) begin
          fail($sformatf("%s point %0d: read of %h ended OKAY with %h, expected %h, core reset at %0.1f ns", what,
                         point, addr, result.rdata, expected, point * STEP_NS));
        end
      end
      wait (csc_tb.rst_n === 1'b1);
      core_reset_recovered(point, released);
    end

    $display("%t %s, clk %0.3f ns, hclk %0.3f ns: %0d reads of %h over %0d hclk cycles, %0d OKAY, %0d ERROR",
             $realtime, what, csc_tb.period_ns, csc_tb.hclk_period_ns, points, addr, cycles, served, refused);
    if (mapped && (served == 0 || refused == 0)) begin
      fail($sformatf("%s: the resets did not cross the whole read", what));
    end
    csc_tb.hclk_period_ns = hclk_saved;
    repeat (2) @(posedge csc_tb.hclk);
  endtask

  function automatic logic [15:0] recip_pattern(input int entry);
    return 16'hA5C3 ^ 16'(entry * 4369);
  endfunction

  task automatic test_reset_read();
    logic [15:0] addresses[$];
    logic [31:0] values[$];

    // the upper half of each word is written and must read 0
    for (int entry = 160; entry < 176; entry++) begin
      addresses.push_back(RECIP + 16'(4 * entry));
      values.push_back({16'hFFFF, recip_pattern(entry)});
    end
    burst_write(addresses, values);

    for (int grade = 0; grade < 2; grade++) begin
      real ratio;
      ratio = grade ? GRADE_RATIO : BASE_RATIO;
      sweep_read("ID", 16'h000, 1'b1, csc_tb.ID_VALUE, ratio);
      sweep_read("unmapped", UNMAPPED, 1'b0, 0, ratio);
      sweep_read("RECIP", RECIP + 16'(4 * 169), 1'b1, {16'd0, recip_pattern(169)}, ratio);
    end
    csc_tb.stop_traffic();
  endtask

  // table writes under a core reset

  // each round gives every entry a value of its own
  function automatic logic [15:0] recip_value(input int entry, input int round);
    return 16'(entry * 40503 + round * 9157) ^ 16'h5A5A;
  endfunction

  function automatic logic [47:0] chirp_value(input int entry, input int round);
    return {16'(entry * 4099 + round * 613) ^ 16'hC3C3, 32'(entry) * 32'h9E37_79B1 + 32'(round) * 32'h85EB_CA6B};
  endfunction

  task automatic check_recip(input int entry, input logic [15:0] expected[256], input string when);
    logic [31:0] data;
    csc_tb.read_ok(RECIP + 16'(4 * entry), data);
    if (data !== {16'd0, expected[entry]}) begin
      fail($sformatf("RECIP[%0d] %h %s, expected %h", entry, data, when, expected[entry]));
    end
  endtask

  task automatic check_chirp(input int entry, input logic [47:0] expected[256], input string when);
    logic [31:0] low;
    logic [31:0] high;
    csc_tb.read_ok(CHIRP + 16'(8 * entry), low);
    csc_tb.read_ok(CHIRP + 16'(8 * entry + 4), high);
    if ({high[15:0], low} !== expected[entry] || high[31:16] !== 16'd0) begin
      fail($sformatf("CHIRP[%0d] %h_%h %s, expected %h", entry, high, low, when, expected[entry]));
    end
  endtask

  localparam real OFFSETS_NS[6] = '{0.05, 0.1, 0.2, 0.3, 0.4, 0.5};

  task automatic test_reset_table();
    logic [15:0] recip[256];
    logic [47:0] chirp[256];
    logic [15:0] addresses[$];
    logic [31:0] values[$];
    int target;
    int point;

    for (int entry = 0; entry < 256; entry++) begin
      recip[entry] = recip_value(entry, 0);
      chirp[entry] = chirp_value(entry, 0);
      addresses.push_back(RECIP + 16'(4 * entry));
      values.push_back({16'd0, recip[entry]});
      addresses.push_back(CHIRP + 16'(8 * entry));
      values.push_back(chirp[entry][31:0]);
      addresses.push_back(CHIRP + 16'(8 * entry + 4));
      values.push_back({16'd0, chirp[entry][47:32]});
    end
    burst_write(addresses, values);

    // the reset falls just after each clk edge of the write in turn, and so
    // just after the edge at which the macro takes it. entry 0 stands for
    // the address that a cleared capture register would give
    point = 0;
    for (int table_index = 0; table_index < 2; table_index++) begin
      result_t result;
      int edges;
      target = 1;

      // entry 0 written with its own value gives the length of a write
      if (table_index == 1) begin
        csc_tb.write_ok(CHIRP, chirp[0][31:0]);
      end
      csc_tb.u_ahb.write(table_index ? CHIRP + 16'h4 : RECIP, table_index ? 32'(chirp[0][47:32]) : 32'(recip[0]), result);
      edges = int'($ceil((result.waits + 3) * csc_tb.hclk_period_ns / csc_tb.period_ns)) + 1;
      foreach (OFFSETS_NS[offset]) begin
        for (int edge_index = 0; edge_index < edges; edge_index++) begin
          logic [15:0] old_recip;
          logic [47:0] old_chirp;
          logic [15:0] new_recip;
          logic [47:0] new_chirp;
          longint released;
          int id;
          string when;
          if (table_index == 0) begin
            old_recip = recip[target];
            new_recip = recip_value(target, point + 1);
            id = csc_tb.u_ahb.post(RECIP + 16'(4 * target), 1'b1, {16'd0, new_recip});
          end else begin
            old_chirp = chirp[target];
            new_chirp = chirp_value(target, point + 1);
            csc_tb.write_ok(CHIRP + 16'(8 * target), new_chirp[31:0]);
            id = csc_tb.u_ahb.post(CHIRP + 16'(8 * target + 4), 1'b1, {16'hFFFF, new_chirp[47:32]});
          end
          csc_tb.wait_address_taken();
          repeat (edge_index + 1) @(posedge csc_tb.clk);
          #(OFFSETS_NS[offset] * 1ns);
          csc_tb.assert_core_reset();
          fork
            begin
              #((50.0 + (point % 11) * 2.0) * 1ns);
              csc_tb.rst_n = 1'b1;
              released = csc_tb.u_ahb.cycle;
            end
          join_none
          csc_tb.u_ahb.wait_for(id);
          result = csc_tb.u_ahb.result_of(id);
          wait (csc_tb.rst_n === 1'b1);
          core_reset_recovered(point, released);
          when = $sformatf("after a core reset %0.2f ns after clk edge %0d of its write", OFFSETS_NS[offset],
                           edge_index + 1);
          if (result.aborted) begin
            fail($sformatf("write to entry %0d aborted by a core reset", target));
          end

          // a write that ended OKAY has landed, one that ended ERROR may have
          if (table_index == 0) begin
            logic [31:0] data;
            csc_tb.read_ok(RECIP + 16'(4 * target), data);
            if (data === {16'd0, new_recip}) begin
              recip[target] = new_recip;
            end else if (data !== {16'd0, old_recip} || !result.error) begin
              fail($sformatf("RECIP[%0d] %h %s (error %0b), expected %h or %h", target, data, when, result.error,
                             old_recip, new_recip));
            end
          end else begin
            logic [31:0] low;
            logic [31:0] high;
            csc_tb.read_ok(CHIRP + 16'(8 * target), low);
            csc_tb.read_ok(CHIRP + 16'(8 * target + 4), high);
            if ({high, low} === {16'd0, new_chirp}) begin
              chirp[target] = new_chirp;
            end else if ({high, low} !== {16'd0, old_chirp} || !result.error) begin
              fail($sformatf("CHIRP[%0d] %h_%h %s (error %0b), expected %h or %h", target, high, low, when,
                             result.error, old_chirp, new_chirp));
            end
          end
          check_recip(0, recip, when);
          check_chirp(0, chirp, when);
          target = target % 255 + 1;
          point++;
        end
      end
    end

    // every entry of both tables
    addresses.delete();
    for (int entry = 0; entry < 256; entry++) begin
      addresses.push_back(RECIP + 16'(4 * entry));
      addresses.push_back(CHIRP + 16'(8 * entry));
      addresses.push_back(CHIRP + 16'(8 * entry + 4));
    end
    burst_read(addresses, values);
    for (int entry = 0; entry < 256; entry++) begin
      if (values[3 * entry] !== {16'd0, recip[entry]}) begin
        fail($sformatf("RECIP[%0d] %h after %0d core resets, expected %h", entry, values[3 * entry], point,
                       recip[entry]));
      end
      if ({values[3 * entry + 2], values[3 * entry + 1]} !== {16'd0, chirp[entry]}) begin
        fail($sformatf("CHIRP[%0d] %h_%h after %0d core resets, expected %h", entry, values[3 * entry + 2],
                       values[3 * entry + 1], point, chirp[entry]));
      end
    end
    $display("%t %0d table writes met a core reset", $realtime, point);

    // the engine plays a table loaded after the resets
    resume_traffic();
    csc_tb.stop_traffic();
  endtask

  // register writes against an ahb reset near the rise of xreq

  localparam int TAKE_ROUNDS = 4;
  localparam int TAKE_KINDS = 10;

  // a write raises xreq at the second hclk edge after its address phase on an
  // idle crossing. the core samples xreq and hresetn at the same clk edges
  // through two flops each, so a write whose hresetn fell by the first clk
  // edge after the rise is seen no sooner than the reset and must be dropped.
  // the core takes a request at the third clk edge after the rise, and a
  // write whose hresetn fell at that edge or later must land.
  task automatic sweep_take(input real ratio, inout int point, inout int landed, inout int dropped);
    real hclk_saved;
    longint clk_ps;

    hclk_saved = csc_tb.hclk_period_ns;
    csc_tb.hclk_period_ns = csc_tb.period_ns / ratio;
    repeat (2) @(posedge csc_tb.hclk);
    clk_ps = longint'(csc_tb.period_ns * 1000.0);

    // kind 0 falls inside the first data-phase cycle and kind 1 with the
    // rise of xreq; kinds 2 to 9 fall on clk edges 1 to 4 after the rise and
    // midway to the next edge
    for (int round = 0; round < TAKE_ROUNDS; round++) begin
      for (int kind = 0; kind < TAKE_KINDS; kind++) begin
        logic [31:0] previous;
        logic [31:0] value;
        logic [31:0] data;
        realtime raised;
        real after_ns;
        longint fall_ps;
        int id;

        previous = 32'h0F0F_0000 | 32'(point);
        value = 32'hA5A5_0000 | 32'(point);
        csc_tb.write_ok(THRESHOLD, previous);
        repeat (6 + point % 5) @(posedge csc_tb.hclk);

        id = csc_tb.u_ahb.post(THRESHOLD, 1'b1, value);
        csc_tb.wait_address_taken();
        @(posedge csc_tb.hclk);
        if (kind == 0) begin
          raised = $realtime + csc_tb.hclk_period_ns * 1ns;
          #(csc_tb.hclk_period_ns * 0.5 * 1ns);
        end else begin
          @(posedge csc_tb.hclk);
          raised = $realtime;

          // a reset asserted as the bench wakes on a clk edge reaches the
          // synchronizers at that edge while the cleared xreq does not, as
          // when hresetn falls just ahead of the edge inside the reset delay
          // of the xreq flop
          if (kind >= 2 && kind % 2 == 0) begin
            repeat (kind / 2) @(posedge csc_tb.clk);
          end else if (kind >= 2) begin
            fall_ps = longint'(csc_tb.clk_edge_time * 1000.0) + (kind / 2) * clk_ps + clk_ps / 2;
            fall_ps -= longint'($realtime * 1000.0);
            #(fall_ps * 1ps);
          end
        end
        csc_tb.assert_ahb_reset();
        after_ns = ($realtime - raised) / 1ns;
        #(csc_tb.RESET_NS * 1ns);
        csc_tb.release_ahb_reset();

        csc_tb.u_ahb.wait_for(id);
        csc_tb.read_ok(THRESHOLD, data);
        if (data === value) begin
          landed++;
          if (kind <= 2) begin
            fail($sformatf("point %0d: write of %h landed, hresetn fell %0.3f ns after xreq rose, by clk edge 1",
                           point, value, after_ns));
          end
        end else if (data === previous) begin
          dropped++;
          if (kind >= 6) begin
            fail($sformatf("point %0d: write of %h lost, hresetn fell %0.3f ns after xreq rose, from clk edge 3 on",
                           point, value, after_ns));
          end
        end else begin
          fail($sformatf("point %0d: THRESHOLD %h after an ahb reset, expected %h or %h", point, data, previous, value));
        end
        point++;
      end
    end

    csc_tb.hclk_period_ns = hclk_saved;
    repeat (2) @(posedge csc_tb.hclk);
  endtask

  task automatic test_ahb_reset_take();
    int point;
    int landed;
    int dropped;

    point = 0;
    landed = 0;
    dropped = 0;
    sweep_take(BASE_RATIO, point, landed, dropped);
    sweep_take(GRADE_RATIO, point, landed, dropped);
    $display("%t %0d writes met an ahb reset near the rise of xreq, %0d landed, %0d dropped", $realtime, point,
             landed, dropped);
    if (landed == 0 || dropped == 0) begin
      fail("the ahb resets did not cross the take of a write");
    end
  endtask

  // checks on internal signals, built only with CSC_TB_PROBES because the
  // sign-off bench may not reach inside the design
`ifdef CSC_TB_PROBES

  // a search starts only on the list of its own gap's pass
  always @(posedge csc_tb.clk) begin
    if (csc_tb.dut.search_start === 1'b1 && (csc_tb.dut.peak_busy !== 1'b0 || csc_tb.dut.u_frame.peak_wait !== 1'b0
                                             || csc_tb.dut.u_frame.peak_pending !== 1'b0)) begin
      fail("search_start while a peak pass runs or waits");
    end
  end

  csc_tb_hold #(
    .NAME      ("u_search.u_recip"),
    .ADDR_BITS (8),
    .DATA_BITS (16)
  ) u_recip_hold (
    .clk       (csc_tb.clk),
    .rst_n     (csc_tb.rst_n),
    .macro_clk (csc_tb.dut.u_search.u_recip.u_macro.A_CLK),
    .enable    (csc_tb.dut.u_search.u_recip.u_macro.A_MEN),
    .write     (csc_tb.dut.u_search.u_recip.u_macro.A_WEN),
    .address   (csc_tb.dut.u_search.u_recip.u_macro.A_ADDR),
    .data      (csc_tb.dut.u_search.u_recip.u_macro.A_DIN)
  );

  csc_tb_hold #(
    .NAME      ("u_ramp.u_chirp0"),
    .ADDR_BITS (8),
    .DATA_BITS (48)
  ) u_chirp0_hold (
    .clk       (csc_tb.clk),
    .rst_n     (csc_tb.rst_n),
    .macro_clk (csc_tb.dut.u_ramp.u_chirp0.u_macro.A_CLK),
    .enable    (csc_tb.dut.u_ramp.u_chirp0.u_macro.A_MEN),
    .write     (csc_tb.dut.u_ramp.u_chirp0.u_macro.A_WEN),
    .address   (csc_tb.dut.u_ramp.u_chirp0.u_macro.A_ADDR),
    .data      (csc_tb.dut.u_ramp.u_chirp0.u_macro.A_DIN)
  );

  csc_tb_hold #(
    .NAME      ("u_ramp.u_chirp1"),
    .ADDR_BITS (8),
    .DATA_BITS (48)
  ) u_chirp1_hold (
    .clk       (csc_tb.clk),
    .rst_n     (csc_tb.rst_n),
    .macro_clk (csc_tb.dut.u_ramp.u_chirp1.u_macro.A_CLK),
    .enable    (csc_tb.dut.u_ramp.u_chirp1.u_macro.A_MEN),
    .write     (csc_tb.dut.u_ramp.u_chirp1.u_macro.A_WEN),
    .address   (csc_tb.dut.u_ramp.u_chirp1.u_macro.A_ADDR),
    .data      (csc_tb.dut.u_ramp.u_chirp1.u_macro.A_DIN)
  );

`endif

endmodule

// a macro needs its address and write data held for up to 1.38 ns after the
// edge that writes, which a zero-delay simulation does not show, so a core
// reset that falls before the next clk edge must leave both pins as they were
// at that edge
module csc_tb_hold #(
  parameter string NAME = "",
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 16
) (
  input logic                 clk,
  input logic                 rst_n,
  input logic                 macro_clk,
  input logic                 enable,
  input logic                 write,
  input logic [ADDR_BITS-1:0] address,
  input logic [DATA_BITS-1:0] data
);

  logic                 wrote;
  logic [ADDR_BITS-1:0] held_address;
  logic [DATA_BITS-1:0] held_data;
  realtime              clk_time;
  realtime              write_time;

  initial begin
    wrote = 1'b0;
    clk_time = 0.0;
    write_time = -1.0;
  end

  always @(posedge clk) begin
    clk_time = $realtime;
  end

  always @(posedge macro_clk) begin
    wrote = enable === 1'b1 && write === 1'b1;
    held_address = address;
    held_data = data;
    write_time = $realtime;
  end

  // the macro clock is clk behind a gate, so both edges share a time step
  always @(negedge rst_n) begin
    if (wrote && clk_time == write_time && $realtime > write_time) begin
      while (clk_time == write_time) begin
        if (address !== held_address || data !== held_data) begin
          csc_tb.fail($sformatf("%s A_ADDR %h A_DIN %h changed from %h %h after its write edge, core reset falling",
                                NAME, address, data, held_address, held_data));
          break;
        end
        @(address or data or posedge clk);
      end
    end
  end

endmodule
