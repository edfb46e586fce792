// ----------------------------------------------------------------------
// eq_dispatcher.sv
// Grant message dispatch and window numbering per port
// ----------------------------------------------------------------------

module eq_dispatcher
  import eq_pkg::*;
(
  input  logic                 eq_clk,
  input  logic                 top_rst_n,

  // head of the grant FIFO
  input  logic                 read_valid,
  input  logic                 read_end,
  input  logic [2:0]           read_port,
  input  logic [ONU_BITS-1:0]  read_onu,
  input  logic                 read_rate,
  input  logic [PRE_BITS-1:0]  read_pre,

  // message to the record controllers
  output logic [PORTS-1:0]     message_valid,
  output logic                 message_end,
  output logic [ONU_BITS-1:0]  message_onu,

  // the same fields two cycles later, beside the SRAM read
  output logic [ONU_BITS-1:0]  delayed_onu,
  output logic                 delayed_rate,
  output logic [PRE_BITS-1:0]  delayed_pre,
  output logic [WIN_BITS-1:0]  delayed_win
);

  logic [WIN_BITS-1:0] open_count  [PORTS];
  logic [WIN_BITS-1:0] close_count [PORTS];
  logic [PORTS-1:0]    port_select;
  logic                message_rate;
  logic [PRE_BITS-1:0] message_pre;
  logic [WIN_BITS-1:0] message_win;

  always_comb begin
    port_select = '0;
    port_select[read_port] = read_valid;
  end

  // window numbers, modulo 8 per port
  always_ff @(posedge eq_clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (!top_rst_n) begin
        open_count[port]  <= '0;
        close_count[port] <= '0;
      end else if (port_select[port] && read_end) begin
        close_count[port] <= close_count[port] + 1'b1;
      end else if (port_select[port]) begin
        open_count[port] <= open_count[port] + 1'b1;
      end
    end
  end

  // message register
  always_ff @(posedge eq_clk) begin
    if (!top_rst_n) begin
      message_valid <= '0;
    end else begin
      message_valid <= port_select;
    end
  end

  always_ff @(posedge eq_clk) begin
    if (read_valid) begin
      message_end  <= read_end;
      message_onu  <= read_onu;
      message_rate <= read_rate;
      message_pre  <= read_pre;
      message_win  <= read_end ? close_count[read_port] : open_count[read_port];
    end
  end

  // One message leaves per cycle and every port takes it with the same
  // latency, so a single delay line serves all record controllers.
  logic [ONU_BITS-1:0] address_onu;
  logic                address_rate;
  logic [PRE_BITS-1:0] address_pre;
  logic [WIN_BITS-1:0] address_win;

  always_ff @(posedge eq_clk) begin
    address_onu  <= message_onu;
    address_rate <= message_rate;
    address_pre  <= message_pre;
    address_win  <= message_win;
    delayed_onu  <= address_onu;
    delayed_rate <= address_rate;
    delayed_pre  <= address_pre;
    delayed_win  <= address_win;
  end

endmodule
