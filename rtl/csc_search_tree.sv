module csc_search_tree #(
  parameter int INPUTS = 8,
  parameter int WIDTH = 11
) (
  input  logic                 clk,
  input  logic [8*INPUTS-1:0]  scores,
  output logic [WIDTH-1:0]     total
);

  localparam int LEVELS = $clog2(INPUTS);

  logic [WIDTH-1:0] node [LEVELS+1][INPUTS];

  for (genvar i = 0; i < INPUTS; i++) begin : g_leaf
    assign node[0][i] = WIDTH'(scores[8*i +: 8]);
  end

  // a register after every second level and after the last
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int SOURCES = (INPUTS + (1 << (level - 1)) - 1) >> (level - 1);
    localparam int NODES = (INPUTS + (1 << level) - 1) >> level;

    for (genvar j = 0; j < NODES; j++) begin : g_node
      logic [WIDTH-1:0] pair;

      if (2 * j + 1 < SOURCES) begin : g_add
        assign pair = node[level-1][2*j] + node[level-1][2*j+1];
      end else begin : g_pass
        assign pair = node[level-1][2*j];
      end

      if (level % 2 == 0 || level == LEVELS) begin : g_reg
        always_ff @(posedge clk) begin
          node[level][j] <= pair;
        end
      end else begin : g_wire
        assign node[level][j] = pair;
      end
    end
  end

  assign total = node[LEVELS][0];

endmodule
