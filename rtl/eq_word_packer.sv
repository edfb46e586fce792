// ----------------------------------------------------------------------
// eq_word_packer.sv
// Burst framing and rate packing into equalizer words
// ----------------------------------------------------------------------

module eq_word_packer
  import eq_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // elastic buffer
  input  logic                         entry_valid,
  input  logic                         entry_first,
  input  logic                         entry_end,
  input  logic                         first_ahead,
  input  logic [PHASE_BITS-1:0]        entry_phase,
  input  logic [WORD_BITS-1:0]         entry_data,
  input  logic                         burst_cut,

  // lane control
  input  logic                         cfg_enable,
  input  logic [3:0]                   cfg_mu_train,
  input  logic [3:0]                   cfg_mu_track,
  input  logic [7:0]                   cfg_amp,

  // head of the record stage
  input  logic                         head_rate,
  input  logic [PRE_BITS-1:0]          head_pre,
  input  logic [TAP_BITS*FFE_TAPS-1:0] head_taps,
  input  logic [TAP_BITS-1:0]          head_b,
  output logic                         burst_apply,
  output logic                         burst_busy,
  output logic                         burst_finish,
  output logic [PHASE_BITS-1:0]        burst_phase,

  // equalizer input register
  output logic                         in_valid,
  output logic                         in_first,
  output logic                         in_last,
  output logic [WORD_BITS-1:0]         in_sym,
  output logic [SYMBOLS-1:0]           in_real,
  output logic [47:0]                  in_taps,
  output logic [7:0]                   in_b,
  output logic [5:0]                   in_pre,
  output logic [3:0]                   in_mu_train,
  output logic [3:0]                   in_mu_track,
  output logic [7:0]                   in_amp
);

  localparam int HALF_BITS  = HALF_SYMBOLS * SAMPLE_BITS;
  localparam int TAPS_WIDTH = TAP_BITS * FFE_TAPS;

  // ----------------------------------------------------------------------
  // Control inputs
  // ----------------------------------------------------------------------

  // registered once, since they come from the top and only matter at a
  // burst's first word
  logic       enable;
  logic [3:0] mu_train;
  logic [3:0] mu_track;
  logic [7:0] amp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= cfg_enable;
    end
  end

  always_ff @(posedge clk) begin
    mu_train <= cfg_mu_train;
    mu_track <= cfg_mu_track;
    amp      <= cfg_amp;
  end

  // ----------------------------------------------------------------------
  // Burst framing
  // ----------------------------------------------------------------------

  logic in_burst;
  logic discard;
  logic half_rate;
  logic first_pending;
  logic held_valid;
  logic data_word;
  logic start;
  logic accept;
  logic ending;
  logic closing;
  logic rate_now;
  logic hold;
  logic emit;

  assign data_word   = entry_valid & !entry_end;
  assign start       = data_word & entry_first & !in_burst;
  assign burst_apply = start & enable;
  assign accept      = burst_apply | (data_word & in_burst & !discard);
  assign ending      = (entry_valid & entry_end) | burst_cut;
  assign closing     = in_burst & !discard & ending;
  assign rate_now    = start ? head_rate : half_rate;
  assign hold        = accept & rate_now & !held_valid;
  assign emit        = (accept & !hold) | closing;

  // Busy when a burst is read in the next cycle, because the record port
  // decides a phase strobe a cycle before it rises.
  assign burst_busy   = first_ahead | start | (in_burst & !ending);
  assign burst_finish = closing;

  // A first word inside a burst is taken as data, since only an overflow
  // can lose the end entry that would have come before it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_burst      <= 1'b0;
      discard       <= 1'b0;
      half_rate     <= 1'b0;
      first_pending <= 1'b0;
      held_valid    <= 1'b0;
    end else begin
      if (start) begin
        in_burst  <= 1'b1;
        discard   <= !enable;
        half_rate <= head_rate;
      end else if (in_burst && ending) begin
        in_burst <= 1'b0;
      end

      if (emit) begin
        first_pending <= 1'b0;
      end else if (burst_apply) begin
        first_pending <= 1'b1;
      end

      if (hold) begin
        held_valid <= 1'b1;
      end else if (emit) begin
        held_valid <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Half word and phase
  // ----------------------------------------------------------------------

  // held_sym follows every entry until a half word is held
  logic [HALF_BITS-1:0] held_sym;

  always_ff @(posedge clk) begin
    if (entry_valid && !held_valid) begin
      held_sym <= entry_data[HALF_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      burst_phase <= entry_phase;
    end
  end

  // ----------------------------------------------------------------------
  // Equalizer word
  // ----------------------------------------------------------------------

  logic real_low;
  logic real_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid  <= 1'b0;
      in_first  <= 1'b0;
      in_last   <= 1'b0;
      real_low  <= 1'b0;
      real_high <= 1'b0;
    end else begin
      in_valid <= emit;
      if (emit) begin
        in_first  <= start | first_pending;
        in_last   <= closing;
        real_low  <= !closing | held_valid;
        real_high <= !closing;
      end
    end
  end

  // pad and flush symbols are zero
  always_ff @(posedge clk) begin
    if (closing) begin
      in_sym <= {(WORD_BITS - HALF_BITS)'(0), held_valid ? held_sym : HALF_BITS'(0)};
    end else if (emit && rate_now) begin
      in_sym <= {entry_data[HALF_BITS-1:0], held_sym};
    end else if (emit) begin
      in_sym <= entry_data;
    end
  end

  assign in_real = {{HALF_SYMBOLS{real_high}}, {(SYMBOLS - HALF_SYMBOLS){real_low}}};

  // ----------------------------------------------------------------------
  // Burst parameters
  // ----------------------------------------------------------------------

  logic [TAPS_WIDTH-1:0] taps;

  always_ff @(posedge clk) begin
    if (burst_apply) begin
      taps        <= head_taps;
      in_b        <= head_b;
      in_pre      <= head_pre;
      in_mu_train <= mu_train;
      in_mu_track <= mu_track;
      in_amp      <= amp;
    end
  end

  assign in_taps = 48'(taps);

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

`ifndef SYNTHESIS
  // The checks start three cycles after a reset, so that no $past
  // reaches back over it: from a random start the top's reset
  // synchronizer may pulse rst_n low for a cycle before the real reset,
  // over registers that hold power-up values (the top's gate simulation,
  // where the lane runs as RTL).
  logic       reset_seen = 1'b0;
  logic [1:0] settled    = 2'd0;
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      settled    <= 2'd0;
    end else if (reset_seen && settled != 2'd3) begin
      settled <= settled + 2'd1;
    end
  end
  wire checking = reset_seen && settled == 2'd3;

  assert property (@(posedge clk) disable iff (!rst_n || !checking) !(entry_valid && burst_cut));
  assert property (@(posedge clk) disable iff (!rst_n || !checking) !start || !held_valid);
`endif

endmodule
