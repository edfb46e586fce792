// ----------------------------------------------------------------------
// eq_bit_count.sv
// Count of set bits over two cycles
// ----------------------------------------------------------------------

module eq_bit_count #(
  parameter int BITS       = 22,
  parameter int COUNT_BITS = 5,
  parameter int EARLY_ROWS = 7
) (
  input  logic                  clk,
  input  logic [BITS-1:0]       bits,
  output logic [COUNT_BITS-1:0] count     // of the bits of the previous cycle
);

  // first levels of the tree, before the register
  logic [BITS-1:0][COUNT_BITS-1:0]       rows;
  logic [EARLY_ROWS-1:0][COUNT_BITS-1:0] early;
  logic [EARLY_ROWS-1:0][COUNT_BITS-1:0] partial;

  for (genvar index = 0; index < BITS; index++) begin : g_bit
    assign rows[index] = {{(COUNT_BITS - 1){1'b0}}, bits[index]};
  end

  eq_csa_tree #(
    .ROWS  (BITS),
    .WIDTH (COUNT_BITS),
    .LEFT  (EARLY_ROWS)
  ) u_early (
    .rows   (rows),
    .result (early)
  );

  always_ff @(posedge clk) begin
    partial <= early;
  end

  // remaining levels and the carry-propagate add
  logic [1:0][COUNT_BITS-1:0] late;

  eq_csa_tree #(
    .ROWS  (EARLY_ROWS),
    .WIDTH (COUNT_BITS),
    .LEFT  (2)
  ) u_late (
    .rows   (partial),
    .result (late)
  );

  assign count = late[0] + late[1];

endmodule
