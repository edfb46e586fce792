// ----------------------------------------------------------------------
// eq_decision_bank.sv
// Decision registers at each column and the east bank
// ----------------------------------------------------------------------

module eq_decision_bank
  import eq_pkg::*;
(
  input  logic               eq_clk,
  input  logic               top_rst_n,
  input  logic [SYMBOLS-1:0] lane_data  [PORTS],
  input  logic [PORTS-1:0]   lane_valid,
  output logic [SYMBOLS-1:0] dec_data   [PORTS],
  output logic [PORTS-1:0]   dec_valid
);

  logic [SYMBOLS-1:0] column_data [PORTS];
  logic [PORTS-1:0]   column_valid;

  // column stage
  always_ff @(posedge eq_clk) begin
    if (!top_rst_n) begin
      column_valid <= '0;
    end else begin
      column_valid <= lane_valid;
    end
  end

  always_ff @(posedge eq_clk) begin
    for (int port = 0; port < PORTS; port++) begin
      column_data[port] <= lane_data[port];
    end
  end

  // east bank
  always_ff @(posedge eq_clk) begin
    if (!top_rst_n) begin
      dec_valid <= '0;
    end else begin
      dec_valid <= column_valid;
    end
  end

  always_ff @(posedge eq_clk) begin
    for (int port = 0; port < PORTS; port++) begin
      dec_data[port] <= column_data[port];
    end
  end

endmodule
