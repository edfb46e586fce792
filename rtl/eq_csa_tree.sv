// ----------------------------------------------------------------------
// eq_csa_tree.sv
// Carry-save reduction of rows by 3:2 levels
// ----------------------------------------------------------------------

module eq_csa_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8,
  parameter int LEFT  = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [LEFT-1:0][WIDTH-1:0] result
);

  // rows left after a number of 3:2 levels
  function automatic int rows_after(int levels);
    int remaining;
    remaining = ROWS;
    for (int level = 0; level < levels; level++) begin
      remaining = 2 * (remaining / 3) + remaining % 3;
    end
    return remaining;
  endfunction

  // levels until at most LEFT rows remain
  function automatic int tree_depth();
    int levels;
    levels = 0;
    for (int level = 0; level < 2 * ROWS; level++) begin
      if (rows_after(levels) > LEFT) begin
        levels++;
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_depth();

  // ----------------------------------------------------------------------
  // Levels
  // ----------------------------------------------------------------------

  // Each level takes the rows in groups of three, in order, so the caller
  // places rows of similar span next to each other. Carries beyond WIDTH
  // are dropped, as the sum is taken modulo 2^WIDTH.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);

    logic [COUNT-1:0][WIDTH-1:0] row;

    if (level == 0) begin : g_input
      assign row = rows;
    end else begin : g_reduce
      localparam int ABOVE  = rows_after(level - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;

        assign first  = g_level[level-1].row[3*group];
        assign second = g_level[level-1].row[3*group+1];
        assign third  = g_level[level-1].row[3*group+2];

        assign row[2*group]   = first ^ second ^ third;
        assign row[2*group+1] = {(first[WIDTH-2:0] & second[WIDTH-2:0])
                               | (first[WIDTH-2:0] & third[WIDTH-2:0])
                               | (second[WIDTH-2:0] & third[WIDTH-2:0]), 1'b0};
      end

      for (genvar rest = 0; rest < ABOVE % 3; rest++) begin : g_rest
        assign row[2*GROUPS+rest] = g_level[level-1].row[3*GROUPS+rest];
      end
    end
  end

  localparam int FINAL = rows_after(LEVELS);

  for (genvar index = 0; index < LEFT; index++) begin : g_result
    if (index < FINAL) begin : g_row
      assign result[index] = g_level[LEVELS].row[index];
    end else begin : g_empty
      assign result[index] = '0;
    end
  end

endmodule
