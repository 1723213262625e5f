module csc_tb_ahb
  import csc_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  localparam int RESULTS = 4096;

  request_t requests[$];
  result_t  results[RESULTS];

  int     issued;
  int     finished;
  longint cycle;

  // let the reset task release hresetn and start a transfer at the same edge
  logic   release_armed;

  request_t address_request;
  logic     address_busy;
  request_t data_request;
  logic     data_busy;
  int       data_waits;
  longint   data_start;

  assign hready = hreadyout;
  assign hburst = 3'b000;
  assign hprot = 4'b0011;

  initial begin
    issued = 0;
    finished = 0;
    cycle = 0;
    release_armed = 1'b0;
    address_busy = 1'b0;
    data_busy = 1'b0;
    data_waits = 0;
    data_start = 0;
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  task automatic finish_request(input request_t request, input logic [31:0] rdata, input logic error,
                                input logic aborted, input int waits, input longint start_cycle);
    result_t result;
    result.rdata = rdata;
    result.error = error;
    result.aborted = aborted;
    result.waits = waits;
    result.start_cycle = start_cycle;
    results[request.id % RESULTS] = result;
    finished = finished + 1;
  endtask

  task automatic drive_idle();
    hsel <= 1'b0;
    htrans <= IDLE;
    hwrite <= 1'b0;
    hsize <= 3'd2;
  endtask

  always @(posedge hclk or negedge hresetn) begin
    cycle = cycle + 1;

    // the fabric goes idle in reset and the transfers in flight end unanswered
    if (!hresetn && !release_armed) begin
      if (data_busy) begin
        finish_request(data_request, '0, 1'b0, 1'b1, data_waits, data_start);
      end
      if (address_busy) begin
        finish_request(address_request, '0, 1'b0, 1'b1, 0, cycle);
      end
      data_busy = 1'b0;
      address_busy = 1'b0;
      drive_idle();
    end else begin
      release_armed = 1'b0;
      if (hreadyout === 1'b1) begin
        if (data_busy) begin
          finish_request(data_request, hrdata, hresp, 1'b0, data_waits, data_start);
        end
        data_busy = address_busy;
        data_request = address_request;
        data_waits = 0;
        data_start = cycle;
        if (address_busy) begin
          hwdata <= address_request.wdata;
        end
        address_busy = 1'b0;
        if (requests.size() > 0) begin
          address_request = requests.pop_front();
          address_busy = 1'b1;
          hsel <= 1'b1;
          haddr <= address_request.addr;
          htrans <= address_request.trans;
          hwrite <= address_request.write;
          hsize <= address_request.size;
        end else begin
          drive_idle();
        end
      end else if (data_busy) begin
        data_waits = data_waits + 1;
      end
    end
  end

  // queueing

  function automatic int post(input logic [15:0] addr, input logic write, input logic [31:0] wdata,
                              input logic [2:0] size = 3'd2, input logic [1:0] trans = NONSEQ);
    request_t request;
    request.addr = addr;
    request.write = write;
    request.size = size;
    request.trans = trans;
    request.wdata = wdata;
    request.id = issued;
    issued = issued + 1;
    requests.push_back(request);
    return request.id;
  endfunction

  task automatic wait_for(input int id);
    while (finished <= id) begin
      @(posedge hclk);
    end
  endtask

  task automatic flush();
    while (finished < issued) begin
      @(posedge hclk);
    end
  endtask

  function automatic result_t result_of(input int id);
    return results[id % RESULTS];
  endfunction

  // blocking accesses

  task automatic write(input logic [15:0] addr, input logic [31:0] data, output result_t result);
    int id;
    id = post(addr, 1'b1, data);
    wait_for(id);
    result = results[id % RESULTS];
  endtask

  task automatic read(input logic [15:0] addr, output result_t result);
    int id;
    id = post(addr, 1'b0, '0);
    wait_for(id);
    result = results[id % RESULTS];
  endtask

endmodule
