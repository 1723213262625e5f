module csc_ramp_phase (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic [7:0]  frequency,
  input  logic [11:0] slope,
  input  logic [12:0] dwell,
  output logic        busy,
  output logic [15:0] phase
);

  logic [4:0]  step;
  logic [16:0] accumulator;
  logic [16:0] addend;
  logic [12:0] dwell_bits;
  logic [16:0] sum;

  assign sum = accumulator + (dwell_bits[0] ? addend : 17'd0);

  // steps 0-12 form frequency*2^9 + slope*dwell, steps 13-25 multiply that by dwell
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      busy <= step != 5'd25;
      step <= step + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      accumulator <= {frequency, 9'd0};
      addend <= {{5{slope[11]}}, slope};
      dwell_bits <= dwell;
    end else if (busy) begin
      dwell_bits <= {dwell_bits[0], dwell_bits[12:1]};
      if (step == 5'd12) begin
        accumulator <= '0;
        addend <= sum;
      end else begin
        accumulator <= sum;
        addend <= {addend[15:0], 1'b0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      phase <= '0;
    end else if (busy && step == 5'd25) begin
      phase <= phase + sum[16:1];
    end
  end

endmodule
