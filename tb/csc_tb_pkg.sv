package csc_tb_pkg;

  typedef struct {
    logic [15:0] addr;
    logic        write;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [31:0] wdata;
    int          id;
  } request_t;

  typedef struct {
    logic [31:0] rdata;
    logic        error;
    logic        aborted;
    int          waits;
    longint      start_cycle;
  } result_t;

  typedef struct {
    int          count;
    logic        noise;
    logic [15:0] i;
    logic [15:0] q;
  } segment_t;

  typedef struct {
    int   gap;
    logic listen;
  } strobe_t;

endpackage
