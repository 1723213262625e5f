module csc_ahb (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        core_up_h,
  input  logic        irq_h,
  output logic        irq,

  output logic        xreq,
  output logic [15:2] xaddr,
  output logic        xwrite,
  output logic [31:0] xwdata,
  input  logic        xack,
  input  logic [31:0] xrdata,
  input  logic        xerr
);

  typedef enum logic [2:0] {
    READY,
    DATA,
    LAUNCH,
    WAIT,
    ERROR
  } state_t;

  state_t state;
  logic [1:0] settle;
  logic ack_h;
  logic settled;
  logic core_down;
  logic launch_ok;
  logic address_phase;
  logic bad_format;

  // acknowledge into hclk
  csc_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in (xack),
    .sync_out (ack_h)
  );

  // both synchronizers read 0 for two cycles after hresetn, so core_up_h and
  // ack_h are trusted only once settle is full
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign settled = settle[1];
  assign core_down = settled & ~core_up_h;
  assign launch_ok = settled & core_up_h & ~ack_h;

  // address phase from the pins
  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign bad_format = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'b00);

  // transfer control
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= READY;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      xreq <= 1'b0;
    end else begin
      case (state)
        READY: begin
          ahb_hresp <= 1'b0;
          if (address_phase) begin
            ahb_hreadyout <= 1'b0;
            if (bad_format | core_down) begin
              ahb_hresp <= 1'b1;
              state <= ERROR;
            end else begin
              state <= DATA;
            end
          end
        end

        // write data is on the pins now, so a write launches one cycle later
        DATA: begin
          if (core_down) begin
            ahb_hresp <= 1'b1;
            state <= ERROR;
          end else if (xwrite) begin
            state <= LAUNCH;
          end else if (launch_ok) begin
            xreq <= 1'b1;
            state <= WAIT;
          end else begin
            state <= LAUNCH;
          end
        end

        LAUNCH: begin
          if (core_down) begin
            ahb_hresp <= 1'b1;
            state <= ERROR;
          end else if (launch_ok) begin
            xreq <= 1'b1;
            state <= WAIT;
          end
        end

        // core reset wins over an acknowledge in the same cycle
        WAIT: begin
          if (core_down) begin
            xreq <= 1'b0;
            ahb_hresp <= 1'b1;
            state <= ERROR;
          end else if (ack_h) begin
            xreq <= 1'b0;
            if (xerr) begin
              ahb_hresp <= 1'b1;
              state <= ERROR;
            end else begin
              ahb_hreadyout <= 1'b1;
              if (!xwrite) begin
                ahb_hrdata <= xrdata;
              end
              state <= READY;
            end
          end
        end

        // second cycle of the error response
        ERROR: begin
          ahb_hreadyout <= 1'b1;
          state <= READY;
        end

        default: begin
          state <= READY;
        end
      endcase
    end
  end

  // no reset on the payload: the core can still take a request for up to
  // three clk cycles after hresetn drops it, and must see that request then
  always_ff @(posedge hclk) begin
    if (state == READY && address_phase && !bad_format && !core_down) begin
      xaddr <= ahb_haddr[15:2];
      xwrite <= ahb_hwrite;
    end
    if (state == DATA && xwrite) begin
      xwdata <= ahb_hwdata;
    end
  end

  // interrupt port register
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_h;
    end
  end

endmodule
