module csc_tb_source
  import csc_tb_pkg::*;
(
  input  logic        clk,
  output logic [31:0] rx_tdata,
  output logic        rx_tvalid,
  input  logic        rx_tready,
  output logic        syn_strobe
);

  localparam logic [15:0] LFSR_TAPS = 16'hB400;

  strobe_t     strobes[$];
  int          since_strobe;
  int          strobes_sent;

  // window plans wait here for their listen strobes
  segment_t    plan_segments[$];
  int          plan_sizes[$];
  logic [15:0] seeds[$];

  segment_t    plan[$];
  logic [15:0] lfsr;
  int          segment;
  int          segment_used;

  initial begin
    rx_tdata = '0;
    rx_tvalid = 1'b0;
    syn_strobe = 1'b0;
    since_strobe = 0;
    strobes_sent = 0;
    lfsr = 16'h1;
    segment = 0;
    segment_used = 0;
  end

  function automatic logic [15:0] lfsr_step(input logic [15:0] state);
    return (state >> 1) ^ (state[0] ? LFSR_TAPS : 16'h0);
  endfunction

  // segment value plus noise from the window's own lfsr, noise alone past the plan
  function automatic logic [31:0] sample_value();
    logic [15:0] i;
    logic [15:0] q;
    logic [15:0] noise_i;
    logic [15:0] noise_q;
    noise_i = {{10{lfsr[5]}}, lfsr[5:0]};
    noise_q = {{10{lfsr[13]}}, lfsr[13:8]};
    if (segment < plan.size()) begin
      i = plan[segment].i;
      q = plan[segment].q;
      if (plan[segment].noise) begin
        i = i + noise_i;
        q = q + noise_q;
      end
    end else begin
      i = noise_i;
      q = noise_q;
    end
    return {q, i};
  endfunction

  function automatic void skip_empty();
    while (segment < plan.size() && segment_used >= plan[segment].count) begin
      segment = segment + 1;
      segment_used = 0;
    end
  endfunction

  task automatic add_window(input segment_t segments[$], input logic [15:0] seed);
    foreach (segments[index]) begin
      plan_segments.push_back(segments[index]);
    end
    plan_sizes.push_back(segments.size());
    seeds.push_back(seed);
  endtask

  task automatic add_strobe(input int gap, input logic listen);
    strobe_t strobe;
    strobe.gap = gap;
    strobe.listen = listen;
    strobes.push_back(strobe);
  endtask

  task automatic wait_strobes();
    while (strobes.size() > 0) begin
      @(posedge clk);
    end
  endtask

  // a strobe is sent in a cycle that presents a fresh sample, so a listen
  // strobe and sample 0 of its window are taken at the same edge
  always @(posedge clk) begin
    logic taken;
    logic strobe_now;

    since_strobe = since_strobe + 1;
    taken = rx_tvalid && rx_tready === 1'b1;
    strobe_now = !rx_tvalid && strobes.size() > 0 && since_strobe >= strobes[0].gap;

    if (taken) begin
      lfsr = lfsr_step(lfsr);
      if (segment < plan.size()) begin
        segment_used = segment_used + 1;
        skip_empty();
      end
    end

    syn_strobe <= 1'b0;
    if (strobe_now) begin
      strobe_t strobe;
      strobe = strobes.pop_front();
      syn_strobe <= 1'b1;
      since_strobe = 0;
      strobes_sent = strobes_sent + 1;
      if (strobe.listen && plan_sizes.size() > 0) begin
        int size;
        size = plan_sizes.pop_front();
        plan.delete();
        repeat (size) begin
          plan.push_back(plan_segments.pop_front());
        end
        lfsr = seeds.pop_front();
        segment = 0;
        segment_used = 0;
        skip_empty();
      end
    end

    if (taken) begin
      rx_tvalid <= 1'b0;
    end else if (!rx_tvalid) begin
      rx_tvalid <= 1'b1;
      rx_tdata <= sample_value();
    end
  end

endmodule
