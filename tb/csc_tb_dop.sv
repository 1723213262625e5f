module csc_tb_dop (
  input  logic        clk,
  input  logic        judge,
  input  logic [63:0] dop_tdata,
  input  logic        dop_tvalid,
  output logic        dop_tready
);

  // ready modes
  localparam int ALWAYS = 0;
  localparam int RANDOM = 1;
  localparam int HOLD = 2;

  logic [63:0] expected[$];
  logic        checking;
  logic        quiet;

  int          mode;
  int          percent;
  int          errors;
  int          records;
  logic        was_stalled;
  logic [63:0] stalled_data;

  initial begin
    dop_tready = 1'b1;
    checking = 1'b0;
    quiet = 1'b0;
    mode = ALWAYS;
    percent = 100;
    errors = 0;
    records = 0;
    was_stalled = 1'b0;
    stalled_data = '0;
  end

  function automatic void fail(input string text);
    errors = errors + 1;
    $display("%t mismatch: dop_ %s", $realtime, text);
  endfunction

  task automatic expect_record(input logic [63:0] record);
    expected.push_back(record);
  endtask

  task automatic set_ready(input int new_mode, input int new_percent = 100);
    mode = new_mode;
    percent = new_percent;
  endtask

  task automatic wait_records(input int timeout_cycles, output logic done);
    int count;
    count = 0;
    while (expected.size() > 0 && count < timeout_cycles) begin
      @(posedge clk);
      count = count + 1;
    end
    done = expected.size() == 0;
  endtask

  always @(posedge clk) begin
    logic taken;
    taken = dop_tvalid === 1'b1 && dop_tready;

    if (judge) begin
      if (quiet && dop_tvalid !== 1'b0) begin
        fail("dop_tvalid is not low while the block is quiet");
      end

      // a stalled record stays put until it is taken
      if (was_stalled && (dop_tvalid !== 1'b1 || dop_tdata !== stalled_data)) begin
        fail($sformatf("record %h withdrawn or changed while stalled", stalled_data));
      end
      was_stalled = dop_tvalid === 1'b1 && !dop_tready;
      stalled_data = dop_tdata;

      if (taken) begin
        records = records + 1;
        if (checking) begin
          if (expected.size() == 0) begin
            fail($sformatf("record %h taken with none expected", dop_tdata));
          end else if (dop_tdata === expected[0]) begin
            void'(expected.pop_front());
          end else begin
            fail($sformatf("record %h, expected %h", dop_tdata, expected[0]));
            void'(expected.pop_front());
          end
        end
      end
    end else begin
      was_stalled = 1'b0;
    end

    case (mode)
      ALWAYS: dop_tready <= 1'b1;
      RANDOM: dop_tready <= ($urandom % 100) < percent;
      default: dop_tready <= 1'b0;
    endcase
  end

endmodule
