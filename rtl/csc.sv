module csc #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic [31:0] rx_tdata,
  input  logic        rx_tvalid,
  output logic        rx_tready,

  input  logic        syn_strobe,
  input  logic        syn_ready,
  output logic [63:0] syn_word,
  output logic        syn_valid,

  output logic [63:0] dop_tdata,
  output logic        dop_tvalid,
  input  logic        dop_tready,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets and reset views
  logic core_rst_n;
  logic core_up_h;
  logic ahb_up_c;

  csc_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  csc_sync #(
    .WIDTH (1)
  ) u_core_up_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in (core_rst_n),
    .sync_out (core_up_h)
  );

  csc_sync #(
    .WIDTH (1)
  ) u_ahb_up_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in (hresetn),
    .sync_out (ahb_up_c)
  );

  // crossing
  logic        xreq;
  logic [15:2] xaddr;
  logic        xwrite;
  logic [31:0] xwdata;
  logic        xack;
  logic [31:0] xrdata;
  logic        xerr;
  logic        irq_core;
  logic        irq_h;

  csc_sync #(
    .WIDTH (1)
  ) u_irq_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in (irq_core),
    .sync_out (irq_h)
  );

  csc_ahb u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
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

  // configuration
  logic                run;
  logic                search_en;
  logic                vote_en;
  logic                swap_request;
  logic                map_clear_request;
  logic                seed_load_request;
  logic [7:0]          last_chirp;
  logic [11:0]         rx_latency;
  logic [7:0]          dwell;
  logic [7:0]          settle;
  logic [9:0]          slots;
  logic [31:0]         threshold;
  logic [7:0]          track_threshold;
  logic [9:0]          band_lo;
  logic [9:0]          band_hi;
  logic [11:0]         slope_lo;
  logic [11:0]         slope_hi;
  logic [9:0]          rx_bandwidth;
  logic [12:0]         chirp_active;
  logic [15:0]         lfsr_seed;
  logic [16*10-1:0]    center;
  logic [8*12-1:0]     slope;
  logic [16*13-1:0]    offset;
  logic [32*10-1:0]    class_coef;
  logic [32*12-1:0]    class_slope;

  // status and events
  logic [1:0]          phase;
  logic                active_table;
  logic                swap_pending;
  logic                clear_busy;
  logic                window_busy;
  logic                vote_busy;
  logic                peak_busy;
  logic                search_busy;
  logic                result_valid;
  logic [3:0]          best_c;
  logic [2:0]          best_s;
  logic [3:0]          best_o;
  logic [15:0]         best_lfsr;
  logic [15:0]         best_score;
  logic [15:0]         search_cycles;
  logic                no_candidate;
  logic [LANES-1:0]    track_valid;
  logic [LANES*8-1:0]  track_count;
  logic [LANES*5-1:0]  track_class;
  logic [LANES*9-1:0]  track_t0;
  logic                dop_drop;
  logic [1:0]          syn_overrun;
  logic                search_overrun;
  logic                search_done;
  logic                frame_start;

  // unit bus ports
  logic                trackmap_bus_req;
  logic [12:0]         trackmap_bus_addr;
  logic                trackmap_bus_ack;
  logic [31:0]         trackmap_bus_rdata;
  logic                search_bus_req;
  logic [7:0]          search_bus_addr;
  logic                search_bus_ack;
  logic [31:0]         search_bus_rdata;
  logic                ramp_bus_req;
  logic [8:0]          ramp_bus_addr;
  logic                ramp_bus_ack;
  logic [31:0]         ramp_bus_rdata;
  logic                bus_we;
  logic [31:0]         bus_wdata;

  // register clock, gated near the root beside its own enable flop
  logic regs_clock_request;
  logic en_regs_q;
  logic clk_regs;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      en_regs_q <= 1'b1;
    end else begin
      en_regs_q <= regs_clock_request;
    end
  end

  csc_clock_gate u_gate_regs (
    .clk         (clk),
    .enable      (en_regs_q),
    .test_enable (scan_en),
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
    .run                (run),
    .search_en          (search_en),
    .vote_en            (vote_en),
    .swap_request       (swap_request),
    .map_clear_request  (map_clear_request),
    .seed_load_request  (seed_load_request),
    .last_chirp         (last_chirp),
    .rx_latency         (rx_latency),
    .dwell              (dwell),
    .settle             (settle),
    .slots              (slots),
    .threshold          (threshold),
    .track_threshold    (track_threshold),
    .band_lo            (band_lo),
    .band_hi            (band_hi),
    .slope_lo           (slope_lo),
    .slope_hi           (slope_hi),
    .rx_bandwidth       (rx_bandwidth),
    .chirp_active       (chirp_active),
    .lfsr_seed          (lfsr_seed),
    .center             (center),
    .slope              (slope),
    .offset             (offset),
    .class_coef         (class_coef),
    .class_slope        (class_slope),
    .phase              (phase),
    .active_table       (active_table),
    .swap_pending       (swap_pending),
    .clear_busy         (clear_busy),
    .window_busy        (window_busy),
    .vote_busy          (vote_busy),
    .peak_busy          (peak_busy),
    .search_busy        (search_busy),
    .result_valid       (result_valid),
    .best_c             (best_c),
    .best_s             (best_s),
    .best_o             (best_o),
    .best_lfsr          (best_lfsr),
    .best_score         (best_score),
    .search_cycles      (search_cycles),
    .track_valid        (track_valid),
    .track_count        (track_count),
    .track_class        (track_class),
    .track_t0           (track_t0),
    .dop_drop           (dop_drop),
    .syn_overrun        (syn_overrun),
    .search_overrun     (search_overrun),
    .search_done        (search_done),
    .no_candidate       (no_candidate),
    .frame_start        (frame_start),
    .trackmap_bus_req   (trackmap_bus_req),
    .trackmap_bus_addr  (trackmap_bus_addr),
    .trackmap_bus_ack   (trackmap_bus_ack),
    .trackmap_bus_rdata (trackmap_bus_rdata),
    .search_bus_req     (search_bus_req),
    .search_bus_addr    (search_bus_addr),
    .search_bus_ack     (search_bus_ack),
    .search_bus_rdata   (search_bus_rdata),
    .ramp_bus_req       (ramp_bus_req),
    .ramp_bus_addr      (ramp_bus_addr),
    .ramp_bus_ack       (ramp_bus_ack),
    .ramp_bus_rdata     (ramp_bus_rdata),
    .bus_we             (bus_we),
    .bus_wdata          (bus_wdata)
  );

  // frame control
  logic       chirp_start;
  logic [7:0] chirp_index;
  logic       window_start;
  logic       window_start_next;
  logic       ramp_clock_request;
  logic       peak_start;
  logic       peak_done;
  logic       search_start;
  logic       map_clear;
  logic       seed_load;
  logic       en_sense;
  logic       en_map;
  logic       en_search;
  logic       en_ramp;

  csc_frame u_frame (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .run                (run),
    .search_en          (search_en),
    .last_chirp         (last_chirp),
    .frame_start        (frame_start),
    .chirp_start        (chirp_start),
    .chirp_index        (chirp_index),
    .window_start_next  (window_start_next),
    .window_busy        (window_busy),
    .vote_busy          (vote_busy),
    .clear_busy         (clear_busy),
    .peak_busy          (peak_busy),
    .peak_done          (peak_done),
    .search_busy        (search_busy),
    .map_clear_request  (map_clear_request),
    .seed_load_request  (seed_load_request),
    .map_bus_req        (trackmap_bus_req),
    .search_bus_req     (search_bus_req),
    .ramp_clock_request (ramp_clock_request),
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

  // gate enable flops, one beside each gate
  logic en_sense_q;
  logic en_map_q;
  logic en_search_q;
  logic en_ramp_q;
  logic clk_sense;
  logic clk_map;
  logic clk_search;
  logic clk_ramp;

  // The gates stay open in reset, so that every flop behind them is clocked
  // while its reset is low. A simulator that starts with the reset already
  // low sees no reset edge and would otherwise leave those flops unset.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      en_sense_q <= 1'b1;
      en_map_q <= 1'b1;
      en_search_q <= 1'b1;
      en_ramp_q <= 1'b1;
    end else begin
      en_sense_q <= en_sense;
      en_map_q <= en_map;
      en_search_q <= en_search;
      en_ramp_q <= en_ramp;
    end
  end

  csc_clock_gate u_gate_sense (
    .clk         (clk),
    .enable      (en_sense_q),
    .test_enable (scan_en),
    .gated_clk   (clk_sense)
  );

  csc_clock_gate u_gate_map (
    .clk         (clk),
    .enable      (en_map_q),
    .test_enable (scan_en),
    .gated_clk   (clk_map)
  );

  csc_clock_gate u_gate_search (
    .clk         (clk),
    .enable      (en_search_q),
    .test_enable (scan_en),
    .gated_clk   (clk_search)
  );

  csc_clock_gate u_gate_ramp (
    .clk         (clk),
    .enable      (en_ramp_q),
    .test_enable (scan_en),
    .gated_clk   (clk_ramp)
  );

  // sensing filter
  logic        slot_valid;
  logic [8:0]  slot_index;
  logic [63:0] slot_word;

  csc_sense u_sense (
    .clk          (clk_sense),
    .clk_free     (clk),
    .rst_n        (core_rst_n),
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

  // track map, read only from the bus
  csc_trackmap #(
    .LANES (LANES)
  ) u_trackmap (
    .clk             (clk_map),
    .rst_n           (core_rst_n),
    .slot_valid      (slot_valid),
    .slot_index      (slot_index),
    .slot_word       (slot_word),
    .class_coef      (class_coef),
    .track_threshold (track_threshold),
    .vote_en         (vote_en),
    .peak_start      (peak_start),
    .map_clear       (map_clear),
    .vote_busy       (vote_busy),
    .clear_busy      (clear_busy),
    .peak_busy       (peak_busy),
    .peak_done       (peak_done),
    .track_valid     (track_valid),
    .track_count     (track_count),
    .track_class     (track_class),
    .track_t0        (track_t0),
    .bus_req         (trackmap_bus_req),
    .bus_addr        (trackmap_bus_addr),
    .bus_we          (1'b0),
    .bus_wdata       (bus_wdata),
    .bus_ack         (trackmap_bus_ack),
    .bus_rdata       (trackmap_bus_rdata)
  );

  // candidate search, aborted by an overrun
  csc_search #(
    .LANES (LANES)
  ) u_search (
    .clk           (clk_search),
    .rst_n         (core_rst_n),
    .search_start  (search_start),
    .abort         (search_overrun),
    .search_busy   (search_busy),
    .search_done   (search_done),
    .track_valid   (track_valid),
    .track_count   (track_count),
    .track_class   (track_class),
    .track_t0      (track_t0),
    .class_slope   (class_slope),
    .center        (center),
    .slope         (slope),
    .offset        (offset),
    .band_lo       (band_lo),
    .band_hi       (band_hi),
    .slope_lo      (slope_lo),
    .slope_hi      (slope_hi),
    .rx_bandwidth  (rx_bandwidth),
    .chirp_active  (chirp_active),
    .lfsr_seed     (lfsr_seed),
    .seed_load     (seed_load),
    .bus_req       (search_bus_req),
    .bus_addr      (search_bus_addr),
    .bus_we        (bus_we),
    .bus_wdata     (bus_wdata),
    .bus_ack       (search_bus_ack),
    .bus_rdata     (search_bus_rdata),
    .result_valid  (result_valid),
    .best_c        (best_c),
    .best_s        (best_s),
    .best_o        (best_o),
    .best_lfsr     (best_lfsr),
    .best_score    (best_score),
    .no_candidate  (no_candidate),
    .search_cycles (search_cycles)
  );

  // ramp sequencer
  csc_ramp u_ramp (
    .clk               (clk_ramp),
    .clk_free          (clk),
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
    .center_table      (center),
    .slope_table       (slope),
    .offset_table      (offset),
    .search_done       (search_done),
    .result_valid      (result_valid),
    .result_center     (best_c),
    .result_slope      (best_s),
    .result_offset     (best_o),
    .result_lfsr       (best_lfsr),
    .bus_req           (ramp_bus_req),
    .bus_addr          (ramp_bus_addr),
    .bus_we            (bus_we),
    .bus_wdata         (bus_wdata),
    .bus_ack           (ramp_bus_ack),
    .bus_rdata         (ramp_bus_rdata),
    .frame_start       (frame_start),
    .chirp_start       (chirp_start),
    .chirp_index       (chirp_index),
    .chirp_listen      (),
    .window_start      (window_start),
    .window_start_next (window_start_next),
    .syn_overrun       (syn_overrun),
    .dop_drop          (dop_drop),
    .active_table      (active_table),
    .swap_pending      (swap_pending),
    .clock_request     (ramp_clock_request)
  );

  // chains are stitched after synthesis
  assign scan_out = 8'd0;

endmodule
