// ----------------------------------------------------------------------
// eq_lane.sv
// Lane partition of one port
// ----------------------------------------------------------------------

module eq_lane
  import eq_pkg::*;
(
  // clocks and resets
  input  logic                   eq_clk,
  input  logic                   eq_rst_n,
  input  logic                   adc_clk,
  input  logic                   adc_rst_n,

  // samples
  input  logic [WORD_BITS-1:0]   smp_data,
  input  logic                   smp_valid,
  input  logic                   smp_first,
  input  logic [PHASE_BITS-1:0]  smp_phase,

  // timing phase
  output logic [PHASE_BITS-1:0]  phs_data,
  output logic                   phs_valid,

  // decisions
  output logic [SYMBOLS-1:0]     dec_data,
  output logic                   dec_valid,

  // records
  input  logic                   ld_valid,
  input  logic [RECORD_BITS-1:0] ld_record,
  input  logic [ONU_BITS-1:0]    ld_onu,
  input  logic                   ld_rate,
  input  logic [PRE_BITS-1:0]    ld_pre,
  input  logic [WIN_BITS-1:0]    ld_win,
  input  logic                   end_valid,
  input  logic [ONU_BITS-1:0]    end_onu,
  input  logic [WIN_BITS-1:0]    end_win,
  output logic                   st_valid,
  output logic [RECORD_BITS-1:0] st_record,
  output logic [ONU_BITS-1:0]    st_onu,

  // control
  input  logic                   cfg_enable,
  input  logic [3:0]             cfg_mu_train,
  input  logic [3:0]             cfg_mu_track,
  input  logic [7:0]             cfg_amp,

  // events
  output logic                   stat_words,
  output logic [4:0]             stat_pre_err,
  output logic                   stat_no_record,
  output logic                   stat_overflow,
  output logic                   stat_underflow,
  output logic                   stat_drop,

  // scan
  input  logic                   scan_en,
  input  logic [1:0]             scan_in,
  output logic [1:0]             scan_out
);

  // ----------------------------------------------------------------------
  // Reset
  // ----------------------------------------------------------------------

  // third matched stage of the eq_clk reset
  logic rst_n;

  always_ff @(posedge eq_clk) begin
    rst_n <= eq_rst_n;
  end

  // ----------------------------------------------------------------------
  // Elastic buffer
  // ----------------------------------------------------------------------

  logic                  entry_valid;
  logic                  entry_first;
  logic                  entry_end;
  logic                  first_ahead;
  logic [PHASE_BITS-1:0] entry_phase;
  logic [WORD_BITS-1:0]  entry_data;
  logic                  burst_cut;

  eq_elastic_buffer u_elastic_buffer (
    .adc_clk        (adc_clk),
    .adc_rst_n      (adc_rst_n),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .smp_first      (smp_first),
    .smp_phase      (smp_phase),
    .eq_clk         (eq_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .entry_valid    (entry_valid),
    .entry_first    (entry_first),
    .entry_end      (entry_end),
    .first_ahead    (first_ahead),
    .entry_phase    (entry_phase),
    .entry_data     (entry_data),
    .burst_cut      (burst_cut),
    .stat_overflow  (stat_overflow),
    .stat_underflow (stat_underflow)
  );

  // ----------------------------------------------------------------------
  // Word packer
  // ----------------------------------------------------------------------

  logic                         head_rate;
  logic [PRE_BITS-1:0]          head_pre;
  logic [TAP_BITS*FFE_TAPS-1:0] head_taps;
  logic [TAP_BITS-1:0]          head_b;
  logic                         burst_apply;
  logic                         burst_busy;
  logic                         burst_finish;
  logic [PHASE_BITS-1:0]        burst_phase;
  logic                         in_valid;
  logic                         in_first;
  logic                         in_last;
  logic [WORD_BITS-1:0]         in_sym;
  logic [SYMBOLS-1:0]           in_real;
  logic [47:0]                  in_taps;
  logic [7:0]                   in_b;
  logic [5:0]                   in_pre;
  logic [3:0]                   in_mu_train;
  logic [3:0]                   in_mu_track;
  logic [7:0]                   in_amp;

  eq_word_packer u_word_packer (
    .clk          (eq_clk),
    .rst_n        (rst_n),
    .entry_valid  (entry_valid),
    .entry_first  (entry_first),
    .entry_end    (entry_end),
    .first_ahead  (first_ahead),
    .entry_phase  (entry_phase),
    .entry_data   (entry_data),
    .burst_cut    (burst_cut),
    .cfg_enable   (cfg_enable),
    .cfg_mu_train (cfg_mu_train),
    .cfg_mu_track (cfg_mu_track),
    .cfg_amp      (cfg_amp),
    .head_rate    (head_rate),
    .head_pre     (head_pre),
    .head_taps    (head_taps),
    .head_b       (head_b),
    .burst_apply  (burst_apply),
    .burst_busy   (burst_busy),
    .burst_finish (burst_finish),
    .burst_phase  (burst_phase),
    .in_valid     (in_valid),
    .in_first     (in_first),
    .in_last      (in_last),
    .in_sym       (in_sym),
    .in_real      (in_real),
    .in_taps      (in_taps),
    .in_b         (in_b),
    .in_pre       (in_pre),
    .in_mu_train  (in_mu_train),
    .in_mu_track  (in_mu_track),
    .in_amp       (in_amp)
  );

  // ----------------------------------------------------------------------
  // Equalizer
  // ----------------------------------------------------------------------

  logic               out_valid;
  logic               out_first;
  logic               out_last;
  logic [SYMBOLS-1:0] out_dec;
  logic [SYMBOLS-1:0] out_real;
  logic               snap_valid;
  logic [47:0]        snap_taps;
  logic [7:0]         snap_b;

  eq_equalizer u_equalizer (
    .clk         (eq_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_last     (in_last),
    .in_sym      (in_sym),
    .in_real     (in_real),
    .in_taps     (in_taps),
    .in_b        (in_b),
    .in_pre      (in_pre),
    .in_mu_train (in_mu_train),
    .in_mu_track (in_mu_track),
    .in_amp      (in_amp),
    .out_valid   (out_valid),
    .out_first   (out_first),
    .out_last    (out_last),
    .out_dec     (out_dec),
    .out_real    (out_real),
    .out_pre_err (stat_pre_err),
    .snap_valid  (snap_valid),
    .snap_taps   (snap_taps),
    .snap_b      (snap_b)
  );

  // ----------------------------------------------------------------------
  // Decision output
  // ----------------------------------------------------------------------

  eq_decision_output u_decision_output (
    .clk        (eq_clk),
    .rst_n      (rst_n),
    .out_valid  (out_valid),
    .out_first  (out_first),
    .out_last   (out_last),
    .out_dec    (out_dec),
    .out_real   (out_real),
    .dec_valid  (dec_valid),
    .dec_data   (dec_data),
    .stat_words (stat_words)
  );

  // ----------------------------------------------------------------------
  // Record port
  // ----------------------------------------------------------------------

  eq_record_port u_record_port (
    .clk            (eq_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ld_valid       (ld_valid),
    .ld_record      (ld_record),
    .ld_onu         (ld_onu),
    .ld_rate        (ld_rate),
    .ld_pre         (ld_pre),
    .ld_win         (ld_win),
    .end_valid      (end_valid),
    .end_onu        (end_onu),
    .end_win        (end_win),
    .st_valid       (st_valid),
    .st_record      (st_record),
    .st_onu         (st_onu),
    .burst_apply    (burst_apply),
    .burst_busy     (burst_busy),
    .burst_finish   (burst_finish),
    .burst_phase    (burst_phase),
    .head_rate      (head_rate),
    .head_pre       (head_pre),
    .head_taps      (head_taps),
    .head_b         (head_b),
    .snap_valid     (snap_valid),
    .snap_taps      (snap_taps),
    .snap_b         (snap_b),
    .phs_data       (phs_data),
    .phs_valid      (phs_valid),
    .stat_drop      (stat_drop),
    .stat_no_record (stat_no_record)
  );

  // ----------------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------------

  // chains are stitched by the flow after placement
  assign scan_out = '0;

endmodule
