// ----------------------------------------------------------------------
// eq_prbs.sv
// PRBS-7 bits that follow a given state
// ----------------------------------------------------------------------

module eq_prbs #(
  parameter int LENGTH = 22
) (
  input  logic [6:0]        state,
  output logic [LENGTH-1:0] sequence_bits
);

  // x^7 + x^6 + 1: bit s+7 is bit s XOR bit s+1, and the state holds
  // bits s to s+6 from its most significant end.
  function automatic logic [LENGTH-1:0] expand(logic [6:0] start);
    logic [LENGTH-1:0] bits;
    for (int i = 0; i < 7; i++) begin
      bits[i] = start[6-i];
    end
    for (int i = 7; i < LENGTH; i++) begin
      bits[i] = bits[i-7] ^ bits[i-6];
    end
    return bits;
  endfunction

  assign sequence_bits = expand(state);

endmodule
