// ----------------------------------------------------------------------
// four_state_lane.sv
// Idle lane after reset, unknown control outputs
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_lane;

  localparam real EQ_HALF    = 0.442;
  localparam real ADC_HALF   = 0.442;
  localparam real ADC_OFFSET = 0.300;
  localparam int  RESET_CYCLES  = 20;
  localparam int  SETTLE_CYCLES = 10;
  localparam int  RUN_CYCLES    = 300;

  // ----------------------------------------------------------------------
  // Pins
  // ----------------------------------------------------------------------

  logic         eq_clk = 1'b0;
  logic         adc_clk = 1'b0;
  logic         eq_rst_n;
  logic         adc_rst_n;

  logic [6:0]   phs_data;
  logic         phs_valid;
  logic [21:0]  dec_data;
  logic         dec_valid;
  logic         st_valid;
  logic [63:0]  st_record;
  logic [7:0]   st_onu;
  logic         stat_words;
  logic [4:0]   stat_pre_err;
  logic         stat_no_record;
  logic         stat_overflow;
  logic         stat_underflow;
  logic         stat_drop;
  logic [1:0]   scan_out;

  // Payload inputs are unknown while their strobes are low.
  eq_lane dut (
    .eq_clk         (eq_clk),
    .eq_rst_n       (eq_rst_n),
    .adc_clk        (adc_clk),
    .adc_rst_n      (adc_rst_n),
    .smp_data       ('x),
    .smp_valid      (1'b0),
    .smp_first      (1'b0),
    .smp_phase      (7'd0),
    .phs_data       (phs_data),
    .phs_valid      (phs_valid),
    .dec_data       (dec_data),
    .dec_valid      (dec_valid),
    .ld_valid       (1'b0),
    .ld_record      ('x),
    .ld_onu         ('x),
    .ld_rate        (1'bx),
    .ld_pre         ('x),
    .ld_win         ('x),
    .end_valid      (1'b0),
    .end_onu        ('x),
    .end_win        ('x),
    .st_valid       (st_valid),
    .st_record      (st_record),
    .st_onu         (st_onu),
    .cfg_enable     (1'b1),
    .cfg_mu_train   (4'd3),
    .cfg_mu_track   (4'd7),
    .cfg_amp        (8'd40),
    .stat_words     (stat_words),
    .stat_pre_err   (stat_pre_err),
    .stat_no_record (stat_no_record),
    .stat_overflow  (stat_overflow),
    .stat_underflow (stat_underflow),
    .stat_drop      (stat_drop),
    .scan_en        (1'b0),
    .scan_in        ('x),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  always #EQ_HALF eq_clk = ~eq_clk;

  initial begin
    #ADC_OFFSET;
    forever #ADC_HALF adc_clk = ~adc_clk;
  end

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  int  control_unknown;
  int  data_unknown;
  bit  checking;
  bit  data_seen [16];

  // Each bit is compared on its own, since $isunknown on a concatenation
  // is not reliable in Icarus.
  function automatic int unknown_bits(input logic [63:0] value, input int width);
    int count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1)
        count++;
    end
    return count;
  endfunction

  // A data output (with an index) may be unknown while its strobe is
  // low, so it is reported once and does not fail the run.
  task automatic check(input string name, input logic [63:0] value, input int width, input int data_index = -1);
    int count = unknown_bits(value, width);
    if (count == 0)
      return;
    if (data_index < 0) begin
      if (control_unknown < 20)
        $display("UNKNOWN control %s (%0d bits) at %0t", name, count, $time);
      control_unknown++;
    end else begin
      if (!data_seen[data_index])
        $display("UNKNOWN data %s (%0d bits) at %0t", name, count, $time);
      data_seen[data_index] = 1'b1;
      data_unknown++;
    end
  endtask

  always @(negedge eq_clk) begin
    if (checking) begin
      check("phs_valid",      phs_valid,      1);
      check("dec_valid",      dec_valid,      1);
      check("st_valid",       st_valid,       1);
      check("stat_words",     stat_words,     1);
      check("stat_pre_err",   stat_pre_err,   5);
      check("stat_no_record", stat_no_record, 1);
      check("stat_overflow",  stat_overflow,  1);
      check("stat_underflow", stat_underflow, 1);
      check("stat_drop",      stat_drop,      1);
      check("phs_data",       phs_data,       7,  0);
      check("dec_data",       dec_data,       22, 1);
      check("st_record",      st_record,      64, 2);
      check("st_onu",         st_onu,         8,  3);
    end
  end

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  initial begin
    $timeformat(-9, 1, " ns", 0);
    eq_rst_n  = 1'b0;
    adc_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge eq_clk);
    #0.1;
    eq_rst_n  = 1'b1;
    adc_rst_n = 1'b1;

    repeat (SETTLE_CYCLES) @(posedge eq_clk);
    checking = 1'b1;
    repeat (RUN_CYCLES) @(posedge eq_clk);

    $display("FOUR_STATE eq_lane checked %0d cycles, %0d control and %0d data samples unknown",
             RUN_CYCLES, control_unknown, data_unknown);
    $finish;
  end

endmodule
