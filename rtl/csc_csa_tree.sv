module csc_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // every level turns each group of three rows into two
  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN = rows_at(level);
    localparam int GROUPS = IN / 3;
    localparam int OUT = IN - GROUPS;

    logic [WIDTH-1:0] current [IN];
    logic [WIDTH-1:0] next [OUT];

    for (genvar row = 0; row < IN; row++) begin : g_in
      if (level == 0) begin : g_rows
        assign current[row] = rows[row];
      end else begin : g_previous
        assign current[row] = g_level[level-1].next[row];
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;
      assign a = current[3*group];
      assign b = current[3*group+1];
      assign c = current[3*group+2];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign next[2*group] = a ^ b ^ c;
      assign next[2*group+1] = {majority, 1'b0};
    end

    for (genvar rest = 3 * GROUPS; rest < IN; rest++) begin : g_pass
      assign next[rest-GROUPS] = current[rest];
    end
  end

  assign sum = g_level[LEVELS-1].next[0];
  assign carry = g_level[LEVELS-1].next[1];

endmodule
