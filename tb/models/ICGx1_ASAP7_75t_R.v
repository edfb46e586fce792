// ----------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.v
// Behavioural clock gate for local bench runs
// ----------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latched;

  // transparent while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
