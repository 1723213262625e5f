module csc_sense (
  input  logic        clk,
  input  logic        clk_free,
  input  logic        rst_n,

  input  logic [31:0] rx_tdata,
  input  logic        rx_tvalid,
  output logic        rx_tready,

  input  logic        window_start,
  input  logic [11:0] rx_latency,
  input  logic [7:0]  dwell,
  input  logic [7:0]  settle,
  input  logic [9:0]  slots,
  input  logic [31:0] threshold,

  output logic        window_busy,
  output logic        slot_valid,
  output logic [8:0]  slot_index,
  output logic [63:0] slot_word
);

  // input port registers
  // Ready drops for the cycle after each transfer, which holds the source to
  // the filter's rate of one sample in two cycles. rx_tvalid therefore passes
  // one gate on its way to the ready flop.
  logic [31:0] rx_data;
  logic rx_valid;
  logic ready_seen;

  // the sample register runs on the unit clock, which is open at the end of
  // the window_start cycle and so takes the first sample of the window
  always_ff @(posedge clk) begin
    rx_data <= rx_tdata;
  end

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
      rx_tready <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      rx_valid <= rx_tvalid;
      rx_tready <= !(rx_tvalid && rx_tready);
      ready_seen <= rx_tready;
    end
  end

  // The sample is taken over into the unit clock before use, so that the
  // delay line enables start at flops of the gated clock and can become gates.
  logic [31:0] sample_data;
  logic accepted;

  always_ff @(posedge clk) begin
    sample_data <= rx_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= 1'b0;
    end else begin
      accepted <= rx_valid && ready_seen && !window_start;
    end
  end

  // sample counting
  logic listening;
  logic sample;
  logic [11:0] skip;
  logic [1:0] phase;
  logic block_end;
  logic compute;
  logic [7:0] dwell_length;
  logic [7:0] settle_length;
  logic [8:0] last_slot;
  logic [7:0] output_count;
  logic [5:0] bin;
  logic [8:0] slot_count;
  logic dwell_last;
  logic slot_last;
  logic window_last;

  // A sample used in the window_start cycle is dropped by the priority of
  // the restart, which keeps window_start out of the delay line enables.
  assign sample = accepted && listening;
  assign block_end = phase == 2'd3;
  assign compute = skip == '0;
  assign dwell_last = output_count == dwell_length - 8'd1;
  assign slot_last = dwell_last && bin == 6'd63;
  assign window_last = slot_last && slot_count == last_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      listening <= 1'b0;
      skip <= '0;
      phase <= '0;
      dwell_length <= '0;
      settle_length <= '0;
      last_slot <= '0;
      output_count <= '0;
      bin <= '0;
      slot_count <= '0;
    end else if (window_start) begin
      listening <= 1'b1;
      skip <= rx_latency;
      phase <= 2'd0 - rx_latency[1:0];
      dwell_length <= dwell;
      settle_length <= settle;
      last_slot <= 9'(slots - 10'd1);
      output_count <= '0;
      bin <= '0;
      slot_count <= '0;
    end else if (sample) begin
      phase <= phase + 2'd1;
      if (!compute) begin
        skip <= skip - 12'd1;
      end
      if (block_end && compute) begin
        output_count <= dwell_last ? 8'd0 : output_count + 8'd1;
        if (dwell_last) begin
          bin <= bin + 6'd1;
        end
        if (slot_last) begin
          slot_count <= slot_count + 9'd1;
        end
        if (window_last) begin
          listening <= 1'b0;
        end
      end
    end
  end

  // filter
  localparam int TAG_WIDTH = 4;

  logic [TAG_WIDTH-1:0] tag;
  logic filter_valid;
  logic [TAG_WIDTH-1:0] filter_tag;
  logic [17:0] filter_i;
  logic [17:0] filter_q;

  assign tag = {window_last, dwell_last, output_count >= settle_length, output_count == '0};

  csc_fir #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_fir (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (window_start),
    .sample_valid (sample),
    .sample       (sample_data),
    .block_end    (block_end),
    .compute      (compute),
    .tag          (tag),
    .out_valid    (filter_valid),
    .out_tag      (filter_tag),
    .out_i        (filter_i),
    .out_q        (filter_q)
  );

  // magnitude, I then Q through one squarer
  logic pending_quadrature;
  logic magnitude_valid;
  logic magnitude_quadrature;
  logic [TAG_WIDTH-1:0] magnitude_tag;
  logic [16:0] magnitude;
  logic [17:0] component;

  assign component = pending_quadrature ? filter_q : filter_i;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_quadrature <= 1'b0;
      magnitude_valid <= 1'b0;
      magnitude_quadrature <= 1'b0;
    end else begin
      pending_quadrature <= filter_valid && !window_start;
      magnitude_valid <= (filter_valid || pending_quadrature) && !window_start;
      magnitude_quadrature <= pending_quadrature;
    end
  end

  always_ff @(posedge clk) begin
    if (filter_valid) begin
      magnitude_tag <= filter_tag;
    end
    magnitude <= component[17] ? 17'(-component) : component[16:0];
  end

  // square
  logic square_valid;
  logic square_quadrature;
  logic square_dwell_last;
  logic square_window_last;
  logic [16:0][33:0] square_rows;
  logic [33:0] square_sum;
  logic [33:0] square_carry;
  logic [33:0] partial_sum;
  logic [33:0] partial_carry;
  logic energy_restart;

  for (genvar row = 0; row < 17; row++) begin : g_square_row
    logic [33:0] products;
    assign products = (34'(magnitude) >> (row + 1)) << (2 * row + 2);
    assign square_rows[row] = magnitude[row] ? (products | (34'd1 << (2 * row))) : '0;
  end

  csc_csa_tree #(
    .ROWS  (17),
    .WIDTH (34)
  ) u_square (
    .rows  (square_rows),
    .sum   (square_sum),
    .carry (square_carry)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_quadrature <= 1'b0;
    end else begin
      square_valid <= magnitude_valid && !window_start;
      square_quadrature <= magnitude_quadrature;
    end
  end

  // uncounted outputs and idle cycles add zero
  always_ff @(posedge clk) begin
    partial_sum <= (magnitude_valid && magnitude_tag[1]) ? square_sum : '0;
    partial_carry <= (magnitude_valid && magnitude_tag[1]) ? square_carry : '0;
    energy_restart <= magnitude_tag[0] && !magnitude_quadrature;
    square_dwell_last <= magnitude_tag[2];
    square_window_last <= magnitude_tag[3];
  end

  // dwell energy
  // The energy is kept as two 20-bit halves and the carry between them, which
  // enters the upper half one addition later. That keeps every carry chain at
  // 21 bits. The cycle after the last addition of a dwell folds the carry in.
  logic normalize;
  logic [19:0] energy_low;
  logic [19:0] energy_high;
  logic energy_middle;
  logic energy_full;
  logic energy_clear;
  logic [39:0] energy_base;
  logic [39:0] energy_sum;
  logic [40:0] energy_carry;
  logic [20:0] low_total;
  logic [21:0] high_total;

  assign energy_clear = square_valid && energy_restart;
  assign energy_base = energy_clear ? '0 : {energy_high, energy_low};
  assign energy_sum = energy_base ^ {6'd0, partial_sum ^ partial_carry};
  assign energy_carry = {(energy_base & {6'd0, partial_sum}) | (energy_base & {6'd0, partial_carry}) | {6'd0, partial_sum & partial_carry}, 1'b0};
  assign low_total = {1'b0, energy_sum[19:0]} + {1'b0, energy_carry[19:0]};
  assign high_total = {2'd0, energy_sum[39:20]} + {1'd0, energy_carry[40:20]} + {21'd0, energy_middle && !energy_clear};

  // A carry out of the top marks the energy as saturated. It stays set for
  // the dwell and wins the compare, as the value 2^40 - 1 would.
  always_ff @(posedge clk) begin
    if (square_valid || normalize) begin
      energy_low <= low_total[19:0];
      energy_middle <= low_total[20];
      energy_high <= high_total[19:0];
      energy_full <= (high_total[21:20] != 2'd0) || (energy_full && !energy_clear);
    end
  end

  // threshold and slot word
  logic compare;
  logic compare_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      normalize <= 1'b0;
      compare <= 1'b0;
    end else begin
      normalize <= square_valid && square_quadrature && square_dwell_last && !window_start;
      compare <= normalize && !window_start;
    end
  end

  always_ff @(posedge clk) begin
    if (compare) begin
      slot_word <= {energy_full || {energy_high, energy_low} > {threshold, 8'd0}, slot_word[63:1]};
    end
    if (square_valid && square_quadrature) begin
      compare_last <= square_window_last;
    end
  end

  logic [5:0] compare_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_bin <= '0;
      slot_valid <= 1'b0;
      slot_index <= '0;
      window_busy <= 1'b0;
    end else if (window_start) begin
      compare_bin <= '0;
      slot_valid <= 1'b0;
      slot_index <= '0;
      window_busy <= 1'b1;
    end else begin
      slot_valid <= compare && compare_bin == 6'd63;
      if (compare) begin
        compare_bin <= compare_bin + 6'd1;
      end
      if (slot_valid) begin
        slot_index <= slot_index + 9'd1;
      end
      if (slot_valid && compare_last) begin
        window_busy <= 1'b0;
      end
    end
  end

endmodule
