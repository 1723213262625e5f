module csc_peak (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   phase,
  input  logic         pass_start,
  input  logic [7:0]   threshold,
  input  logic [255:0] map_rdata,
  output logic         peak_active,
  output logic         peak_read,
  output logic [8:0]   peak_read_addr,
  output logic         peak_write,
  output logic [8:0]   peak_write_addr,
  output logic         peak_done,
  output logic         first_valid,
  output logic [21:0]  first_offer,
  output logic         second_valid,
  output logic [21:0]  second_offer
);

  logic [9:0]   issue_slot;
  logic [9:0]   expect_slot;
  logic         hold;
  logic         tail;
  logic         flight1;
  logic [8:0]   flight1_slot;
  logic         flight2;
  logic [8:0]   flight2_slot;

  logic [255:0] window;
  logic [31:0]  rising;
  logic         offered;
  logic [31:0]  offer_mask;
  logic [8:0]   offer_slot;

  logic         first_word;
  logic         arrival;
  logic         tail_step;
  logic         step;
  logic         has_offers;
  logic         accept;
  logic [31:0]  at_least_next;
  logic [31:0]  over_threshold;
  logic [31:0]  qualify;
  logic [31:0]  rising_next;

  // read issue on phases 0, 1, 4 and 5
  assign peak_read = peak_active && !hold && !issue_slot[9] && !phase[1] && phase != 4'd8;
  assign peak_read_addr = issue_slot[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight1 <= 1'b0;
      flight2 <= 1'b0;
    end else begin
      flight1 <= peak_read;
      flight2 <= flight1;
    end
  end

  always_ff @(posedge clk) begin
    flight1_slot <= peak_read_addr;
    flight2_slot <= flight1_slot;
  end

  // neighbour rule on the word window
  assign first_word = expect_slot == 10'd0;
  assign arrival = flight2 && {1'b0, flight2_slot} == expect_slot;
  assign tail_step = peak_active && expect_slot[9] && !tail;
  assign step = arrival || tail_step;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      at_least_next[k] = tail_step || window[k*8 +: 8] >= map_rdata[k*8 +: 8];
      over_threshold[k] = window[k*8 +: 8] >= threshold;
      rising_next[k] = first_word ? |map_rdata[k*8 +: 8] : !at_least_next[k];
    end
  end

  assign qualify = rising & at_least_next & over_threshold;
  assign has_offers = !first_word && !offered && |qualify;

  // offers drain from the window, so the word that found them is dropped and read again
  assign accept = step && !has_offers;
  assign peak_write = arrival && !has_offers;
  assign peak_write_addr = flight2_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_active <= 1'b0;
      issue_slot <= '0;
      expect_slot <= '0;
      hold <= 1'b0;
      tail <= 1'b0;
      offered <= 1'b0;
      peak_done <= 1'b0;
    end else begin
      peak_done <= 1'b0;
      if (pass_start) begin
        peak_active <= 1'b1;
        issue_slot <= '0;
        expect_slot <= '0;
        hold <= 1'b0;
        tail <= 1'b0;
        offered <= 1'b0;
      end else if (peak_active) begin
        if (peak_read) begin
          issue_slot <= issue_slot + 10'd1;
        end
        if (accept && !tail_step) begin
          expect_slot <= expect_slot + 10'd1;
        end
        if (accept && tail_step) begin
          tail <= 1'b1;
        end
        if (step && has_offers) begin
          offered <= 1'b1;
        end else if (accept) begin
          offered <= 1'b0;
        end
        if (arrival && has_offers) begin
          issue_slot <= expect_slot;
          hold <= 1'b1;
        end else if (offer_mask == 32'd0) begin
          hold <= 1'b0;
        end
        if (tail && offer_mask == 32'd0 && !first_valid && !second_valid) begin
          peak_active <= 1'b0;
          peak_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (peak_write) begin
      window <= map_rdata;
      rising <= rising_next;
    end
  end

  // offer register
  logic [15:0] low_mask;
  logic [15:0] high_mask;
  logic [15:0] low_pick;
  logic [15:0] high_pick;
  logic [7:0]  low_count;
  logic [7:0]  high_count;
  logic [3:0]  low_index;
  logic [3:0]  high_index;
  logic        low_first;

  assign low_mask = offer_mask[15:0];
  assign high_mask = offer_mask[31:16];
  assign low_pick = low_mask & (~low_mask + 16'd1);
  assign high_pick = high_mask & (~high_mask + 16'd1);

  always_comb begin
    low_count = '0;
    high_count = '0;
    low_index = '0;
    high_index = '0;
    for (int i = 0; i < 16; i++) begin
      low_count = low_count | ({8{low_pick[i]}} & window[i*8 +: 8]);
      high_count = high_count | ({8{high_pick[i]}} & window[128+i*8 +: 8]);
      low_index = low_index | ({4{low_pick[i]}} & 4'(i));
      high_index = high_index | ({4{high_pick[i]}} & 4'(i));
    end
  end

  // both offers share a slot and the low one has the lower class
  assign low_first = !(|high_mask) || (|low_mask && low_count >= high_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_mask <= '0;
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      if (step && has_offers) begin
        offer_mask <= qualify;
      end else begin
        offer_mask <= offer_mask & ~{high_pick, low_pick};
      end
      first_valid <= |offer_mask;
      second_valid <= |low_mask && |high_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (step && has_offers) begin
      offer_slot <= expect_slot[8:0] - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (low_first) begin
      first_offer <= {low_count, 1'b0, low_index, offer_slot};
      second_offer <= {high_count, 1'b1, high_index, offer_slot};
    end else begin
      first_offer <= {high_count, 1'b1, high_index, offer_slot};
      second_offer <= {low_count, 1'b0, low_index, offer_slot};
    end
  end

endmodule
