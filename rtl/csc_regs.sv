module csc_regs #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                clk_regs,
  input  logic                rst_n,
  output logic                clock_request,
  input  logic                ahb_up_c,

  input  logic                xreq,
  input  logic [15:2]         xaddr,
  input  logic                xwrite,
  input  logic [31:0]         xwdata,
  output logic                xack,
  output logic [31:0]         xrdata,
  output logic                xerr,
  output logic                irq,

  output logic                run,
  output logic                search_en,
  output logic                vote_en,
  output logic                swap_request,
  output logic                map_clear_request,
  output logic                seed_load_request,
  output logic [7:0]          last_chirp,
  output logic [11:0]         rx_latency,
  output logic [7:0]          dwell,
  output logic [7:0]          settle,
  output logic [9:0]          slots,
  output logic [31:0]         threshold,
  output logic [7:0]          track_threshold,
  output logic [9:0]          band_lo,
  output logic [9:0]          band_hi,
  output logic [11:0]         slope_lo,
  output logic [11:0]         slope_hi,
  output logic [9:0]          rx_bandwidth,
  output logic [12:0]         chirp_active,
  output logic [15:0]         lfsr_seed,
  output logic [16*10-1:0]    center,
  output logic [8*12-1:0]     slope,
  output logic [16*13-1:0]    offset,
  output logic [32*10-1:0]    class_coef,
  output logic [32*12-1:0]    class_slope,

  input  logic [1:0]          phase,
  input  logic                active_table,
  input  logic                swap_pending,
  input  logic                clear_busy,
  input  logic                window_busy,
  input  logic                vote_busy,
  input  logic                peak_busy,
  input  logic                search_busy,
  input  logic                result_valid,
  input  logic [3:0]          best_c,
  input  logic [2:0]          best_s,
  input  logic [3:0]          best_o,
  input  logic [15:0]         best_lfsr,
  input  logic [15:0]         best_score,
  input  logic [15:0]         search_cycles,
  input  logic [LANES-1:0]    track_valid,
  input  logic [LANES*8-1:0]  track_count,
  input  logic [LANES*5-1:0]  track_class,
  input  logic [LANES*9-1:0]  track_t0,

  input  logic                dop_drop,
  input  logic [1:0]          syn_overrun,
  input  logic                search_overrun,
  input  logic                search_done,
  input  logic                no_candidate,
  input  logic                frame_start,

  output logic                trackmap_bus_req,
  output logic [12:0]         trackmap_bus_addr,
  input  logic                trackmap_bus_ack,
  input  logic [31:0]         trackmap_bus_rdata,
  output logic                search_bus_req,
  output logic [7:0]          search_bus_addr,
  input  logic                search_bus_ack,
  input  logic [31:0]         search_bus_rdata,
  output logic                ramp_bus_req,
  output logic [8:0]          ramp_bus_addr,
  input  logic                ramp_bus_ack,
  input  logic [31:0]         ramp_bus_rdata,
  output logic                bus_we,
  output logic [31:0]         bus_wdata
);

  localparam logic [31:0] ID_VALUE = 32'h4353_4301;

  typedef enum logic [1:0] {
    IDLE,
    EXEC,
    BUS,
    ACK
  } state_t;

  state_t state;
  logic req_c;
  logic dropped;
  logic take;
  logic finish;
  logic bus_done;

  logic [15:2] cap_addr;
  logic        cap_write;
  logic [31:0] cap_wdata;

  // request into clk
  csc_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (xreq),
    .sync_out (req_c)
  );

  // an AHB reset can drop the request while a unit still works on it, and the
  // next request can rise before the unit answers; this flag keeps the late
  // answer from acknowledging the new request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= 1'b0;
    end else if (!req_c) begin
      dropped <= 1'b1;
    end else if (take) begin
      dropped <= 1'b0;
    end
  end

  assign take = (state == IDLE) & req_c & ahb_up_c;

  // payload capture, without reset: the address and write data reach the
  // reciprocal and chirp table macros with no register between, and must hold
  // through a core reset that falls inside a write's hold window
  always_ff @(posedge clk) begin
    if (take) begin
      cap_addr <= xaddr;
      cap_write <= xwrite;
      cap_wdata <= xwdata;
    end
  end

  // address decode
  logic in_regs;
  logic in_trackmap;
  logic in_recip;
  logic in_chirp;
  logic hit_scalar;
  logic hit_center;
  logic hit_slope;
  logic hit_offset;
  logic hit_class;
  logic hit_track;
  logic hit_register;
  logic is_memory;
  logic [4:0] scalar_index;
  logic [4:0] table_index;

  assign in_regs = cap_addr[15:10] == 6'd0;
  assign in_trackmap = (cap_addr[15:12] != 4'd0) & (cap_addr[15:12] <= 4'd5);
  assign in_recip = cap_addr[15:10] == 6'b011000;
  assign in_chirp = cap_addr[15:11] == 5'b10000;

  assign scalar_index = cap_addr[6:2];
  assign table_index = cap_addr[6:2];
  assign hit_scalar = in_regs & (cap_addr[9:7] == 3'b000) & (scalar_index <= 5'd21);
  assign hit_center = in_regs & (cap_addr[9:6] == 4'b0100);
  assign hit_slope = in_regs & (cap_addr[9:5] == 5'b01010);
  assign hit_offset = in_regs & (cap_addr[9:6] == 4'b0110);
  assign hit_class = in_regs & (cap_addr[9:7] == 3'b100);
  assign hit_track = in_regs & (cap_addr[9:6] == 4'b1100);
  assign hit_register = hit_scalar | hit_center | hit_slope | hit_offset | hit_class | hit_track;

  // map and hit windows are read only, so writes there end here
  assign is_memory = (in_trackmap & ~cap_write) | in_recip | in_chirp;

  // unit bus ports
  assign trackmap_bus_addr = {cap_addr[14:12] - 3'd1, cap_addr[11:3], cap_addr[2]};
  assign search_bus_addr = cap_addr[9:2];
  assign ramp_bus_addr = cap_addr[10:2];
  assign bus_we = cap_write;
  assign bus_wdata = cap_wdata;

  assign bus_done = (trackmap_bus_req & trackmap_bus_ack) | (search_bus_req & search_bus_ack) | (ramp_bus_req & ramp_bus_ack);

  // register storage
  logic [2:0]  ctrl;
  logic [5:0]  irq_status;
  logic [5:0]  irq_enable;
  logic [15:0] drop_count;
  logic [15:0] overrun_count;
  logic [31:0] frame_count;
  logic        search_empty;
  logic [9:0]  center_table [16];
  logic [11:0] slope_table [8];
  logic [12:0] offset_table [16];
  logic [9:0]  coef_table [32];
  logic [11:0] class_slope_table [32];

  logic write_strobe;
  logic [5:0] irq_events;
  logic [5:0] irq_clear;

  assign write_strobe = (state == EXEC) & cap_write;

  assign irq_events = {frame_start, search_done & no_candidate, search_done, search_overrun, |syn_overrun, dop_drop};
  assign irq_clear = (write_strobe & hit_scalar & (scalar_index == 5'd4)) ? cap_wdata[5:0] : 6'd0;

  // scalar registers
  always_ff @(posedge clk_regs or negedge rst_n) begin
    if (!rst_n) begin
      ctrl <= '0;
      irq_enable <= '0;
      last_chirp <= '0;
      rx_latency <= '0;
      dwell <= 8'd16;
      settle <= 8'd12;
      slots <= 10'd512;
      threshold <= '0;
      track_threshold <= '0;
      band_lo <= '0;
      band_hi <= 10'h3FF;
      slope_lo <= 12'h800;
      slope_hi <= 12'h7FF;
      rx_bandwidth <= '0;
      chirp_active <= '0;
      lfsr_seed <= '0;
    end else if (write_strobe && hit_scalar) begin
      case (scalar_index)
        5'd1: ctrl <= cap_wdata[2:0];
        5'd5: irq_enable <= cap_wdata[5:0];
        5'd6: last_chirp <= cap_wdata[7:0];
        5'd7: rx_latency <= cap_wdata[11:0];
        5'd8: begin
          dwell <= cap_wdata[7:0];
          settle <= cap_wdata[15:8];
        end
        5'd9: slots <= cap_wdata[9:0];
        5'd10: threshold <= cap_wdata;
        5'd11: track_threshold <= cap_wdata[7:0];
        5'd12: begin
          band_lo <= cap_wdata[9:0];
          band_hi <= cap_wdata[25:16];
        end
        5'd13: begin
          slope_lo <= cap_wdata[11:0];
          slope_hi <= cap_wdata[27:16];
        end
        5'd14: rx_bandwidth <= cap_wdata[9:0];
        5'd15: chirp_active <= cap_wdata[12:0];
        5'd16: lfsr_seed <= cap_wdata[15:0];
        default: begin
        end
      endcase
    end
  end

  assign run = ctrl[0];
  assign search_en = ctrl[1];
  assign vote_en = ctrl[2];

  // command pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_request <= 1'b0;
      map_clear_request <= 1'b0;
      seed_load_request <= 1'b0;
    end else begin
      swap_request <= write_strobe & hit_scalar & (scalar_index == 5'd2) & cap_wdata[0];
      map_clear_request <= write_strobe & hit_scalar & (scalar_index == 5'd2) & cap_wdata[1] & (phase == 2'd0);
      seed_load_request <= write_strobe & hit_scalar & (scalar_index == 5'd16);
    end
  end

  // sticky status, a new event wins over the clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      irq <= |(irq_status & irq_enable);
    end
  end

  // the counters run on the register clock and count each event one cycle
  // late, because an event comes too late to open the gate for its own edge
  logic dop_drop_q;
  logic [1:0] syn_overrun_q;
  logic frame_start_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dop_drop_q <= 1'b0;
      syn_overrun_q <= '0;
      frame_start_q <= 1'b0;
      search_empty <= 1'b0;
    end else begin
      dop_drop_q <= dop_drop;
      syn_overrun_q <= syn_overrun;
      frame_start_q <= frame_start;
      if (search_done) begin
        search_empty <= no_candidate;
      end
    end
  end

  // event counters
  always_ff @(posedge clk_regs or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
      overrun_count <= '0;
      frame_count <= '0;
    end else begin
      if (dop_drop_q && (drop_count != 16'hFFFF)) begin
        drop_count <= drop_count + 16'd1;
      end
      // two overruns can meet in one cycle: an early strobe and a dropped word
      if (overrun_count > 16'hFFFF - 16'(syn_overrun_q)) begin
        overrun_count <= 16'hFFFF;
      end else begin
        overrun_count <= overrun_count + 16'(syn_overrun_q);
      end
      if (frame_start_q) begin
        frame_count <= frame_count + 32'd1;
      end
    end
  end

  // candidate and class tables
  always_ff @(posedge clk_regs or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        center_table[i] <= '0;
        offset_table[i] <= '0;
      end
      for (int i = 0; i < 8; i++) begin
        slope_table[i] <= '0;
      end
      for (int i = 0; i < 32; i++) begin
        coef_table[i] <= '0;
        class_slope_table[i] <= '0;
      end
    end else if (write_strobe) begin
      if (hit_center) begin
        center_table[table_index[3:0]] <= cap_wdata[9:0];
      end
      if (hit_slope) begin
        slope_table[table_index[2:0]] <= cap_wdata[11:0];
      end
      if (hit_offset) begin
        offset_table[table_index[3:0]] <= cap_wdata[12:0];
      end
      if (hit_class) begin
        coef_table[table_index] <= cap_wdata[9:0];
        class_slope_table[table_index] <= cap_wdata[27:16];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      center[i*10 +: 10] = center_table[i];
      offset[i*13 +: 13] = offset_table[i];
    end
    for (int i = 0; i < 8; i++) begin
      slope[i*12 +: 12] = slope_table[i];
    end
    for (int i = 0; i < 32; i++) begin
      class_coef[i*10 +: 10] = coef_table[i];
      class_slope[i*12 +: 12] = class_slope_table[i];
    end
  end

  // read mux
  logic [31:0] scalar_data;
  logic [31:0] track_data;
  logic [31:0] read_data;
  logic [10:0] status_word;

  assign status_word = {search_empty, result_valid, search_busy, peak_busy, vote_busy, window_busy, clear_busy, swap_pending, active_table, phase};

  always_comb begin
    case (scalar_index)
      5'd0: scalar_data = ID_VALUE;
      5'd1: scalar_data = {29'd0, ctrl};
      5'd3: scalar_data = {21'd0, status_word};
      5'd4: scalar_data = {26'd0, irq_status};
      5'd5: scalar_data = {26'd0, irq_enable};
      5'd6: scalar_data = {24'd0, last_chirp};
      5'd7: scalar_data = {20'd0, rx_latency};
      5'd8: scalar_data = {16'd0, settle, dwell};
      5'd9: scalar_data = {22'd0, slots};
      5'd10: scalar_data = threshold;
      5'd11: scalar_data = {24'd0, track_threshold};
      5'd12: scalar_data = {6'd0, band_hi, 6'd0, band_lo};
      5'd13: scalar_data = {4'd0, slope_hi, 4'd0, slope_lo};
      5'd14: scalar_data = {22'd0, rx_bandwidth};
      5'd15: scalar_data = {19'd0, chirp_active};
      5'd16: scalar_data = {16'd0, lfsr_seed};
      5'd17: scalar_data = {best_lfsr, 4'd0, best_o, 1'b0, best_s, best_c};
      5'd18: scalar_data = {result_valid, 15'd0, best_score};
      5'd19: scalar_data = {16'd0, search_cycles};
      5'd20: scalar_data = {overrun_count, drop_count};
      5'd21: scalar_data = frame_count;
      default: scalar_data = '0;
    endcase
  end

  always_comb begin
    track_data = '0;
    for (int i = 0; i < LANES; i++) begin
      if (table_index[3:0] == i[3:0]) begin
        track_data = {track_valid[i], 6'd0, track_t0[i*9 +: 9], 3'd0, track_class[i*5 +: 5], track_count[i*8 +: 8]};
      end
    end
  end

  always_comb begin
    read_data = '0;
    if (hit_scalar) begin
      read_data = scalar_data;
    end
    if (hit_center) begin
      read_data = {22'd0, center_table[table_index[3:0]]};
    end
    if (hit_slope) begin
      read_data = {20'd0, slope_table[table_index[2:0]]};
    end
    if (hit_offset) begin
      read_data = {19'd0, offset_table[table_index[3:0]]};
    end
    if (hit_class) begin
      read_data = {4'd0, class_slope_table[table_index], 6'd0, coef_table[table_index]};
    end
    if (hit_track) begin
      read_data = track_data;
    end
  end

  // the register clock passes the edges that end EXEC and BUS, and the edge
  // after each counted event
  assign clock_request = take || (state == EXEC) || (state == BUS) || dop_drop || (|syn_overrun) || frame_start;

  // unit requests
  always_ff @(posedge clk_regs or negedge rst_n) begin
    if (!rst_n) begin
      trackmap_bus_req <= 1'b0;
      search_bus_req <= 1'b0;
      ramp_bus_req <= 1'b0;
    end else if (state == EXEC && is_memory) begin
      trackmap_bus_req <= in_trackmap;
      search_bus_req <= in_recip;
      ramp_bus_req <= in_chirp;
    end else if (state == BUS && bus_done) begin
      trackmap_bus_req <= 1'b0;
      search_bus_req <= 1'b0;
      ramp_bus_req <= 1'b0;
    end
  end

  // response, without reset: an acknowledge already on its way into hclk when
  // the core reset falls still completes with OKAY, and must carry its data
  always_ff @(posedge clk_regs) begin
    if (state == EXEC && !is_memory) begin
      xerr <= ~hit_register & ~in_trackmap;
      xrdata <= cap_write ? 32'd0 : read_data;
    end else if (state == BUS && bus_done) begin
      xerr <= 1'b0;
      xrdata <= cap_write ? 32'd0 : (({32{trackmap_bus_req}} & trackmap_bus_rdata) | ({32{search_bus_req}} & search_bus_rdata) | ({32{ramp_bus_req}} & ramp_bus_rdata));
    end
  end

  // request sequence
  assign finish = ((state == EXEC) & ~is_memory) | ((state == BUS) & bus_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      xack <= 1'b0;
    end else begin
      if (take) begin
        state <= EXEC;
      end
      if (state == EXEC && is_memory) begin
        state <= BUS;
      end
      if (state == ACK && (!req_c || !ahb_up_c)) begin
        xack <= 1'b0;
        state <= IDLE;
      end

      // an access whose request fell meanwhile completes without acknowledge
      if (finish) begin
        if (req_c && ahb_up_c && !dropped) begin
          xack <= 1'b1;
          state <= ACK;
        end else begin
          state <= IDLE;
        end
      end
    end
  end

endmodule
