`timescale 1ns / 1ps

module csc_trackmap_tb #(
  parameter int LANES = 8
);

  localparam int COMMANDS = 32768;
  localparam int BUS_WAIT_LIMIT = 16;

  localparam logic [7:0] SLOT = 8'h01;
  localparam logic [7:0] CONFIG = 8'h02;
  localparam logic [7:0] COEF = 8'h03;
  localparam logic [7:0] PEAK = 8'h04;
  localparam logic [7:0] CHECK = 8'h05;
  localparam logic [7:0] TRACK = 8'h06;
  localparam logic [7:0] CLEAR = 8'h07;
  localparam logic [7:0] HAMMER = 8'h08;
  localparam logic [7:0] FINISH = 8'h0F;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                slot_valid = 1'b0;
  logic [8:0]          slot_index = '0;
  logic [63:0]         slot_word = '0;
  logic [319:0]        class_coef = '0;
  logic [7:0]          track_threshold = '0;
  logic                vote_en = 1'b0;
  logic                peak_start = 1'b0;
  logic                map_clear = 1'b0;
  logic                vote_busy;
  logic                clear_busy;
  logic                peak_busy;
  logic                peak_done;
  logic [LANES-1:0]    track_valid;
  logic [LANES*8-1:0]  track_count;
  logic [LANES*5-1:0]  track_class;
  logic [LANES*9-1:0]  track_t0;
  logic [22:0]         track;
  logic                bus_req = 1'b0;
  logic [12:0]         bus_addr = '0;
  logic                bus_we = 1'b0;
  logic [31:0]         bus_wdata = '0;
  logic                bus_ack;
  logic [31:0]         bus_rdata;

  csc_trackmap #(
    .LANES (LANES)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .slot_valid      (slot_valid),
    .slot_index      (slot_index),
    .slot_word       (slot_word),
    .class_coef      (class_coef),
    .track_threshold (track_threshold),
    .vote_en         (vote_en),
    .peak_start      (peak_start),
    .map_clear       (map_clear),
    .vote_busy       (vote_busy),
    .clear_busy      (clear_busy),
    .peak_busy       (peak_busy),
    .peak_done       (peak_done),
    .track_valid     (track_valid),
    .track_count     (track_count),
    .track_class     (track_class),
    .track_t0        (track_t0),
    .bus_req         (bus_req),
    .bus_addr        (bus_addr),
    .bus_we          (bus_we),
    .bus_wdata       (bus_wdata),
    .bus_ack         (bus_ack),
    .bus_rdata       (bus_rdata)
  );

  always #4.3475 clk = ~clk;

  logic [103:0] commands [COMMANDS];
  int           errors = 0;
  int           checks = 0;
  int           longest_wait = 0;
  int           bus_reads = 0;
  int           longest_peak = 0;
  int           longest_vote = 0;
  int           vote_cycles;
  string        command_file = "tests/cases/trackmap_commands.hex";
  int           peak_cycles;
  logic         hammer_on = 1'b0;
  logic         bus_owned = 1'b0;
  logic [31:0]  read_value;

  // one bus read, wait counted from request to acknowledge
  task automatic bus_read(input logic [12:0] address, output logic [31:0] value);
    int wait_cycles;
    wait_cycles = 0;
    bus_addr <= address;
    bus_we <= 1'b0;
    bus_req <= 1'b1;
    @(negedge clk);
    while (!bus_ack) begin
      wait_cycles++;
      @(negedge clk);
    end
    value = bus_rdata;
    bus_req <= 1'b0;
    bus_reads++;
    if (wait_cycles > longest_wait) begin
      longest_wait = wait_cycles;
    end
  endtask

  // background reads that load the bus slot during votes and passes
  initial begin : hammer
    logic [31:0] ignored;
    forever begin
      @(negedge clk);
      if (hammer_on && !bus_owned) begin
        bus_owned = 1'b1;
        bus_read({3'($urandom_range(0, 4)), 9'($urandom_range(0, 511)), 1'($urandom_range(0, 1))}, ignored);
        bus_owned = 1'b0;
      end
    end
  end

  task automatic take_bus();
    hammer_on = 1'b0;
    while (bus_owned) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_idle();
    @(negedge clk);
    while (vote_busy || clear_busy || peak_busy) begin
      @(negedge clk);
    end
  endtask

  initial begin
    logic [7:0]  op;
    logic [15:0] arg;
    logic [15:0] index;
    logic [63:0] data;
    logic        hammer_saved;

    void'($value$plusargs("commands=%s", command_file));
    $readmemh(command_file, commands);

    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    wait_idle();

    for (int line = 0; line < COMMANDS; line++) begin
      {op, arg, index, data} = commands[line];
      case (op)
        SLOT: begin
          slot_valid <= 1'b1;
          slot_index <= index[8:0];
          slot_word <= data;
          @(negedge clk);
          slot_valid <= 1'b0;
          slot_word <= '0;
          vote_cycles = 1;
          while (vote_busy) begin
            @(negedge clk);
            vote_cycles++;
            if (arg != 16'd0 && vote_cycles >= int'(arg)) begin
              errors++;
              $display("error: slot %0d still voting after %0d cycles", index, vote_cycles);
              break;
            end
          end
          if (vote_cycles > longest_vote) begin
            longest_vote = vote_cycles;
          end
          if (arg == 16'd0) begin
            wait_idle();
          end else begin
            repeat (int'(arg) - vote_cycles) @(negedge clk);
          end
        end
        CONFIG: begin
          track_threshold <= data[7:0];
          vote_en <= data[8];
          @(negedge clk);
        end
        COEF: begin
          class_coef[index*10 +: 10] <= data[9:0];
          @(negedge clk);
        end
        PEAK: begin
          wait_idle();
          peak_start <= 1'b1;
          @(negedge clk);
          peak_start <= 1'b0;
          peak_cycles = 1;
          while (!peak_done) begin
            @(negedge clk);
            peak_cycles++;
          end
          if (peak_cycles > longest_peak) begin
            longest_peak = peak_cycles;
          end
          $display("peak pass %0d cycles", peak_cycles);
          hammer_saved = hammer_on;
          take_bus();
          hammer_on = hammer_saved;
        end
        CHECK: begin
          hammer_saved = hammer_on;
          take_bus();
          wait_idle();
          bus_owned = 1'b1;
          bus_read(index[12:0], read_value);
          bus_owned = 1'b0;
          hammer_on = hammer_saved;
          checks++;
          if (read_value !== data[31:0]) begin
            errors++;
            if (errors < 20) begin
              $display("error: read %h gave %h, expected %h", index[12:0], read_value, data[31:0]);
            end
          end
        end
        TRACK: begin
          if (int'(index) < LANES) begin
            checks++;
            track = {track_valid[index], track_count[index*8 +: 8], track_class[index*5 +: 5], track_t0[index*9 +: 9]};
            if (track !== data[22:0]) begin
              errors++;
              if (errors < 20) begin
                $display("error: track %0d is %h, expected %h", index, track, data[22:0]);
              end
            end
          end
        end
        CLEAR: begin
          wait_idle();
          map_clear <= 1'b1;
          @(negedge clk);
          map_clear <= 1'b0;
          wait_idle();
        end
        HAMMER: begin
          hammer_on = arg[0];
        end
        FINISH: begin
          break;
        end
        default: begin
          errors++;
          $display("error: unknown command %h at line %0d", op, line);
          break;
        end
      endcase
    end

    take_bus();
    $display("FIGURE trackmap_longest_bus_wait %0d", longest_wait);
    $display("FIGURE trackmap_longest_peak_cycles %0d", longest_peak);
    $display("FIGURE trackmap_longest_slot_vote_cycles %0d", longest_vote);
    if (longest_wait > BUS_WAIT_LIMIT) begin
      errors++;
      $display("error: bus wait %0d exceeds %0d cycles", longest_wait, BUS_WAIT_LIMIT);
    end
    $display("%0d checks, %0d bus reads, %0d errors", checks, bus_reads, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
