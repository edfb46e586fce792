// ----------------------------------------------------------------------
// eq_reference.sv
// Preamble reference bits of one word
// ----------------------------------------------------------------------

module eq_reference
  import eq_pkg::*;
(
  input  logic [6:0]         state,       // PRBS state at burst symbol 22j
  output logic [SYMBOLS-1:0] reference    // q(22j + p - 1) at position p
);

  logic [SYMBOLS-2:0] ahead;

  eq_prbs #(
    .LENGTH (SYMBOLS - 1)
  ) u_prbs (
    .state         (state),
    .sequence_bits (ahead)
  );

  // bit s-1 is bit s+6 XOR bit s
  assign reference = {ahead, state[6] ^ state[0]};

endmodule
