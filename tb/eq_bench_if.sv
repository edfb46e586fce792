// ----------------------------------------------------------------------
// eq_bench_if.sv
// Shared clocks, resets and buses of the testbench
// ----------------------------------------------------------------------

interface eq_bench_if;

  localparam int PORTS = 8;

  // ----------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------

  logic             eq_clk    = 1'b0;
  logic             eq_rst_n  = 1'b0;
  logic [PORTS-1:0] adc_rst_n = '0;
  logic             mac_clk   = 1'b0;
  logic             mac_rst_n = 1'b0;
  logic             hclk      = 1'b0;
  logic             hresetn   = 1'b0;

  // ----------------------------------------------------------------------
  // Grants
  // ----------------------------------------------------------------------

  logic             grant_valid = 1'b0;
  logic             grant_ready;
  logic             grant_end   = 1'b0;
  logic [2:0]       grant_port  = '0;
  logic [7:0]       grant_onu   = '0;
  logic             grant_rate  = 1'b0;
  logic [5:0]       grant_pre   = '0;

  // ----------------------------------------------------------------------
  // AHB-Lite
  // ----------------------------------------------------------------------

  logic             hsel   = 1'b0;
  logic [15:0]      haddr  = '0;
  logic [1:0]       htrans = '0;
  logic             hwrite = 1'b0;
  logic [2:0]       hsize  = 3'd2;
  logic [31:0]      hwdata = '0;
  logic             hreadyout;
  logic             hresp;
  logic [31:0]      hrdata;

  // ----------------------------------------------------------------------
  // Edge counts
  // ----------------------------------------------------------------------

  // edges so far, read at an edge without the edge itself
  longint           eq_cycle  = 0;
  longint           mac_cycle = 0;

  always @(posedge eq_clk)
    eq_cycle <= eq_cycle + 1;

  always @(posedge mac_clk)
    mac_cycle <= mac_cycle + 1;

endinterface
