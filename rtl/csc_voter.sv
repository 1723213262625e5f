module csc_voter (
  input  logic         clk,
  input  logic [159:0] pair_coef,
  input  logic         lead_odd,
  input  logic [2:0]   lead_class,
  input  logic [5:0]   s1_bin,
  input  logic [8:0]   s2_slot,
  output logic [8:0]   read_addr,
  output logic         read_ok,
  output logic [8:0]   write_addr,
  output logic         write_ok
);

  logic signed [9:0]  coef;
  logic signed [16:0] product;
  logic signed [16:0] product_round;
  logic signed [12:0] offset;
  logic signed [13:0] start;
  logic [8:0]         delay_addr;
  logic               delay_ok;

  // start slot, three stages
  always_ff @(posedge clk) begin
    coef <= pair_coef[{lead_odd, lead_class}*10 +: 10];
  end

  always_ff @(posedge clk) begin
    product <= $signed({1'b0, s1_bin}) * coef;
  end

  assign product_round = product + 17'sd8;
  assign offset = product_round[16:4];
  assign start = $signed({5'b00000, s2_slot}) - $signed({offset[12], offset});

  always_ff @(posedge clk) begin
    read_addr <= start[8:0];
    read_ok <= start[13:9] == 5'b00000;
  end

  // the write two cycles later reuses the read address
  always_ff @(posedge clk) begin
    delay_addr <= read_addr;
    delay_ok <= read_ok;
    write_addr <= delay_addr;
    write_ok <= delay_ok;
  end

endmodule
