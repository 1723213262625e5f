module csc_bank_port (
  input  logic        clear_write,
  input  logic [8:0]  clear_addr,
  input  logic        peak_read,
  input  logic [8:0]  peak_read_addr,
  input  logic        peak_write,
  input  logic [8:0]  peak_write_addr,
  input  logic        bus_read,
  input  logic [8:0]  bus_slot,
  input  logic        vote_read,
  input  logic [8:0]  vote_read_addr,
  input  logic        vote_write,
  input  logic [8:0]  vote_write_addr,
  input  logic [2:0]  vote_write_class,
  input  logic [63:0] rdata,
  output logic        port_en,
  output logic        port_we,
  output logic [8:0]  port_addr,
  output logic [63:0] port_wdata,
  output logic [63:0] port_wmask
);

  logic [7:0]  count;
  logic [7:0]  count_next;
  logic [7:0]  byte_select;
  logic [63:0] halved;

  // saturating increment of the class byte
  assign count = rdata[vote_write_class*8 +: 8];
  assign count_next = (count == 8'hFF) ? count : count + 8'd1;
  assign byte_select = 8'b00000001 << vote_write_class;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      halved[index*8 +: 8] = {1'b0, rdata[index*8+1 +: 7]};
    end
  end

  // sources never overlap in one cycle
  always_comb begin
    port_en = 1'b1;
    port_we = 1'b0;
    port_addr = vote_read_addr;
    if (clear_write) begin
      port_we = 1'b1;
      port_addr = clear_addr;
    end else if (peak_write) begin
      port_we = 1'b1;
      port_addr = peak_write_addr;
    end else if (peak_read) begin
      port_addr = peak_read_addr;
    end else if (bus_read) begin
      port_addr = bus_slot;
    end else if (vote_write) begin
      port_we = 1'b1;
      port_addr = vote_write_addr;
    end else if (!vote_read) begin
      port_en = 1'b0;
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
