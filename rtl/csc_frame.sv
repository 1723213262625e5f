module csc_frame (
  input  logic       clk,
  input  logic       core_rst_n,

  input  logic       run,
  input  logic       search_en,
  input  logic [7:0] last_chirp,

  input  logic       frame_start,
  input  logic       chirp_start,
  input  logic [7:0] chirp_index,
  input  logic       window_start_next,
  input  logic       window_busy,
  input  logic       vote_busy,
  input  logic       clear_busy,
  input  logic       peak_busy,
  input  logic       peak_done,
  input  logic       search_busy,
  input  logic       map_clear_request,
  input  logic       seed_load_request,
  input  logic       map_bus_req,
  input  logic       search_bus_req,
  input  logic       ramp_clock_request,

  output logic [1:0] phase,
  output logic       peak_start,
  output logic       search_start,
  output logic       search_overrun,
  output logic       map_clear,
  output logic       seed_load,
  output logic       en_sense,
  output logic       en_map,
  output logic       en_search,
  output logic       en_ramp
);

  localparam logic [1:0] PHASE_IDLE  = 2'd0;
  localparam logic [1:0] PHASE_FRAME = 2'd1;
  localparam logic [1:0] PHASE_GAP   = 2'd2;

  logic peak_wait;
  logic peak_pending;
  logic peak_running;
  logic search_pending;
  logic clear_pending;
  logic seed_pending;
  logic last_started;
  logic gap_work;
  logic peak_ready;

  logic sense_cause;
  logic map_cause;
  logic search_cause;
  logic sense_cause_q;
  logic map_cause_q;
  logic search_cause_q;
  logic map_on;
  logic search_on;

  assign last_started = chirp_start && chirp_index >= last_chirp;
  assign gap_work = peak_wait || peak_pending || peak_running || search_pending;
  // a pass still running from the previous gap finishes first, so that its
  // peak_done is not taken for this gap's
  assign peak_ready = peak_wait && !window_busy && !vote_busy && !clear_busy && !peak_busy;

  // frame and gap sequence
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase <= PHASE_IDLE;
    end else if (frame_start) begin
      phase <= PHASE_FRAME;
    end else begin
      case (phase)
        PHASE_FRAME: begin
          if (!run) begin
            phase <= PHASE_IDLE;
          end else if (last_started) begin
            phase <= PHASE_GAP;
          end
        end
        PHASE_GAP: begin
          if (!run && !gap_work && !search_busy) begin
            phase <= PHASE_IDLE;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // gap work, cancelled by the next frame start
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      peak_wait <= 1'b0;
      peak_pending <= 1'b0;
      peak_running <= 1'b0;
      search_pending <= 1'b0;
    end else if (frame_start || (phase == PHASE_FRAME && !run)) begin
      peak_wait <= 1'b0;
      peak_pending <= 1'b0;
      peak_running <= 1'b0;
      search_pending <= 1'b0;
    end else begin
      if (phase == PHASE_FRAME && last_started) begin
        peak_wait <= 1'b1;
      end else if (peak_ready) begin
        peak_wait <= 1'b0;
      end
      if (peak_ready) begin
        peak_pending <= 1'b1;
      end else if (peak_start) begin
        peak_pending <= 1'b0;
      end
      if (peak_start) begin
        peak_running <= 1'b1;
      end else if (peak_done) begin
        peak_running <= 1'b0;
      end
      if (peak_running && peak_done && search_en) begin
        search_pending <= 1'b1;
      end else if (search_start) begin
        search_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      search_overrun <= 1'b0;
    end else begin
      search_overrun <= frame_start && (search_busy || search_pending || (search_en && gap_work));
    end
  end

  // commands held until their unit clock runs
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear_pending <= 1'b0;
      seed_pending <= 1'b0;
    end else begin
      clear_pending <= map_clear_request || (clear_pending && !map_clear);
      seed_pending <= seed_load_request || (seed_pending && !seed_load);
    end
  end

  // map_on and search_on copy the enable flops beside the gates, so a start pulse is sent only on a running clock
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      map_on <= 1'b0;
      search_on <= 1'b0;
    end else begin
      map_on <= en_map;
      search_on <= en_search;
    end
  end

  assign peak_start = peak_pending && map_on;
  assign search_start = search_pending && search_on;
  assign map_clear = clear_pending && map_on;
  assign seed_load = seed_pending && search_on;

  // gate enables, one cycle ahead and one cycle after each cause
  assign sense_cause = window_start_next || window_busy;
  assign map_cause = window_busy || clear_busy || vote_busy || peak_busy || peak_pending || clear_pending
                   || map_bus_req;
  assign search_cause = search_busy || search_pending || seed_pending || search_bus_req;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sense_cause_q <= 1'b0;
      map_cause_q <= 1'b0;
      search_cause_q <= 1'b0;
    end else begin
      sense_cause_q <= sense_cause;
      map_cause_q <= map_cause;
      search_cause_q <= search_cause;
    end
  end

  assign en_sense = sense_cause || sense_cause_q;
  assign en_map = map_cause || map_cause_q;
  assign en_search = search_cause || search_cause_q;
  assign en_ramp = ramp_clock_request;

endmodule
