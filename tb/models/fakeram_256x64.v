// ----------------------------------------------------------------------
// fakeram_256x64.v
// Behavioural SRAM with arbitrary power-up contents
// ----------------------------------------------------------------------

module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:255];

  integer i;

  // contents are arbitrary at power-up
  initial begin
    for (i = 0; i < 256; i = i + 1)
      mem[i] = {$urandom, $urandom};
    rd_out = {$urandom, $urandom};
  end

  // A write replaces the word and the read port returns the old one. With
  // ce_in low the output is random, so nothing may rely on it holding.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else
      rd_out <= {$urandom, $urandom};
  end

endmodule
