// ----------------------------------------------------------------------
// eq_registers.sv
// Register map and record access on eq_clk
// ----------------------------------------------------------------------

module eq_registers
  import eq_pkg::*;
(
  input  logic                   eq_clk,
  input  logic                   top_rst_n,

  // request from the hclk side, fields held while the toggles differ
  input  logic                   hclk_rst_n,
  input  logic                   request_toggle,
  input  logic [15:2]            request_address,
  input  logic                   request_write,
  input  logic [31:0]            request_wdata,
  output logic                   response_toggle,
  output logic [31:0]            response_data,
  output logic                   response_error,

  // control of the lanes
  output logic [PORTS-1:0]       cfg_enable,
  output logic [3:0]             cfg_mu_train [PORTS],
  output logic [3:0]             cfg_mu_track [PORTS],
  output logic [7:0]             cfg_amp      [PORTS],

  // statistics
  output logic [2:0]             counter_select,
  output logic [PORTS-1:0]       counter_clear,
  input  logic [49:0]            counter_value [PORTS],

  // records
  input  logic                   records_clearing,
  output logic [PORTS-1:0]       access_request,
  output logic                   access_write,
  output logic [ONU_BITS-1:0]    access_onu,
  output logic [RECORD_BITS-1:0] access_wdata,
  input  logic [PORTS-1:0]       access_done,
  input  logic [RECORD_BITS-1:0] access_rdata [PORTS]
);

  localparam logic [31:0] ID_VALUE = {16'h4C45, 8'h02, 8'(FFE_TAPS)};

  // ----------------------------------------------------------------------
  // Handshake reset
  // ----------------------------------------------------------------------

  logic hclk_in_eq_rst_n;
  logic bridge_rst_n;

  // asserted and released on eq_clk, so the handshake registers take it together
  eq_sync u_hclk_reset_eq_sync (
    .clk   (eq_clk),
    .rst_n (1'b1),
    .d     (hclk_rst_n),
    .q     (hclk_in_eq_rst_n)
  );

  assign bridge_rst_n = top_rst_n & hclk_in_eq_rst_n;

  // ----------------------------------------------------------------------
  // Request capture and decode
  // ----------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    STAT_SELECT,
    STAT_CARRY,
    STAT_HOLD,
    RECORD,
    RESPOND
  } state_t;

  state_t      state;
  logic        request_synced;
  logic [15:2] address;
  logic        write;
  logic [31:0] wdata;
  logic        start;
  logic [2:0]  port;
  logic [2:0]  selected_port;
  logic        is_id;
  logic        is_status;
  logic        is_ctrl;
  logic        is_stat;
  logic        is_record;
  logic        high_half;

  eq_sync u_request_sync (
    .clk   (eq_clk),
    .rst_n (bridge_rst_n),
    .d     (request_toggle),
    .q     (request_synced)
  );

  assign start = state == IDLE && request_synced != response_toggle;

  always_ff @(posedge eq_clk) begin
    if (start) begin
      address <= request_address;
      write   <= request_write;
      wdata   <= request_wdata;
    end
  end

  assign is_id     = address[15:2] == 14'h0000;
  assign is_status = address[15:2] == 14'h0001;
  assign is_ctrl   = address[15:5] == 11'h008;
  assign is_stat   = address[15:11] == 5'b00010 && address[7:6] == 2'b00;
  assign is_record = address[15:14] == 2'b10;
  assign high_half = address[2];
  assign port      = is_record ? address[13:11] : (is_ctrl ? address[4:2] : address[10:8]);

  // port of the access, registered for the states after decode
  always_ff @(posedge eq_clk) begin
    if (state == DECODE) begin
      selected_port <= port;
    end
  end

  // ----------------------------------------------------------------------
  // Control registers
  // ----------------------------------------------------------------------

  logic [3:0] mu_train_written;
  logic [3:0] mu_track_written;

  assign mu_train_written = wdata[7:4] > 4'd8 ? 4'd8 : wdata[7:4];
  assign mu_track_written = wdata[11:8] > 4'd8 ? 4'd8 : wdata[11:8];

  always_ff @(posedge eq_clk) begin
    for (int lane = 0; lane < PORTS; lane++) begin
      if (!top_rst_n) begin
        cfg_enable[lane]   <= 1'b1;
        cfg_mu_train[lane] <= 4'd3;
        cfg_mu_track[lane] <= 4'd7;
        cfg_amp[lane]      <= 8'd40;
      end else if (state == DECODE && is_ctrl && write && port == lane[2:0]) begin
        cfg_enable[lane]   <= wdata[0];
        cfg_mu_train[lane] <= mu_train_written;
        cfg_mu_track[lane] <= mu_track_written;
        cfg_amp[lane]      <= wdata[23:16];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Statistics and record holds
  // ----------------------------------------------------------------------

  logic [49:0] stat_value;
  logic        stat_carry;
  logic [15:0] stat_hold;
  logic [31:0] record_hold_low;
  logic [31:0] record_hold_high;

  assign counter_select = address[5:3];

  // A counter is read as its segments and their pending carries, which
  // are added here in two steps: middle first, then high.
  always_ff @(posedge eq_clk) begin
    if (state == STAT_SELECT) begin
      stat_value <= counter_value[selected_port];
    end else if (state == STAT_CARRY) begin
      {stat_carry, stat_value[31:16]} <= {1'b0, stat_value[31:16]} + {16'd0, stat_value[48]};
    end
  end

  always_ff @(posedge eq_clk) begin
    if (!bridge_rst_n) begin
      counter_clear <= '0;
    end else begin
      for (int lane = 0; lane < PORTS; lane++) begin
        counter_clear[lane] <= state == DECODE && is_stat && write && port == lane[2:0];
      end
    end
  end

  always_ff @(posedge eq_clk) begin
    if (!top_rst_n) begin
      stat_hold        <= '0;
      record_hold_low  <= '0;
      record_hold_high <= '0;
    end else begin
      if (state == STAT_HOLD) begin
        stat_hold <= stat_value[47:32] + {15'd0, stat_value[49]} + {15'd0, stat_carry};
      end
      if (state == DECODE && is_record && write && !high_half) begin
        record_hold_low <= wdata;
      end
      if (state == RECORD && access_done[selected_port] && !write) begin
        record_hold_high <= access_rdata[selected_port][63:32];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Record access
  // ----------------------------------------------------------------------

  assign access_write = write;
  assign access_onu   = address[10:3];
  assign access_wdata = {wdata, record_hold_low};

  always_ff @(posedge eq_clk) begin
    if (!bridge_rst_n) begin
      access_request <= '0;
    end else if (state == RECORD && access_done[selected_port]) begin
      access_request <= '0;
    end else if (state == RECORD && !records_clearing) begin
      access_request[selected_port] <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------
  // Sequence and response
  // ----------------------------------------------------------------------

  always_ff @(posedge eq_clk) begin
    if (!bridge_rst_n) begin
      state           <= IDLE;
      response_toggle <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (is_stat && !write && !high_half) begin
            state <= STAT_SELECT;
          end else if (is_record && (write == high_half)) begin
            state <= RECORD;
          end else begin
            state <= RESPOND;
          end
        end
        STAT_SELECT: begin
          state <= STAT_CARRY;
        end
        STAT_CARRY: begin
          state <= STAT_HOLD;
        end
        STAT_HOLD: begin
          state <= RESPOND;
        end
        RECORD: begin
          if (access_done[selected_port]) begin
            state <= RESPOND;
          end
        end
        RESPOND: begin
          state           <= IDLE;
          response_toggle <= !response_toggle;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // read data, zero for writes and errors
  always_ff @(posedge eq_clk) begin
    if (state == DECODE) begin
      response_error <= !(is_id | is_status | is_ctrl | is_stat | is_record);
      response_data  <= '0;
      if (!write && is_id) begin
        response_data <= ID_VALUE;
      end
      if (!write && is_status) begin
        response_data <= {31'd0, records_clearing};
      end
      if (!write && is_ctrl) begin
        response_data <= {8'd0, cfg_amp[port], 4'd0, cfg_mu_track[port], cfg_mu_train[port], 3'd0, cfg_enable[port]};
      end
      if (!write && is_stat && high_half) begin
        response_data <= {16'd0, stat_hold};
      end
      if (!write && is_record && high_half) begin
        response_data <= record_hold_high;
      end
    end else if (state == STAT_HOLD) begin
      response_data <= stat_value[31:0];
    end else if (state == RECORD && access_done[selected_port] && !write) begin
      response_data <= access_rdata[selected_port][31:0];
    end
  end

endmodule
