module csc_lane (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        track_load,
  input  logic        track_valid,
  input  logic [7:0]  track_count,
  input  logic [4:0]  track_class,
  input  logic [8:0]  track_t0,
  output logic [4:0]  lane_class,

  input  logic        sigma_load,
  input  logic [11:0] sigma_value,
  input  logic        recip_load,
  input  logic [15:0] recip_value,
  input  logic [17:0] recip_half,
  input  logic        recip_parallel,

  input  logic        slope_first,
  input  logic [13:0] cand_time,
  input  logic [9:0]  cand_center,
  input  logic [9:0]  bandwidth,
  input  logic [12:0] active,

  output logic [7:0]  score
);

  // track held for the whole search
  logic        [7:0]  weight;
  logic        [8:0]  t0;
  logic signed [11:0] sigma;

  always_ff @(posedge clk) begin
    if (track_load) begin
      weight <= track_valid ? track_count : 8'd0;
      lane_class <= track_class;
      t0 <= track_t0;
    end
  end

  always_ff @(posedge clk) begin
    if (sigma_load) begin
      sigma <= sigma_value;
    end
  end

  // reciprocal double buffer
  logic signed [15:0] next_recip;
  logic        [17:0] next_half;
  logic               next_parallel;
  logic signed [15:0] recip;
  logic        [17:0] half;
  logic               parallel;
  logic               swap_recip;
  logic               swap_half;

  always_ff @(posedge clk) begin
    if (recip_load) begin
      next_recip <= recip_value;
      next_half <= recip_half;
      next_parallel <= recip_parallel;
    end
  end

  // the half width is used one stage after the reciprocal, so it swaps a cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_recip <= 1'b0;
      swap_half <= 1'b0;
    end else begin
      swap_recip <= slope_first;
      swap_half <= swap_recip;
    end
  end

  always_ff @(posedge clk) begin
    if (swap_recip) begin
      recip <= next_recip;
    end
  end

  always_ff @(posedge clk) begin
    if (swap_half) begin
      half <= next_half;
      parallel <= next_parallel;
    end
  end

  // candidate copies, one per lane: synthesis must not merge them across lanes
  logic [13:0] start_time;
  logic [9:0]  center;

  (* keep *)
  always_ff @(posedge clk) begin
    start_time <= cand_time;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    center <= cand_center;
  end

  // time from track start to chirp start
  logic signed [14:0] time_delta;

  always_ff @(posedge clk) begin
    time_delta <= $signed({1'b0, start_time}) - $signed({2'b0, t0, 4'b0});
  end

  // track frequency at chirp start, split product
  logic signed [20:0] product_low_full;
  logic signed [18:0] product_high_full;
  logic signed [11:0] product_low;
  logic signed [17:0] product_high;

  assign product_low_full = sigma * $signed({1'b0, time_delta[7:0]});
  assign product_high_full = sigma * $signed(time_delta[14:8]);

  always_ff @(posedge clk) begin
    product_low <= product_low_full[19:8];
    product_high <= product_high_full[17:0];
  end

  // frequency offset against the candidate
  logic signed [19:0] offset_full;
  logic signed [17:0] offset;

  assign offset_full = product_high + product_low - $signed({1'b0, center});

  always_ff @(posedge clk) begin
    offset <= offset_full[17:0];
  end

  // crossing time, split product
  logic signed [25:0] cross_low_full;
  logic signed [24:0] cross_high_full;
  logic signed [17:0] cross_low;
  logic signed [24:0] cross_high;
  logic               parallel_hit;
  logic signed [10:0] band;

  assign cross_low_full = recip * $signed({1'b0, offset[8:0]});
  assign cross_high_full = recip * $signed(offset[17:9]);
  assign band = $signed({1'b0, bandwidth});

  always_ff @(posedge clk) begin
    cross_low <= cross_low_full[24:7];
    cross_high <= cross_high_full;
    parallel_hit <= offset <= band && offset >= -band;
  end

  // window test and weight
  logic signed [27:0] after_start;
  logic signed [27:0] before_end;
  logic               collide;

  assign after_start = $signed({10'b0, half}) - (cross_high <<< 2) - cross_low;
  assign before_end = (cross_high <<< 2) + cross_low + $signed({10'b0, half}) + $signed({15'b0, active});
  assign collide = parallel ? parallel_hit : !after_start[27] && !before_end[27];

  always_ff @(posedge clk) begin
    score <= collide ? weight : 8'd0;
  end

endmodule
