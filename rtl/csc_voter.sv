module csc_voter (
  input  logic        clk,
  input  logic [79:0] bank_coef,
  input  logic [2:0]  lead_class,
  input  logic [5:0]  s1_bin,
  input  logic [8:0]  s2_slot,
  input  logic        s3_vote,
  input  logic        s3_write,
  input  logic [2:0]  s3_class,
  input  logic        clear_write,
  input  logic [8:0]  clear_addr,
  input  logic        peak_read,
  input  logic [8:0]  peak_read_addr,
  input  logic        peak_write,
  input  logic [8:0]  peak_write_addr,
  input  logic        bus_read,
  input  logic [8:0]  bus_slot,
  input  logic [63:0] rdata,
  output logic        port_en,
  output logic        port_we,
  output logic [8:0]  port_addr,
  output logic [63:0] port_wdata,
  output logic [63:0] port_wmask
);

  logic signed [9:0]  coef;
  logic signed [16:0] product;
  logic signed [16:0] product_round;
  logic signed [12:0] offset;
  logic signed [13:0] start;
  logic [8:0]         vote_addr;
  logic               vote_ok;
  logic [7:0]         count;
  logic [7:0]         count_next;
  logic [7:0]         byte_select;
  logic [63:0]        halved;

  // start slot, three stages
  always_ff @(posedge clk) begin
    coef <= bank_coef[lead_class*10 +: 10];
  end

  always_ff @(posedge clk) begin
    product <= $signed({1'b0, s1_bin}) * coef;
  end

  assign product_round = product + 17'sd8;
  assign offset = product_round[16:4];
  assign start = $signed({5'b00000, s2_slot}) - $signed({offset[12], offset});

  always_ff @(posedge clk) begin
    vote_addr <= start[8:0];
    vote_ok <= start[13:9] == 5'b00000;
  end

  // saturating increment of the class byte
  assign count = rdata[s3_class*8 +: 8];
  assign count_next = (count == 8'hFF) ? count : count + 8'd1;
  assign byte_select = 8'b00000001 << s3_class;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      halved[index*8 +: 8] = {1'b0, rdata[index*8+1 +: 7]};
    end
  end

  // port select, sources never overlap in one cycle
  always_comb begin
    port_en = 1'b0;
    port_we = 1'b0;
    port_addr = vote_addr;
    if (clear_write) begin
      port_en = 1'b1;
      port_we = 1'b1;
      port_addr = clear_addr;
    end else if (peak_write) begin
      port_en = 1'b1;
      port_we = 1'b1;
      port_addr = peak_write_addr;
    end else if (peak_read) begin
      port_en = 1'b1;
      port_addr = peak_read_addr;
    end else if (bus_read) begin
      port_en = 1'b1;
      port_addr = bus_slot;
    end else if (s3_vote) begin
      port_en = vote_ok;
      port_we = s3_write;
    end
  end

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      port_wmask[index*8 +: 8] = {8{byte_select[index] | clear_write | peak_write}};
    end
  end

  always_comb begin
    if (clear_write) begin
      port_wdata = '0;
    end else if (peak_write) begin
      port_wdata = halved;
    end else begin
      port_wdata = {8{count_next}};
    end
  end

endmodule
