module csc_tracklist #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 list_clear,
  input  logic                 first_valid,
  input  logic [21:0]          first_offer,
  input  logic                 second_valid,
  input  logic [21:0]          second_offer,
  output logic [LANES-1:0]     track_valid,
  output logic [LANES*8-1:0]   track_count,
  output logic [LANES*5-1:0]   track_class,
  output logic [LANES*9-1:0]   track_t0
);

  logic [LANES-1:0] entry_valid;
  logic [21:0]      entry [LANES];
  logic [LANES-1:0] beats_first;
  logic [LANES-1:0] beats_second;
  logic [21:0]      first_key;
  logic [21:0]      second_key;
  logic [21:0]      entry_key [LANES];

  // sort key: higher count, then lower class, then lower start slot
  function automatic logic [21:0] sort_key(input logic [21:0] track);
    sort_key = {track[21:14], ~track[13:9], ~track[8:0]};
  endfunction

  assign first_key = sort_key(first_offer);
  assign second_key = sort_key(second_offer);

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      entry_key[i] = sort_key(entry[i]);
      beats_first[i] = entry_valid[i] && entry_key[i] > first_key;
      beats_second[i] = !second_valid || (entry_valid[i] && entry_key[i] > second_key);
    end
  end

  // merge of the old list with the ordered pair
  logic [LANES-1:0] next_valid;
  logic [21:0]      next_entry [LANES];

  for (genvar i = 0; i < LANES; i++) begin : g_slot
    if (i == 0) begin : g_head
      always_comb begin
        if (beats_first[0]) begin
          next_valid[0] = entry_valid[0];
          next_entry[0] = entry[0];
        end else begin
          next_valid[0] = 1'b1;
          next_entry[0] = first_offer;
        end
      end
    end else if (i == 1) begin : g_second
      always_comb begin
        if (beats_first[1]) begin
          next_valid[1] = entry_valid[1];
          next_entry[1] = entry[1];
        end else if (beats_first[0]) begin
          next_valid[1] = 1'b1;
          next_entry[1] = first_offer;
        end else if (beats_second[0]) begin
          next_valid[1] = entry_valid[0];
          next_entry[1] = entry[0];
        end else begin
          next_valid[1] = 1'b1;
          next_entry[1] = second_offer;
        end
      end
    end else begin : g_rest
      always_comb begin
        if (beats_first[i]) begin
          next_valid[i] = entry_valid[i];
          next_entry[i] = entry[i];
        end else if (beats_first[i-1]) begin
          next_valid[i] = 1'b1;
          next_entry[i] = first_offer;
        end else if (beats_second[i-1]) begin
          next_valid[i] = entry_valid[i-1];
          next_entry[i] = entry[i-1];
        end else if (beats_second[i-2]) begin
          next_valid[i] = 1'b1;
          next_entry[i] = second_offer;
        end else begin
          next_valid[i] = entry_valid[i-2];
          next_entry[i] = entry[i-2];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      for (int i = 0; i < LANES; i++) begin
        entry[i] <= '0;
      end
    end else if (list_clear) begin
      entry_valid <= '0;
      for (int i = 0; i < LANES; i++) begin
        entry[i] <= '0;
      end
    end else if (first_valid) begin
      entry_valid <= next_valid;
      for (int i = 0; i < LANES; i++) begin
        entry[i] <= next_entry[i];
      end
    end
  end

  assign track_valid = entry_valid;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      track_count[i*8 +: 8] = entry[i][21:14];
      track_class[i*5 +: 5] = entry[i][13:9];
      track_t0[i*9 +: 9] = entry[i][8:0];
    end
  end

endmodule
