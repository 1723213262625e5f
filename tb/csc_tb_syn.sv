module csc_tb_syn (
  input  logic        clk,
  input  logic        judge,
  input  logic        syn_strobe,
  input  logic [63:0] syn_word,
  input  logic        syn_valid,
  output logic        syn_ready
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
  int          words;
  int          strobes;
  int          pending_strobes;
  int          longest_latency;
  int          latency_count;
  logic        waiting;
  int          waited;
  logic        old_pending;
  logic        was_stalled;
  logic [63:0] stalled_word;

  initial begin
    syn_ready = 1'b1;
    checking = 1'b0;
    quiet = 1'b0;
    mode = ALWAYS;
    percent = 100;
    errors = 0;
    words = 0;
    strobes = 0;
    pending_strobes = 0;
    longest_latency = 0;
    latency_count = 0;
    waiting = 1'b0;
    waited = 0;
    old_pending = 1'b0;
    was_stalled = 1'b0;
    stalled_word = '0;
  end

  function automatic void fail(input string text);
    errors = errors + 1;
    $display("%t mismatch: syn_ %s", $realtime, text);
  endfunction

  task automatic expect_word(input logic [63:0] word);
    expected.push_back(word);
  endtask

  task automatic set_ready(input int new_mode, input int new_percent = 100);
    mode = new_mode;
    percent = new_percent;
  endtask

  task automatic wait_words(input int timeout_cycles, output logic done);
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
    taken = syn_valid === 1'b1 && syn_ready;

    if (judge) begin
      if (quiet && syn_valid !== 1'b0) begin
        fail("syn_valid is not low while the block is quiet");
      end

      // strobe to word, counted from the strobe cycle to the first cycle in
      // which a new word is valid; a word still pending four cycles after the
      // strobe makes the chirp an overrun
      if (waiting) begin
        waited = waited + 1;
        if (old_pending && waited == 4 && syn_valid === 1'b1 && !syn_ready) begin
          pending_strobes = pending_strobes + 1;
          waiting = 1'b0;
        end else if (syn_valid === 1'b1 && !old_pending) begin
          waiting = 1'b0;
          latency_count = latency_count + 1;
          if (waited > longest_latency) begin
            longest_latency = waited;
          end
        end
        if (taken) begin
          old_pending = 1'b0;
        end
      end
      if (syn_strobe === 1'b1) begin
        strobes = strobes + 1;
        waiting = 1'b1;
        waited = 0;
        old_pending = syn_valid === 1'b1 && !taken;
      end

      // a stalled word stays put until it is taken
      if (was_stalled && (syn_valid !== 1'b1 || syn_word !== stalled_word)) begin
        fail($sformatf("word %h withdrawn or changed while stalled", stalled_word));
      end
      was_stalled = syn_valid === 1'b1 && !syn_ready;
      stalled_word = syn_word;

      if (taken) begin
        words = words + 1;
        if (checking) begin
          if (expected.size() == 0) begin
            fail($sformatf("word %h taken with none expected", syn_word));
          end else if (syn_word === expected[0]) begin
            void'(expected.pop_front());
          end else begin
            fail($sformatf("word %h, expected %h", syn_word, expected[0]));
            void'(expected.pop_front());
          end
        end
      end
    end

    case (mode)
      ALWAYS: syn_ready <= 1'b1;
      RANDOM: syn_ready <= ($urandom % 100) < percent;
      default: syn_ready <= 1'b0;
    endcase
  end

endmodule
