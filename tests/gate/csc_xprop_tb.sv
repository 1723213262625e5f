`timescale 1ns/1ps

module csc_xprop_tb;
  logic        clk;
  logic        rst_n;
  logic        hclk;
  logic        hresetn;
  logic [31:0] rx_tdata;
  logic        rx_tvalid;
  logic        rx_tready;
  logic        syn_strobe;
  logic        syn_ready;
  logic [63:0] syn_word;
  logic        syn_valid;
  logic [63:0] dop_tdata;
  logic        dop_tvalid;
  logic        dop_tready;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;
  logic [7:0]  scan_out;

  csc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .rx_tdata      (rx_tdata),
    .rx_tvalid     (rx_tvalid),
    .rx_tready     (rx_tready),
    .syn_strobe    (syn_strobe),
    .syn_ready     (syn_ready),
    .syn_word      (syn_word),
    .syn_valid     (syn_valid),
    .dop_tdata     (dop_tdata),
    .dop_tvalid    (dop_tvalid),
    .dop_tready    (dop_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd3),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #4.3475 clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #1.9;
    forever #6.25 hclk = ~hclk;
  end

  // control outputs, sampled at every clock edge once both resets are released
  logic running;
  int   samples;
  int   unknown;

  wire [13:0] control = {syn_valid, dop_tvalid, rx_tready, ahb_hreadyout, ahb_hresp, irq, scan_out};

  always @(clk or hclk) begin
    if (running) begin
      samples++;
      if ($isunknown(control)) begin
        unknown++;
        if (unknown <= 5) begin
          $error("%t unknown control output: syn_valid %b dop_tvalid %b rx_tready %b hreadyout %b hresp %b irq %b scan_out %b",
                 $realtime, syn_valid, dop_tvalid, rx_tready, ahb_hreadyout, ahb_hresp, irq, scan_out);
        end
      end
    end
  end

  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] data);
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    @(posedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= data;
    for (int wait_cycle = 0; wait_cycle < 100 && ahb_hreadyout !== 1'b1; wait_cycle++) begin
      @(posedge hclk);
    end
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge hclk);
    end
  endtask

  initial begin
    running = 1'b0;
    samples = 0;
    unknown = 0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    rx_tdata = '0;
    rx_tvalid = 1'b0;
    syn_strobe = 1'b0;
    syn_ready = 1'b0;
    dop_tready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;

    // both resets held well past their minimum length
    #200;
    @(posedge hclk);
    hresetn <= 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    running = 1'b1;

    // idle, then register traffic and port activity while no frame runs
    repeat (800) @(posedge clk);
    transfer(1'b0, 16'h000, 32'd0);
    transfer(1'b1, 16'h014, 32'h3F);
    transfer(1'b0, 16'h00C, 32'd0);
    transfer(1'b1, 16'h004, 32'h6);
    transfer(1'b0, 16'h0FC, 32'd0);
    transfer(1'b0, 16'h102, 32'd0);
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(posedge clk);
      rx_tvalid <= cycle[0];
      rx_tdata <= {cycle[15:0], ~cycle[15:0]};
      syn_strobe <= cycle % 50 == 7;
      dop_tready <= cycle[2];
    end
    repeat (100) @(posedge clk);

    if (unknown == 0 && samples > 0) begin
      $display("XPROP PASS: %0d samples of the control outputs after reset", samples);
    end else begin
      $error("XPROP FAIL: %0d of %0d samples unknown", unknown, samples);
    end
    $finish;
  end
endmodule
