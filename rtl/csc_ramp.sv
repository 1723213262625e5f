module csc_ramp (
  input  logic         clk,
  input  logic         clk_free,
  input  logic         core_rst_n,

  input  logic         syn_strobe,
  input  logic         syn_ready,
  output logic [63:0]  syn_word,
  output logic         syn_valid,
  output logic [63:0]  dop_tdata,
  output logic         dop_tvalid,
  input  logic         dop_tready,

  input  logic         run,
  input  logic [7:0]   last_chirp,
  input  logic         swap_request,
  input  logic [15:0]  lfsr_seed,
  input  logic [159:0] center_table,
  input  logic [95:0]  slope_table,
  input  logic [207:0] offset_table,

  input  logic         search_done,
  input  logic         result_valid,
  input  logic [3:0]   result_center,
  input  logic [2:0]   result_slope,
  input  logic [3:0]   result_offset,
  input  logic [15:0]  result_lfsr,

  input  logic         bus_req,
  input  logic [8:0]   bus_addr,
  input  logic         bus_we,
  input  logic [31:0]  bus_wdata,
  output logic         bus_ack,
  output logic [31:0]  bus_rdata,

  output logic         frame_start,
  output logic         chirp_start,
  output logic [7:0]   chirp_index,
  output logic         chirp_listen,
  output logic         window_start,
  output logic         window_start_next,
  output logic [1:0]   syn_overrun,
  output logic         dop_drop,
  output logic         active_table,
  output logic         swap_pending,
  output logic         clock_request
);

  localparam logic [1:0] SEQ_IDLE  = 2'd0;
  localparam logic [1:0] SEQ_READ  = 2'd1;
  localparam logic [1:0] SEQ_ISSUE = 2'd2;

  localparam logic [1:0] BUS_IDLE  = 2'd0;
  localparam logic [1:0] BUS_WAIT  = 2'd1;
  localparam logic [1:0] BUS_DATA  = 2'd2;

  logic        strobe_q;
  logic        request;
  logic        restart;
  logic        result_new;
  logic        accept;
  logic        early;
  logic        issue;
  logic        word_drop;
  logic        syn_load;

  logic [1:0]  seq_state;
  logic        seq_read;
  logic        first;
  logic        frame_now;
  logic        read_table;
  logic        take_result;
  logic [7:0]  index;
  logic        parity;
  logic        have_result;
  logic [3:0]  best_center;
  logic [2:0]  best_slope;
  logic [3:0]  best_offset;
  logic [15:0] best_lfsr;
  logic [3:0]  next_center;
  logic [2:0]  next_slope;
  logic [3:0]  next_offset;
  logic [15:0] next_seed;
  logic [9:0]  center_value;
  logic [11:0] slope_value;
  logic [12:0] offset_value;
  logic [15:0] lfsr;

  logic [47:0] table0_data;
  logic [47:0] table1_data;
  logic [25:0] entry;
  logic        table0_enable;
  logic        table1_enable;
  logic        table_write;
  logic [7:0]  table_address;
  logic [31:0] staged;

  logic [1:0]  bus_state;
  logic        bus_start;
  logic        bus_macro;
  logic        bus_table;
  logic        bus_half;

  logic [11:0] frequency;
  logic [13:0] delay;
  logic        phase_busy;
  logic [15:0] phase;
  logic [63:0] word;
  logic [41:0] record;

  // strobe pin register and pending events
  always_ff @(posedge clk_free or negedge core_rst_n) begin
    if (!core_rst_n) begin
      strobe_q <= 1'b0;
      request <= 1'b0;
      restart <= 1'b1;
      swap_pending <= 1'b0;
      result_new <= 1'b0;
    end else begin
      strobe_q <= syn_strobe;
      request <= accept || (request && !issue);
      restart <= !run || (restart && !frame_now);
      swap_pending <= swap_request || (swap_pending && !frame_now);
      result_new <= search_done || (result_new && !frame_now);
    end
  end

  assign accept = strobe_q && run && !request;
  assign early = strobe_q && run && request;

  // sequencer: one entry read per strobe, after the strobe
  assign seq_read = request && seq_state == SEQ_IDLE && !phase_busy;
  assign first = restart || index == 8'd0;
  assign frame_now = seq_read && first;
  assign read_table = active_table ^ (frame_now && swap_pending);
  assign issue = request && seq_state == SEQ_ISSUE;
  assign word_drop = issue && syn_valid && !syn_ready;
  assign syn_load = issue && !word_drop;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      seq_state <= SEQ_IDLE;
    end else begin
      case (seq_state)
        SEQ_IDLE:  seq_state <= seq_read ? SEQ_READ : SEQ_IDLE;
        SEQ_READ:  seq_state <= SEQ_ISSUE;
        default:   seq_state <= SEQ_IDLE;
      endcase
    end
  end

  // in-force candidate, switched at frame start
  assign take_result = result_new && result_valid;
  assign next_center = take_result ? result_center : best_center;
  assign next_slope = take_result ? result_slope : best_slope;
  assign next_offset = take_result ? result_offset : best_offset;
  assign next_seed = take_result ? result_lfsr : (have_result ? best_lfsr : lfsr_seed);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      active_table <= 1'b0;
      parity <= 1'b0;
      index <= '0;
      have_result <= 1'b0;
      best_center <= '0;
      best_slope <= '0;
      best_offset <= '0;
    end else if (frame_now) begin
      active_table <= read_table;
      parity <= !parity;
      index <= '0;
      have_result <= have_result || take_result;
      best_center <= next_center;
      best_slope <= next_slope;
      best_offset <= next_offset;
    end else if (issue) begin
      index <= index >= last_chirp ? 8'd0 : index + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_now) begin
      best_lfsr <= next_seed;
      center_value <= center_table[next_center * 10 +: 10];
      slope_value <= slope_table[next_slope * 12 +: 12];
      offset_value <= offset_table[next_offset * 13 +: 13];
    end
  end

  // jitter lfsr, zero seed replaced
  always_ff @(posedge clk) begin
    if (frame_now) begin
      lfsr <= next_seed == 16'd0 ? 16'hACE1 : next_seed;
    end else if (issue) begin
      lfsr <= {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hB400 : 16'd0);
    end
  end

  // chirp tables, sequencer reads the active one, bus the shadow
  assign bus_start = bus_req && !bus_ack && bus_state == BUS_IDLE && !seq_read;
  assign bus_macro = bus_start && (!bus_we || bus_addr[0]);
  assign table_write = bus_start && bus_we;
  assign table0_enable = (seq_read && !read_table) || (bus_macro && active_table);
  assign table1_enable = (seq_read && read_table) || (bus_macro && !active_table);
  assign table_address = seq_read ? (first ? 8'd0 : index) : bus_addr[8:1];

  csc_sram_256x48 u_chirp0 (
    .clk   (clk),
    .en    (table0_enable),
    .we    (table_write),
    .addr  (table_address),
    .wdata ({bus_wdata[15:0], staged}),
    .wmask ({48{1'b1}}),
    .rdata (table0_data)
  );

  csc_sram_256x48 u_chirp1 (
    .clk   (clk),
    .en    (table1_enable),
    .we    (table_write),
    .addr  (table_address),
    .wdata ({bus_wdata[15:0], staged}),
    .wmask ({48{1'b1}}),
    .rdata (table1_data)
  );

  // bus port
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bus_state <= BUS_IDLE;
      bus_ack <= 1'b0;
      bus_table <= 1'b0;
      bus_half <= 1'b0;
    end else begin
      bus_ack <= 1'b0;
      case (bus_state)
        BUS_IDLE: begin
          if (bus_start) begin
            bus_table <= !active_table;
            bus_half <= bus_addr[0];
            if (bus_we) begin
              bus_ack <= 1'b1;
            end else begin
              bus_state <= BUS_WAIT;
            end
          end
        end
        BUS_WAIT: begin
          bus_state <= BUS_DATA;
        end
        default: begin
          bus_state <= BUS_IDLE;
          bus_ack <= 1'b1;
        end
      endcase
    end
  end

  // staged half word, without reset: it drives the table macros' write data
  // directly and must hold through a core reset inside a write's hold window
  always_ff @(posedge clk) begin
    if (bus_start && bus_we && !bus_addr[0]) begin
      staged <= bus_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (bus_state == BUS_DATA) begin
      if (bus_half) begin
        bus_rdata <= {16'd0, bus_table ? table1_data[47:32] : table0_data[47:32]};
      end else begin
        bus_rdata <= bus_table ? table1_data[31:0] : table0_data[31:0];
      end
    end
  end

  // word and record of the chirp being issued
  assign entry = active_table ? table1_data[25:0] : table0_data[25:0];
  assign frequency = {2'd0, center_value} + {{1{entry[10]}}, entry[10:0]};
  assign delay = {1'b0, offset_value} + {10'd0, lfsr[3:0]};
  assign word = {phase[15:5], entry[25], entry[24], delay, entry[23:11], slope_value, frequency};
  assign record = {parity, index, phase, offset_value, lfsr[3:0]};

  csc_ramp_phase u_phase (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .clear      (frame_now),
    .start      (issue),
    .frequency  (frequency[7:0]),
    .slope      (slope_value),
    .dwell      (entry[23:11]),
    .busy       (phase_busy),
    .phase      (phase)
  );

  // synthesizer output stage, syn_ready is the hold select
  always_ff @(posedge clk_free or negedge core_rst_n) begin
    if (!core_rst_n) begin
      syn_valid <= 1'b0;
    end else begin
      syn_valid <= syn_load || (syn_valid && !syn_ready);
    end
  end

  // words and records are loaded only on issue, when the unit clock runs
  always_ff @(posedge clk) begin
    if (syn_load) begin
      syn_word <= word;
    end
  end

  csc_dop_fifo u_dop_fifo (
    .clk        (clk_free),
    .clk_write  (clk),
    .core_rst_n (core_rst_n),
    .push       (syn_load),
    .record     (record),
    .drop       (dop_drop),
    .dop_tdata  (dop_tdata),
    .dop_tvalid (dop_tvalid),
    .dop_tready (dop_tready)
  );

  // events to frame control, sense and registers
  assign window_start_next = issue && entry[24];

  always_ff @(posedge clk_free or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_start <= 1'b0;
      chirp_start <= 1'b0;
      chirp_index <= '0;
      chirp_listen <= 1'b0;
      window_start <= 1'b0;
      syn_overrun <= '0;
    end else begin
      frame_start <= frame_now;
      chirp_start <= issue;
      window_start <= window_start_next;
      syn_overrun <= {early && word_drop, early ^ word_drop};
      if (issue) begin
        chirp_index <= index;
        chirp_listen <= entry[24];
      end
    end
  end

  // gated clock must run from the cycle after the strobe until the work is done
  assign clock_request = strobe_q || request || seq_state != SEQ_IDLE || phase_busy
                       || bus_req || bus_state != BUS_IDLE || bus_ack;

endmodule
