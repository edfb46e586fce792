// ----------------------------------------------------------------------
// eq_ffe.sv
// Parallel feed-forward equalizer over one word
// ----------------------------------------------------------------------

module eq_ffe
  import eq_pkg::*;
(
  input  logic                              clk,
  input  logic                              scan_en,

  // word and taps at entry
  input  logic                              in_valid,
  input  logic                              in_first,
  input  logic [WORD_BITS-1:0]              in_sym,
  input  logic [FFE_TAPS-1:0][TAP_BITS-1:0] entry_taps,

  // equalized symbols, three cycles after entry
  output logic [SYMBOLS-1:0][10:0]          y
);

  localparam int HISTORY   = FFE_TAPS - 1;
  localparam int SPAN      = HISTORY + SYMBOLS;
  localparam int LOW_BITS  = 10;
  localparam int HIGH_BITS = 11;
  localparam int SUM_BITS  = 15;
  localparam int ROWS      = 2 * FFE_TAPS + 1;

  // Each row enters the tree with its sign bit inverted, which adds
  // 2^(MSB) to it. The sum of those offsets is taken back here once.
  localparam logic [SUM_BITS-1:0] SIGN_OFFSET =
    SUM_BITS'(-FFE_TAPS * ((1 << (LOW_BITS - 1)) + (1 << (HIGH_BITS + 1))));

  // ----------------------------------------------------------------------
  // Stage 1: sample digits and tap multiples
  // ----------------------------------------------------------------------

  // Each sample is split as x = 4 * high + low, with low unsigned (0 to 3)
  // and high signed (-4 to 3), and each digit is kept one-hot.
  // low_digit:  bit 0 = 1, bit 1 = 2, bit 2 = 3
  // high_digit: bits 0 to 2 = +1 to +3, bits 3 to 6 = -1 to -4
  logic [SYMBOLS-1:0][2:0] low_digit;
  logic [SYMBOLS-1:0][6:0] high_digit;

  for (genvar i = 0; i < SYMBOLS; i++) begin : g_sample
    logic [1:0] low;
    logic [2:0] high;

    assign low  = in_sym[SAMPLE_BITS*i +: 2];
    assign high = in_sym[SAMPLE_BITS*i+2 +: 3];

    assign low_digit[i]  = {low == 2'd3, low == 2'd2, low == 2'd1};
    assign high_digit[i] = {high == 3'b100, high == 3'b101, high == 3'b110, high == 3'b111,
                            high == 3'b011, high == 3'b010, high == 3'b001};
  end

  // odd multiples of each tap; even ones are shifts
  logic [FFE_TAPS-1:0][8:0] entry_negative;
  logic [FFE_TAPS-1:0][9:0] entry_triple;
  logic [FFE_TAPS-1:0][9:0] entry_negative_triple;

  for (genvar k = 0; k < FFE_TAPS; k++) begin : g_multiple
    logic signed [9:0] tap;

    assign tap = 10'($signed(entry_taps[k]));

    assign entry_negative[k]        = 9'(-tap);
    assign entry_triple[k]          = tap + (tap <<< 1);
    assign entry_negative_triple[k] = -tap - (tap <<< 1);
  end

  // stage 1 loads only with a word
  logic word_clk;

  eq_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  // Samples 0 to HISTORY-1 are the end of the previous word of the
  // burst, and zero at a first word.
  logic [SPAN-1:0][2:0]              low_select;
  logic [SPAN-1:0][6:0]              high_select;
  logic [FFE_TAPS-1:0][TAP_BITS-1:0] single;
  logic [FFE_TAPS-1:0][8:0]          negative;
  logic [FFE_TAPS-1:0][9:0]          triple;
  logic [FFE_TAPS-1:0][9:0]          negative_triple;

  always_ff @(posedge word_clk) begin
    low_select      <= {low_digit, in_first ? '0 : low_select[SPAN-1 -: HISTORY]};
    high_select     <= {high_digit, in_first ? '0 : high_select[SPAN-1 -: HISTORY]};
    single          <= entry_taps;
    negative        <= entry_negative;
    triple          <= entry_triple;
    negative_triple <= entry_negative_triple;
  end

  // ----------------------------------------------------------------------
  // Stage 2: partial products and carry-save sums
  // ----------------------------------------------------------------------

  logic [SYMBOLS-1:0][SUM_BITS-1:0] partial_sum;
  logic [SYMBOLS-1:0][SUM_BITS-1:0] partial_carry;

  for (genvar position = 0; position < SYMBOLS; position++) begin : g_position
    logic [ROWS-1:0][SUM_BITS-1:0] rows;
    logic [1:0][SUM_BITS-1:0]      tree;

    for (genvar k = 0; k < FFE_TAPS; k++) begin : g_tap
      localparam int SAMPLE = HISTORY + position - k;

      logic [LOW_BITS-1:0]  low_row;
      logic [HIGH_BITS-1:0] high_row;

      // one-hot selection of a multiple
      assign low_row = ({LOW_BITS{low_select[SAMPLE][0]}} & LOW_BITS'($signed(single[k])))
                     | ({LOW_BITS{low_select[SAMPLE][1]}} & LOW_BITS'($signed({single[k], 1'b0})))
                     | ({LOW_BITS{low_select[SAMPLE][2]}} & triple[k]);

      assign high_row = ({HIGH_BITS{high_select[SAMPLE][0]}} & HIGH_BITS'($signed(single[k])))
                      | ({HIGH_BITS{high_select[SAMPLE][1]}} & HIGH_BITS'($signed({single[k], 1'b0})))
                      | ({HIGH_BITS{high_select[SAMPLE][2]}} & HIGH_BITS'($signed(triple[k])))
                      | ({HIGH_BITS{high_select[SAMPLE][3]}} & HIGH_BITS'($signed(negative[k])))
                      | ({HIGH_BITS{high_select[SAMPLE][4]}} & HIGH_BITS'($signed({negative[k], 1'b0})))
                      | ({HIGH_BITS{high_select[SAMPLE][5]}} & HIGH_BITS'($signed(negative_triple[k])))
                      | ({HIGH_BITS{high_select[SAMPLE][6]}} & {negative[k], 2'b00});

      // low rows at weight 1, high rows at weight 4
      assign rows[k]            = {{(SUM_BITS - LOW_BITS){1'b0}}, ~low_row[LOW_BITS-1], low_row[LOW_BITS-2:0]};
      assign rows[FFE_TAPS + k] = {{(SUM_BITS - HIGH_BITS - 2){1'b0}}, ~high_row[HIGH_BITS-1], high_row[HIGH_BITS-2:0], 2'b00};
    end

    assign rows[ROWS-1] = SIGN_OFFSET;

    eq_csa_tree #(
      .ROWS  (ROWS),
      .WIDTH (SUM_BITS)
    ) u_tree (
      .rows   (rows),
      .result (tree)
    );

    always_ff @(posedge clk) begin
      partial_sum[position]   <= tree[0];
      partial_carry[position] <= tree[1];
    end
  end

  // ----------------------------------------------------------------------
  // Stage 3: y = floor(sum / 16)
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int position = 0; position < SYMBOLS; position++) begin
      y[position] <= 11'((partial_sum[position] + partial_carry[position]) >> 4);
    end
  end

endmodule
