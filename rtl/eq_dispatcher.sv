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

  logic [WIN_BITS-1:0] open_count [PORTS];
  logic [PORTS-1:0]    port_select;
  logic                message_rate;
  logic [PRE_BITS-1:0] message_pre;
  logic [WIN_BITS-1:0] message_win;

  always_comb begin
    port_select = '0;
    port_select[read_port] = read_valid;
  end

  // The four newest open windows of each port, oldest in slot 0. A close
  // takes the number of the oldest open window of its ONU, so a stray
  // close (after an eq_clk reset, say) cannot shift the numbers of the
  // closes behind it. Four covers a window waiting for its close, two
  // staged records and an open that the full stage dropped.
  localparam int SLOTS = 4;

  // Unpacked, so that a port's slots can be read by a variable port
  // number in every simulator.
  logic                 slot_valid [PORTS][SLOTS];
  logic [ONU_BITS-1:0]  slot_onu   [PORTS][SLOTS];
  logic [WIN_BITS-1:0]  slot_win   [PORTS][SLOTS];
  logic [SLOTS-1:0]                           match;
  logic [SLOTS-1:0]                           oldest;
  logic [SLOTS-1:0]                           taken;
  logic [WIN_BITS-1:0]                        close_win;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      match[slot] = slot_valid[read_port][slot] && slot_onu[read_port][slot] == read_onu;
    end
  end

  // one-hot oldest match, and the slots at or above it, which move down
  always_comb begin
    oldest = '0;
    taken  = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (match[slot] && !(|taken)) begin
        oldest[slot] = 1'b1;
      end
      taken[slot] = (slot > 0 && taken[slot - 1]) || oldest[slot];
    end
  end

  // a close that matches no open window gets a number that no open
  // window holds, so the lane drops and counts it
  always_comb begin
    close_win = open_count[read_port];
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (oldest[slot]) begin
        close_win = slot_win[read_port][slot];
      end
    end
  end

  // window numbers, modulo 8 per port
  always_ff @(posedge eq_clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (!top_rst_n) begin
        open_count[port] <= '0;
      end else if (port_select[port] && !read_end) begin
        open_count[port] <= open_count[port] + 1'b1;
      end
    end
  end

  // open windows; an open into a full queue retires the oldest, which
  // was never closed
  always_ff @(posedge eq_clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (!top_rst_n) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          slot_valid[port][slot] <= 1'b0;
        end
      end else if (port_select[port] && !read_end) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (slot_valid[port][SLOTS-1]) begin
            if (slot < SLOTS - 1) begin
              slot_onu[port][slot] <= slot_onu[port][slot + 1];
              slot_win[port][slot] <= slot_win[port][slot + 1];
            end else begin
              slot_onu[port][slot] <= read_onu;
              slot_win[port][slot] <= open_count[port];
            end
          end else if (!slot_valid[port][slot] && (slot == 0 || slot_valid[port][slot - 1])) begin
            slot_valid[port][slot] <= 1'b1;
            slot_onu[port][slot]   <= read_onu;
            slot_win[port][slot]   <= open_count[port];
          end
        end
      end else if (port_select[port] && |match) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (taken[slot]) begin
            if (slot < SLOTS - 1) begin
              slot_valid[port][slot] <= slot_valid[port][slot + 1];
              slot_onu[port][slot]   <= slot_onu[port][slot + 1];
              slot_win[port][slot]   <= slot_win[port][slot + 1];
            end else begin
              slot_valid[port][slot] <= 1'b0;
            end
          end
        end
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
      message_win  <= read_end ? close_win : open_count[read_port];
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
