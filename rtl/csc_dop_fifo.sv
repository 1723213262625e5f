module csc_dop_fifo (
  input  logic        clk,
  input  logic        clk_write,
  input  logic        core_rst_n,
  input  logic        push,
  input  logic [41:0] record,
  output logic        drop,
  output logic [63:0] dop_tdata,
  output logic        dop_tvalid,
  input  logic        dop_tready
);

  logic [41:0] storage [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic        full;
  logic        write;
  logic        read;
  logic [41:0] head;

  assign full = count[2];
  assign write = push && !full;
  assign read = count != 3'd0 && (!dop_tvalid || dop_tready);
  assign head = storage[read_pointer];

  // storage, on a clock that runs whenever a record can be pushed
  always_ff @(posedge clk_write) begin
    if (write) begin
      storage[write_pointer] <= record;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      drop <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'd0, write} - {2'd0, read};
      drop <= push && full;
    end
  end

  // output stage, dop_tready is the hold select
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dop_tvalid <= 1'b0;
    end else begin
      dop_tvalid <= read || (dop_tvalid && !dop_tready);
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      dop_tdata[41:0] <= head;
    end
  end

  assign dop_tdata[63:42] = '0;

endmodule
