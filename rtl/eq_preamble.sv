// ----------------------------------------------------------------------
// eq_preamble.sv
// Preamble position and step size of each word
// ----------------------------------------------------------------------

module eq_preamble
  import eq_pkg::*;
(
  input  logic                clk,

  // word entering the equalizer
  input  logic                in_valid,
  input  logic                in_first,
  input  logic [PRE_BITS-1:0] in_pre,
  input  logic [3:0]          in_mu_train,
  input  logic [3:0]          in_mu_track,

  // the same word's place in the preamble
  output logic                pre_first,    // position 0 lies in the preamble
  output logic                pre_rest,     // positions 1 to 21 lie in the preamble
  output logic [6:0]          prbs_state,   // state at burst symbol 22j
  output logic [3:0]          mu
);

  // ----------------------------------------------------------------------
  // Word count against P
  // ----------------------------------------------------------------------

  // words_left is P - j of the next word, until past_preamble is set
  logic [PRE_BITS-1:0] words_left;
  logic                past_preamble;
  logic [PRE_BITS-1:0] word_left;
  logic                word_past;

  assign word_left = in_first ? in_pre : words_left;
  assign word_past = in_first ? 1'b0 : past_preamble;

  assign pre_first = !word_past;
  assign pre_rest  = !word_past && word_left != '0;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      words_left    <= word_left - PRE_BITS'(pre_rest);
      past_preamble <= !pre_rest;
    end
  end

  // ----------------------------------------------------------------------
  // Reference sequence
  // ----------------------------------------------------------------------

  logic [6:0]  prbs_next;
  logic [28:0] prbs_ahead;

  assign prbs_state = in_first ? 7'h7f : prbs_next;

  eq_prbs #(
    .LENGTH (29)
  ) u_prbs (
    .state         (prbs_state),
    .sequence_bits (prbs_ahead)
  );

  // state at burst symbol 22j + 22
  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int i = 0; i < 7; i++) begin
        prbs_next[6-i] <= prbs_ahead[SYMBOLS+i];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Step size
  // ----------------------------------------------------------------------

  logic [3:0] mu_train;
  logic [3:0] mu_track;

  always_ff @(posedge clk) begin
    if (in_valid && in_first) begin
      mu_train <= in_mu_train;
      mu_track <= in_mu_track;
    end
  end

  assign mu = pre_rest ? (in_first ? in_mu_train : mu_train)
                       : (in_first ? in_mu_track : mu_track);

endmodule
