module csc_trackmap #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                slot_valid,
  input  logic [8:0]          slot_index,
  input  logic [63:0]         slot_word,
  input  logic [319:0]        class_coef,
  input  logic [7:0]          track_threshold,
  input  logic                vote_en,
  input  logic                peak_start,
  input  logic                map_clear,
  output logic                vote_busy,
  output logic                clear_busy,
  output logic                peak_busy,
  output logic                peak_done,
  output logic [LANES-1:0]    track_valid,
  output logic [LANES*8-1:0]  track_count,
  output logic [LANES*5-1:0]  track_class,
  output logic [LANES*9-1:0]  track_t0,
  input  logic                bus_req,
  input  logic [12:0]         bus_addr,
  input  logic                bus_we,
  input  logic [31:0]         bus_wdata,
  output logic                bus_ack,
  output logic [31:0]         bus_rdata
);

  // port phase and vote lead phase
  logic [3:0] phase;
  logic [3:0] lead_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 4'd0;
      lead_phase <= 4'd3;
    end else begin
      phase <= (phase == 4'd8) ? 4'd0 : phase + 4'd1;
      lead_phase <= (lead_phase == 4'd8) ? 4'd0 : lead_phase + 4'd1;
    end
  end

  // slot register
  logic        slot_pending;
  logic        hit_write_pending;
  logic [63:0] slot_word_q;
  logic [8:0]  slot_index_q;
  logic        hit_write;
  logic        scan_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_pending <= 1'b0;
      hit_write_pending <= 1'b0;
    end else begin
      if (slot_valid) begin
        hit_write_pending <= 1'b1;
      end else if (hit_write) begin
        hit_write_pending <= 1'b0;
      end
      if (slot_valid && vote_en) begin
        slot_pending <= 1'b1;
      end else if (scan_load) begin
        slot_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid) begin
      slot_word_q <= slot_word;
      slot_index_q <= slot_index;
    end
  end

  // bin scan
  logic [63:0] scan_bins;
  logic [8:0]  scan_slot;
  logic [5:0]  scan_bin;
  logic        scan_empty;
  logic        scan_shift;
  logic        hit_take;

  assign scan_empty = scan_bins == 64'd0;
  assign scan_load = slot_pending && scan_empty;
  assign scan_shift = !scan_empty && (!scan_bins[0] || hit_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_bins <= '0;
    end else if (scan_load) begin
      scan_bins <= slot_word_q;
    end else if (scan_shift) begin
      scan_bins <= scan_bins >> 1;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_load) begin
      scan_slot <= slot_index_q;
      scan_bin <= 6'd0;
    end else if (scan_shift) begin
      scan_bin <= scan_bin + 6'd1;
    end
  end

  // hit stage, two rounds per hit
  logic       clear_request;
  logic       clear_active;
  logic       peak_request;
  logic       peak_active;
  logic       pass_wait;
  logic       hit_valid;
  logic       hit_round;
  logic [5:0] hit_bin;
  logic [8:0] hit_slot;

  assign pass_wait = clear_request || clear_active || peak_request || peak_active;
  assign hit_take = lead_phase == 4'd8 && (!hit_valid || hit_round) && scan_bins[0] && !pass_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
      hit_round <= 1'b0;
    end else if (lead_phase == 4'd8) begin
      if (hit_take) begin
        hit_valid <= 1'b1;
        hit_round <= 1'b0;
      end else if (hit_valid && !hit_round) begin
        hit_round <= 1'b1;
      end else begin
        hit_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hit_take) begin
      hit_bin <= scan_bin;
      hit_slot <= scan_slot;
    end
  end

  // vote pipeline: class select, product, start slot, read, two delays, write
  // the odd bank of each pair runs two phases behind the even one, so they share a multiplier
  logic       lead_vote;
  logic       lead_odd;
  logic [2:0] lead_class;
  logic       s1_vote;
  logic       s1_odd;
  logic [2:0] s1_class;
  logic [5:0] s1_bin;
  logic [8:0] s1_slot;
  logic       s2_vote;
  logic       s2_odd;
  logic [2:0] s2_class;
  logic [8:0] s2_slot;
  logic       s3_vote;
  logic       s3_odd;
  logic [2:0] s3_class;
  logic       d1_vote;
  logic       d1_odd;
  logic [2:0] d1_class;
  logic       d2_vote;
  logic       d2_odd;
  logic [2:0] d2_class;

  assign lead_vote = hit_valid && lead_phase != 4'd8;
  assign lead_odd = lead_phase[1];
  assign lead_class = {hit_round, lead_phase[2], lead_phase[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_vote <= 1'b0;
      s2_vote <= 1'b0;
      s3_vote <= 1'b0;
      d1_vote <= 1'b0;
      d2_vote <= 1'b0;
    end else begin
      s1_vote <= lead_vote;
      s2_vote <= s1_vote;
      s3_vote <= s2_vote;
      d1_vote <= s3_vote;
      d2_vote <= d1_vote;
    end
  end

  always_ff @(posedge clk) begin
    s1_odd <= lead_odd;
    s1_class <= lead_class;
    s1_bin <= hit_bin;
    s1_slot <= hit_slot;
    s2_odd <= s1_odd;
    s2_class <= s1_class;
    s2_slot <= s1_slot;
    s3_odd <= s2_odd;
    s3_class <= s2_class;
    d1_odd <= s3_odd;
    d1_class <= s3_class;
    d2_odd <= d1_odd;
    d2_class <= d1_class;
  end

  // clear and peak passes wait for the vote pipeline to drain
  logic       pipe_idle;
  logic       clear_start;
  logic       peak_go;
  logic       clear_write;
  logic [9:0] clear_addr;

  assign pipe_idle = !hit_valid && !s1_vote && !s2_vote && !s3_vote && !d1_vote && !d2_vote;
  assign clear_start = clear_request && !clear_active && !peak_active && pipe_idle;
  assign peak_go = peak_request && !clear_request && !clear_active && !peak_active && pipe_idle;
  assign clear_write = clear_active && phase != 4'd8;

  // the macros hold no reset value, so the map is cleared after every reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_request <= 1'b1;
      clear_active <= 1'b0;
      clear_addr <= '0;
      peak_request <= 1'b0;
    end else begin
      if (map_clear) begin
        clear_request <= 1'b1;
      end else if (clear_start) begin
        clear_request <= 1'b0;
      end
      if (clear_start) begin
        clear_active <= 1'b1;
        clear_addr <= '0;
      end else if (clear_write) begin
        clear_addr <= clear_addr + 10'd1;
        if (clear_addr == 10'd511) begin
          clear_active <= 1'b0;
        end
      end
      if (peak_start) begin
        peak_request <= 1'b1;
      end else if (peak_go) begin
        peak_request <= 1'b0;
      end
    end
  end

  // bus port
  logic        bus_pending;
  logic [2:0]  bus_region;
  logic [8:0]  bus_slot;
  logic        bus_half;
  logic        bus_accept;
  logic        bus_direct;
  logic        bus_issue;
  logic        bus_odd_bank;
  logic [3:0]  bus_phase;
  logic        bus_flight1;
  logic        bus_flight2;
  logic [63:0] bus_word;
  logic [63:0] hit_rdata;
  logic [63:0] map_rdata [4];

  assign bus_accept = bus_req && !bus_pending && !bus_flight1 && !bus_flight2 && !bus_ack;
  assign bus_direct = bus_we || bus_addr[12:10] > 3'd4;
  assign bus_odd_bank = bus_region == 3'd2 || bus_region == 3'd4;
  assign bus_phase = (bus_odd_bank && !clear_active && !peak_active) ? 4'd1 : 4'd8;
  assign bus_issue = bus_pending && phase == bus_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_pending <= 1'b0;
      bus_flight1 <= 1'b0;
      bus_flight2 <= 1'b0;
      bus_ack <= 1'b0;
      bus_rdata <= '0;
    end else begin
      if (bus_accept && !bus_direct) begin
        bus_pending <= 1'b1;
      end else if (bus_issue) begin
        bus_pending <= 1'b0;
      end
      bus_flight1 <= bus_issue;
      bus_flight2 <= bus_flight1;
      bus_ack <= bus_flight2 || (bus_accept && bus_direct);
      if (bus_flight2) begin
        bus_rdata <= bus_half ? bus_word[63:32] : bus_word[31:0];
      end else if (bus_accept && bus_direct) begin
        bus_rdata <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bus_accept) begin
      bus_region <= bus_addr[12:10];
      bus_slot <= bus_addr[9:1];
      bus_half <= bus_addr[0];
    end
  end

  always_comb begin
    case (bus_region)
      3'd1: bus_word = map_rdata[0];
      3'd2: bus_word = map_rdata[1];
      3'd3: bus_word = map_rdata[2];
      3'd4: bus_word = map_rdata[3];
      default: bus_word = hit_rdata;
    endcase
  end

  // hit image
  logic hit_bus_read;

  assign hit_bus_read = bus_issue && bus_region == 3'd0;
  assign hit_write = hit_write_pending && !hit_bus_read;

  csc_sram_512x64 u_hit (
    .clk   (clk),
    .en    (hit_write || hit_bus_read),
    .we    (hit_write),
    .addr  (hit_write ? slot_index_q : bus_slot),
    .wdata (slot_word_q),
    .wmask ({64{1'b1}}),
    .rdata (hit_rdata)
  );

  // peak pass and track list
  logic         peak_read;
  logic [8:0]   peak_read_addr;
  logic         peak_write;
  logic [8:0]   peak_write_addr;
  logic         first_valid;
  logic [21:0]  first_offer;
  logic         second_valid;
  logic [21:0]  second_offer;

  csc_peak u_peak (
    .clk             (clk),
    .rst_n           (rst_n),
    .phase           (phase),
    .pass_start      (peak_go),
    .threshold       (track_threshold),
    .map_rdata       ({map_rdata[3], map_rdata[2], map_rdata[1], map_rdata[0]}),
    .peak_active     (peak_active),
    .peak_read       (peak_read),
    .peak_read_addr  (peak_read_addr),
    .peak_write      (peak_write),
    .peak_write_addr (peak_write_addr),
    .peak_done       (peak_done),
    .first_valid     (first_valid),
    .first_offer     (first_offer),
    .second_valid    (second_valid),
    .second_offer    (second_offer)
  );

  csc_tracklist #(
    .LANES (LANES)
  ) u_tracklist (
    .clk          (clk),
    .rst_n        (rst_n),
    .list_clear   (peak_go),
    .first_valid  (first_valid),
    .first_offer  (first_offer),
    .second_valid (second_valid),
    .second_offer (second_offer),
    .track_valid  (track_valid),
    .track_count  (track_count),
    .track_class  (track_class),
    .track_t0     (track_t0)
  );

  // map banks
  logic        port_en [4];
  logic        port_we [4];
  logic [8:0]  port_addr [4];
  logic [63:0] port_wdata [4];
  logic [63:0] port_wmask [4];

  logic [8:0] read_addr [2];
  logic       read_ok [2];
  logic [8:0] write_addr [2];
  logic       write_ok [2];

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    csc_voter u_voter (
      .clk        (clk),
      .pair_coef  (class_coef[pair*160 +: 160]),
      .lead_odd   (lead_odd),
      .lead_class (lead_class),
      .s1_bin     (s1_bin),
      .s2_slot    (s2_slot),
      .read_addr  (read_addr[pair]),
      .read_ok    (read_ok[pair]),
      .write_addr (write_addr[pair]),
      .write_ok   (write_ok[pair])
    );
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    csc_bank_port u_port (
      .clear_write      (clear_write),
      .clear_addr       (clear_addr[8:0]),
      .peak_read        (peak_read),
      .peak_read_addr   (peak_read_addr),
      .peak_write       (peak_write),
      .peak_write_addr  (peak_write_addr),
      .bus_read         (bus_issue && bus_region == 3'(bank + 1)),
      .bus_slot         (bus_slot),
      .vote_read        (s3_vote && s3_odd == bank[0] && read_ok[bank/2]),
      .vote_read_addr   (read_addr[bank/2]),
      .vote_write       (d2_vote && d2_odd == bank[0] && write_ok[bank/2]),
      .vote_write_addr  (write_addr[bank/2]),
      .vote_write_class (d2_class),
      .rdata            (map_rdata[bank]),
      .port_en          (port_en[bank]),
      .port_we          (port_we[bank]),
      .port_addr        (port_addr[bank]),
      .port_wdata       (port_wdata[bank]),
      .port_wmask       (port_wmask[bank])
    );
  end

  csc_sram_512x64 u_map0 (
    .clk   (clk),
    .en    (port_en[0]),
    .we    (port_we[0]),
    .addr  (port_addr[0]),
    .wdata (port_wdata[0]),
    .wmask (port_wmask[0]),
    .rdata (map_rdata[0])
  );

  csc_sram_512x64 u_map1 (
    .clk   (clk),
    .en    (port_en[1]),
    .we    (port_we[1]),
    .addr  (port_addr[1]),
    .wdata (port_wdata[1]),
    .wmask (port_wmask[1]),
    .rdata (map_rdata[1])
  );

  csc_sram_512x64 u_map2 (
    .clk   (clk),
    .en    (port_en[2]),
    .we    (port_we[2]),
    .addr  (port_addr[2]),
    .wdata (port_wdata[2]),
    .wmask (port_wmask[2]),
    .rdata (map_rdata[2])
  );

  csc_sram_512x64 u_map3 (
    .clk   (clk),
    .en    (port_en[3]),
    .we    (port_we[3]),
    .addr  (port_addr[3]),
    .wdata (port_wdata[3]),
    .wmask (port_wmask[3]),
    .rdata (map_rdata[3])
  );

  // busy flags
  assign vote_busy = slot_pending || hit_write_pending || !scan_empty || hit_valid || !pipe_idle;
  assign clear_busy = clear_request || clear_active;
  assign peak_busy = peak_request || peak_active;

endmodule
