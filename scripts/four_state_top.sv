// ----------------------------------------------------------------------
// four_state_top.sv
// Idle top level after reset, unknown control outputs
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_top;

  localparam int  PORTS         = 8;
  localparam real EQ_HALF       = 0.442;
  localparam real MAC_HALF      = 0.643;
  localparam real HCLK_HALF     = 1.250;
  localparam int  RESET_CYCLES  = 40;
  localparam int  SETTLE_CYCLES = 20;
  localparam int  RUN_CYCLES    = 600;

  // ----------------------------------------------------------------------
  // Pins
  // ----------------------------------------------------------------------

  logic              eq_clk = 1'b0;
  logic              mac_clk = 1'b0;
  logic              hclk = 1'b0;
  logic [PORTS-1:0]  adc_clk = '0;
  logic              eq_rst_n;
  logic              mac_rst_n;
  logic              hresetn;
  logic [PORTS-1:0]  adc_rst_n;

  logic [6:0]        phs_data  [PORTS];
  logic [PORTS-1:0]  phs_valid;
  logic [21:0]       dec_data  [PORTS];
  logic [PORTS-1:0]  dec_valid;
  logic              grant_ready;
  logic              hreadyout;
  logic              hresp;
  logic [31:0]       hrdata;
  logic [15:0]       scan_out;

  // Payload inputs are unknown while their strobes are low, and the AHB
  // address phase is unknown while hsel is low.
  lantana_eq dut (
    .eq_clk      (eq_clk),
    .eq_rst_n    (eq_rst_n),

    .adc_clk0    (adc_clk[0]),
    .adc_rst0_n  (adc_rst_n[0]),
    .smp0_data   ('x),
    .smp0_valid  (1'b0),
    .smp0_first  (1'b0),
    .smp0_phase  (7'd0),
    .phs0_data   (phs_data[0]),
    .phs0_valid  (phs_valid[0]),
    .dec0_data   (dec_data[0]),
    .dec0_valid  (dec_valid[0]),

    .adc_clk1    (adc_clk[1]),
    .adc_rst1_n  (adc_rst_n[1]),
    .smp1_data   ('x),
    .smp1_valid  (1'b0),
    .smp1_first  (1'b0),
    .smp1_phase  (7'd0),
    .phs1_data   (phs_data[1]),
    .phs1_valid  (phs_valid[1]),
    .dec1_data   (dec_data[1]),
    .dec1_valid  (dec_valid[1]),

    .adc_clk2    (adc_clk[2]),
    .adc_rst2_n  (adc_rst_n[2]),
    .smp2_data   ('x),
    .smp2_valid  (1'b0),
    .smp2_first  (1'b0),
    .smp2_phase  (7'd0),
    .phs2_data   (phs_data[2]),
    .phs2_valid  (phs_valid[2]),
    .dec2_data   (dec_data[2]),
    .dec2_valid  (dec_valid[2]),

    .adc_clk3    (adc_clk[3]),
    .adc_rst3_n  (adc_rst_n[3]),
    .smp3_data   ('x),
    .smp3_valid  (1'b0),
    .smp3_first  (1'b0),
    .smp3_phase  (7'd0),
    .phs3_data   (phs_data[3]),
    .phs3_valid  (phs_valid[3]),
    .dec3_data   (dec_data[3]),
    .dec3_valid  (dec_valid[3]),

    .adc_clk4    (adc_clk[4]),
    .adc_rst4_n  (adc_rst_n[4]),
    .smp4_data   ('x),
    .smp4_valid  (1'b0),
    .smp4_first  (1'b0),
    .smp4_phase  (7'd0),
    .phs4_data   (phs_data[4]),
    .phs4_valid  (phs_valid[4]),
    .dec4_data   (dec_data[4]),
    .dec4_valid  (dec_valid[4]),

    .adc_clk5    (adc_clk[5]),
    .adc_rst5_n  (adc_rst_n[5]),
    .smp5_data   ('x),
    .smp5_valid  (1'b0),
    .smp5_first  (1'b0),
    .smp5_phase  (7'd0),
    .phs5_data   (phs_data[5]),
    .phs5_valid  (phs_valid[5]),
    .dec5_data   (dec_data[5]),
    .dec5_valid  (dec_valid[5]),

    .adc_clk6    (adc_clk[6]),
    .adc_rst6_n  (adc_rst_n[6]),
    .smp6_data   ('x),
    .smp6_valid  (1'b0),
    .smp6_first  (1'b0),
    .smp6_phase  (7'd0),
    .phs6_data   (phs_data[6]),
    .phs6_valid  (phs_valid[6]),
    .dec6_data   (dec_data[6]),
    .dec6_valid  (dec_valid[6]),

    .adc_clk7    (adc_clk[7]),
    .adc_rst7_n  (adc_rst_n[7]),
    .smp7_data   ('x),
    .smp7_valid  (1'b0),
    .smp7_first  (1'b0),
    .smp7_phase  (7'd0),
    .phs7_data   (phs_data[7]),
    .phs7_valid  (phs_valid[7]),
    .dec7_data   (dec_data[7]),
    .dec7_valid  (dec_valid[7]),

    .mac_clk     (mac_clk),
    .mac_rst_n   (mac_rst_n),
    .grant_valid (1'b0),
    .grant_ready (grant_ready),
    .grant_end   (1'bx),
    .grant_port  ('x),
    .grant_onu   ('x),
    .grant_rate  (1'bx),
    .grant_pre   ('x),

    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (1'b0),
    .haddr       ('x),
    .htrans      (2'b00),
    .hwrite      (1'bx),
    .hsize       ('x),
    .hwdata      ('x),
    .hready      (1'b1),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),

    .scan_en     (1'b0),
    .scan_in     ('x),
    .scan_out    (scan_out)
  );

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  always #EQ_HALF   eq_clk  = ~eq_clk;
  always #MAC_HALF  mac_clk = ~mac_clk;
  always #HCLK_HALF hclk    = ~hclk;

  // each sample clock with a phase of its own
  for (genvar port = 0; port < PORTS; port++) begin : g_adc
    initial begin
      #(0.05 + 0.1 * port);
      forever #EQ_HALF adc_clk[port] = ~adc_clk[port];
    end
  end

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  int  control_unknown;
  int  data_unknown;
  bit  checking;
  bit  data_seen [24];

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
      for (int port = 0; port < PORTS; port++) begin
        check($sformatf("phs%0d_valid", port), phs_valid[port], 1);
        check($sformatf("dec%0d_valid", port), dec_valid[port], 1);
        check($sformatf("phs%0d_data", port),  phs_data[port],  7,  port);
        check($sformatf("dec%0d_data", port),  dec_data[port],  22, PORTS + port);
      end
    end
  end

  always @(negedge mac_clk) begin
    if (checking)
      check("grant_ready", grant_ready, 1);
  end

  always @(negedge hclk) begin
    if (checking) begin
      check("hreadyout", hreadyout, 1);
      check("hresp",     hresp,     1);
      check("hrdata",    hrdata,    32, 2 * PORTS);
    end
  end

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  // Resets are released one domain at a time, the eq_clk reset last.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    eq_rst_n  = 1'b0;
    mac_rst_n = 1'b0;
    hresetn   = 1'b0;
    adc_rst_n = '0;
    repeat (RESET_CYCLES) @(posedge eq_clk);

    #0.1 hresetn = 1'b1;
    #1.3 mac_rst_n = 1'b1;
    #0.7 adc_rst_n = '1;
    #0.5 eq_rst_n = 1'b1;

    repeat (SETTLE_CYCLES) @(posedge eq_clk);
    checking = 1'b1;
    repeat (RUN_CYCLES) @(posedge eq_clk);

    $display("FOUR_STATE lantana_eq checked %0d cycles, %0d control and %0d data samples unknown",
             RUN_CYCLES, control_unknown, data_unknown);
    $finish;
  end

endmodule
