module csc_search #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 search_start,
  input  logic                 abort,
  output logic                 search_busy,
  output logic                 search_done,

  input  logic [LANES-1:0]     track_valid,
  input  logic [8*LANES-1:0]   track_count,
  input  logic [5*LANES-1:0]   track_class,
  input  logic [9*LANES-1:0]   track_t0,

  input  logic [383:0]         class_slope,
  input  logic [159:0]         center,
  input  logic [95:0]          slope,
  input  logic [207:0]         offset,
  input  logic [9:0]           band_lo,
  input  logic [9:0]           band_hi,
  input  logic [11:0]          slope_lo,
  input  logic [11:0]          slope_hi,
  input  logic [9:0]           rx_bandwidth,
  input  logic [12:0]          chirp_active,
  input  logic [15:0]          lfsr_seed,
  input  logic                 seed_load,

  input  logic                 bus_req,
  input  logic [7:0]           bus_addr,
  input  logic                 bus_we,
  input  logic [31:0]          bus_wdata,
  output logic                 bus_ack,
  output logic [31:0]          bus_rdata,

  output logic                 result_valid,
  output logic [3:0]           best_c,
  output logic [2:0]           best_s,
  output logic [3:0]           best_o,
  output logic [15:0]          best_lfsr,
  output logic [15:0]          best_score,
  output logic                 no_candidate,
  output logic [15:0]          search_cycles
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int SCORE_WIDTH = $clog2(LANES * 255 + 2);
  localparam int FOLD_STAGES = ($clog2(LANES) + 1) / 2;
  localparam int DEPTH = 6 + FOLD_STAGES;

  // next slope's reciprocals are read this many candidates into a slope,
  // after the lanes have swapped in the current slope's
  localparam logic [7:0] LOAD_AT = 8'd16;

  function automatic logic [15:0] lfsr_next(input logic [15:0] state);
    lfsr_next = {1'b0, state[15:1]} ^ (state[0] ? 16'hB400 : 16'h0000);
  endfunction

  // search control
  logic start;
  logic launch;
  logic finish;
  logic wrap;
  logic complete;
  logic busy;

  assign start = search_start && !busy && !abort;
  assign complete = wrap && !abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (abort || complete) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end
  end

  // the wide loads of a new search follow the start by one cycle,
  // so the start input drives only the control flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch <= 1'b0;
    end else begin
      launch <= start;
    end
  end

  assign search_busy = busy;

  // seed and chaining
  logic        reload;
  logic [15:0] seed_state;
  logic [15:0] start_state;

  assign start_state = !reload ? seed_state : (lfsr_seed != 16'd0) ? lfsr_seed : 16'hACE1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload <= 1'b1;
    end else if (seed_load) begin
      reload <= 1'b1;
    end else if (launch) begin
      reload <= 1'b0;
    end
  end

  // reciprocal loader
  logic                 load_active;
  logic                 load_first;
  logic [LANE_BITS-1:0] load_lane;
  logic [2:0]           load_slope;
  logic                 load_last;
  logic                 load_trigger;
  logic                 gen_run;
  logic [10:0]          gen_count;

  assign load_last = load_lane == LANE_BITS'(LANES - 1);
  assign load_trigger = gen_run && gen_count[7:0] == LOAD_AT && gen_count[10:8] != 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      load_first <= 1'b0;
      load_lane <= '0;
      load_slope <= '0;
    end else if (abort) begin
      load_active <= 1'b0;
    end else if (launch) begin
      load_active <= 1'b1;
      load_first <= 1'b1;
      load_lane <= '0;
      load_slope <= '0;
    end else if (load_trigger) begin
      load_active <= 1'b1;
      load_first <= 1'b0;
      load_lane <= '0;
      load_slope <= gen_count[10:8] + 3'd1;
    end else if (load_active) begin
      load_active <= !load_last;
      load_lane <= load_lane + LANE_BITS'(1);
    end
  end

  // reciprocal memory, shared with the bus
  logic [4:0]  lane_class [LANES];
  logic [4:0]  load_class;
  logic        bus_issue;
  logic        bus_pending;
  logic        bus_read;
  logic        recip_en;
  logic        recip_we;
  logic [7:0]  recip_addr;
  logic [15:0] recip_rdata;

  // the lane counter runs one past the last lane when the load ends
  assign load_class = ({1'b0, load_lane} < (LANE_BITS + 1)'(LANES)) ? lane_class[load_lane] : 5'd0;
  assign bus_issue = bus_req && !bus_pending && !load_active;
  assign recip_en = load_active || bus_issue;
  assign recip_we = !load_active && bus_we;
  assign recip_addr = load_active ? {load_slope, load_class} : bus_addr;

  csc_sram_256x16 u_recip (
    .clk   (clk),
    .en    (recip_en),
    .we    (recip_we),
    .addr  (recip_addr),
    .wdata (bus_wdata[15:0]),
    .wmask (16'hFFFF),
    .rdata (recip_rdata)
  );

  // bus port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_pending <= 1'b0;
      bus_read <= 1'b0;
      bus_ack <= 1'b0;
    end else begin
      bus_pending <= bus_issue || (bus_pending && !bus_ack);
      bus_read <= bus_issue && !bus_we;
      bus_ack <= (bus_issue && bus_we) || bus_read;
    end
  end

  assign bus_rdata = {16'd0, recip_rdata};

  // loader pipeline, matched to the read latency
  logic                 load_valid1;
  logic                 load_valid2;
  logic                 load_valid3;
  logic [LANE_BITS-1:0] load_lane1;
  logic [LANE_BITS-1:0] load_lane2;
  logic [LANE_BITS-1:0] load_lane3;
  logic [15:0]          load_recip;
  logic [14:0]          load_magnitude;
  logic                 load_parallel;
  logic [24:0]          half_full;
  logic [17:0]          load_half;
  logic [11:0]          load_sigma;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid1 <= 1'b0;
      load_valid2 <= 1'b0;
      load_valid3 <= 1'b0;
    end else begin
      load_valid1 <= load_active;
      load_valid2 <= load_valid1;
      load_valid3 <= load_valid2;
    end
  end

  always_ff @(posedge clk) begin
    load_lane1 <= load_lane;
    load_lane2 <= load_lane1;
    load_lane3 <= load_lane2;
  end

  always_ff @(posedge clk) begin
    load_recip <= recip_rdata;
    load_magnitude <= recip_rdata[15] ? 15'(-recip_rdata) : recip_rdata[14:0];
    load_parallel <= recip_rdata == 16'h8000;
  end

  assign half_full = load_magnitude * rx_bandwidth;
  assign load_half = half_full[24:7];
  assign load_sigma = class_slope[12*load_class +: 12];

  // candidate generator
  logic [15:0] head;
  logic [9:0]  gen_center;
  logic [11:0] gen_slope;
  logic [12:0] gen_offset;
  logic        gen_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_run <= 1'b0;
      gen_count <= '0;
    end else if (abort) begin
      gen_run <= 1'b0;
    end else if (launch) begin
      gen_count <= '0;
    end else if (load_active && load_last && load_first) begin
      gen_run <= 1'b1;
    end else if (gen_run) begin
      gen_run <= gen_count != 11'd2047;
      gen_count <= gen_count + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      head <= start_state;
    end else if (gen_run) begin
      head <= lfsr_next(head);
    end
  end

  assign gen_center = center[10*gen_count[7:4] +: 10];
  assign gen_slope = slope[12*gen_count[10:8] +: 12];
  assign gen_offset = offset[13*gen_count[3:0] +: 13];
  assign gen_valid = gen_center >= band_lo && gen_center <= band_hi
                  && $signed(gen_slope) >= $signed(slope_lo) && $signed(gen_slope) <= $signed(slope_hi);

  // broadcast
  logic             cand_live;
  logic             cand_valid;
  logic             cand_first;
  logic [13:0]      cand_time;
  logic [9:0]       cand_center;
  logic [9:0]       center_delay1;
  logic [9:0]       center_delay2;
  logic             first_delay1;
  logic             first_delay2;
  logic [DEPTH-1:0] live_pipe;
  logic [DEPTH-1:0] valid_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_live <= 1'b0;
      cand_first <= 1'b0;
      first_delay1 <= 1'b0;
      first_delay2 <= 1'b0;
      live_pipe <= '0;
    end else begin
      cand_live <= gen_run && !abort;
      cand_first <= gen_run && gen_count[7:0] == 8'd0;
      first_delay1 <= cand_first;
      first_delay2 <= first_delay1;
      live_pipe <= abort ? '0 : {live_pipe[DEPTH-2:0], cand_live};
    end
  end

  always_ff @(posedge clk) begin
    cand_valid <= gen_valid;
    cand_time <= {1'b0, gen_offset} + {10'd0, head[3:0]};
    cand_center <= gen_center;
    center_delay1 <= cand_center;
    center_delay2 <= center_delay1;
    valid_pipe <= {valid_pipe[DEPTH-2:0], cand_valid};
  end

  // lanes
  logic [8*LANES-1:0] lane_score;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    csc_lane u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .track_load     (launch),
      .track_valid    (track_valid[i]),
      .track_count    (track_count[8*i +: 8]),
      .track_class    (track_class[5*i +: 5]),
      .track_t0       (track_t0[9*i +: 9]),
      .lane_class     (lane_class[i]),
      .sigma_load     (load_active && load_first && load_lane == LANE_BITS'(i)),
      .sigma_value    (load_sigma),
      .recip_load     (load_valid3 && load_lane3 == LANE_BITS'(i)),
      .recip_value    (load_recip),
      .recip_half     (load_half),
      .recip_parallel (load_parallel),
      .slope_first    (first_delay2),
      .cand_time      (cand_time),
      .cand_center    (center_delay2),
      .bandwidth      (rx_bandwidth),
      .active         (chirp_active),
      .score          (lane_score[8*i +: 8])
    );
  end

  // score sum
  logic [SCORE_WIDTH-1:0] total;

  csc_search_tree #(
    .INPUTS (LANES),
    .WIDTH  (SCORE_WIDTH)
  ) u_tree (
    .clk    (clk),
    .scores (lane_score),
    .total  (total)
  );

  // best select
  logic                   select_live;
  logic                   take;
  logic [10:0]            select_count;
  logic [15:0]            tail;
  logic                   found;
  logic [SCORE_WIDTH-1:0] lead_score;
  logic [10:0]            lead_index;
  logic [15:0]            lead_lfsr;

  assign select_live = live_pipe[DEPTH-1];
  assign take = select_live && valid_pipe[DEPTH-1] && total < lead_score;
  assign finish = select_live && select_count == 11'd2047;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found <= 1'b0;
      select_count <= '0;
      wrap <= 1'b0;
    end else begin
      wrap <= finish && !abort;
      if (launch) begin
        found <= 1'b0;
        select_count <= '0;
      end else begin
        found <= found || take;
        select_count <= select_count + 11'(select_live);
      end
    end
  end

  // lead score starts above any reachable sum, so the first valid candidate always wins
  always_ff @(posedge clk) begin
    if (launch) begin
      lead_score <= '1;
      tail <= start_state;
    end else begin
      if (select_live) begin
        tail <= lfsr_next(tail);
      end
      if (take) begin
        lead_score <= total;
        lead_index <= select_count;
        lead_lfsr <= tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      seed_state <= start_state;
    end else if (complete) begin
      seed_state <= head;
    end
  end

  // result, kept until the next search completes
  logic [11:0] cycle_count;
  logic [11:0] cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else if (start) begin
      cycle_count <= 12'd1;
    end else if (busy) begin
      cycle_count <= cycle_count + 12'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_done <= 1'b0;
      no_candidate <= 1'b0;
      cycles <= '0;
      result_valid <= 1'b0;
      best_c <= '0;
      best_s <= '0;
      best_o <= '0;
      best_lfsr <= '0;
      best_score <= '0;
    end else begin
      search_done <= complete;
      if (complete) begin
        no_candidate <= !found;
        cycles <= cycle_count + 12'd1;
      end
      if (complete && found) begin
        result_valid <= 1'b1;
        best_s <= lead_index[10:8];
        best_c <= lead_index[7:4];
        best_o <= lead_index[3:0];
        best_lfsr <= lead_lfsr;
        best_score <= 16'(lead_score);
      end
    end
  end

  assign search_cycles = {4'd0, cycles};

endmodule
