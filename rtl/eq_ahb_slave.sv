// ----------------------------------------------------------------------
// eq_ahb_slave.sv
// AHB-Lite slave on hclk with toggle handshake to eq_clk
// ----------------------------------------------------------------------

module eq_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // handshake with the eq_clk side
  input  logic        top_rst_n,
  output logic        hclk_rst_n,
  output logic        request_toggle,
  output logic [15:2] request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        response_toggle,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  logic hclk_clocked_rst_n;
  logic eq_live;
  logic bridge_rst_n;
  logic response_synced;

  // Asserted at once, this copy only goes across to the eq_clk side, so that
  // side is reset before the request toggle here can return to zero.
  eq_reset_sync u_hclk_reset_sync (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .rst_out_n (hclk_rst_n)
  );

  // the hclk registers, asserted and released on hclk
  eq_sync u_hclk_reset_clocked_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (hresetn),
    .q     (hclk_clocked_rst_n)
  );

  // Low from the cycle the eq_clk logic enters reset, seen on hclk, until
  // its release has been seen on hclk. An eq_clk reset clears only the
  // toggle and its synchronizer here, so the response logic can still end
  // the transfer.
  eq_sync u_eq_reset_hclk_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (top_rst_n),
    .q     (eq_live)
  );

  assign bridge_rst_n = hclk_clocked_rst_n & eq_live;

  eq_sync u_response_sync (
    .clk   (hclk),
    .rst_n (bridge_rst_n),
    .d     (response_toggle),
    .q     (response_synced)
  );

  // ----------------------------------------------------------------------
  // Transfer
  // ----------------------------------------------------------------------

  // A transfer that starts while the slave is still held by its reset
  // synchronizer gets the ERROR response from these two unreset flops,
  // because the state machine cannot see it.
  logic early_error;
  logic early_error_last;
  logic state_hreadyout;
  logic state_hresp;

  always_ff @(posedge hclk) begin
    early_error      <= hsel & hready & htrans[1] & !hclk_clocked_rst_n;
    early_error_last <= early_error;
  end

  assign hreadyout = state_hreadyout & !early_error;
  assign hresp     = state_hresp | early_error | early_error_last;

  typedef enum logic [1:0] {
    READY,
    DATA,
    WAIT,
    ERROR
  } state_t;

  state_t state;
  logic   start;
  logic   legal;

  assign start = hsel & hready & (htrans == 2'b10 || htrans == 2'b11);
  assign legal = hsize == 3'd2 && haddr[1:0] == 2'b00;

  always_ff @(posedge hclk) begin
    if (state == READY && start) begin
      request_address <= haddr[15:2];
      request_write   <= hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (state == DATA && request_write) begin
      request_wdata <= hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (!bridge_rst_n) begin
      request_toggle <= 1'b0;
    end else if (state == DATA) begin
      request_toggle <= !request_toggle;
    end
  end

  // ERROR takes two cycles, the first with hreadyout low
  always_ff @(posedge hclk) begin
    if (!hclk_clocked_rst_n) begin
      state     <= READY;
      state_hreadyout <= 1'b1;
      state_hresp     <= 1'b0;
      hrdata    <= '0;
    end else begin
      case (state)
        READY: begin
          state_hresp <= 1'b0;
          if (start && legal && eq_live) begin
            state     <= DATA;
            state_hreadyout <= 1'b0;
            hrdata    <= '0;
          end else if (start) begin
            state     <= ERROR;
            state_hreadyout <= 1'b0;
            state_hresp     <= 1'b1;
            hrdata    <= '0;
          end
        end
        DATA: begin
          if (!eq_live) begin
            state <= ERROR;
            state_hresp <= 1'b1;
          end else begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (!eq_live || (response_synced == request_toggle && response_error)) begin
            state <= ERROR;
            state_hresp <= 1'b1;
          end else if (response_synced == request_toggle) begin
            state     <= READY;
            state_hreadyout <= 1'b1;
            hrdata    <= response_data;
          end
        end
        ERROR: begin
          state     <= READY;
          state_hreadyout <= 1'b1;
        end
      endcase
    end
  end

endmodule
