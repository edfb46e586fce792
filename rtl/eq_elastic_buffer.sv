// ----------------------------------------------------------------------
// eq_elastic_buffer.sv
// Eight-entry sample buffer from adc_clk to eq_clk
// ----------------------------------------------------------------------

module eq_elastic_buffer
  import eq_pkg::*;
(
  // write side
  input  logic                  adc_clk,
  input  logic                  adc_rst_n,
  input  logic [WORD_BITS-1:0]  smp_data,
  input  logic                  smp_valid,
  input  logic                  smp_first,
  input  logic [PHASE_BITS-1:0] smp_phase,

  // read side
  input  logic                  eq_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  output logic                  entry_valid,
  output logic                  entry_first,
  output logic                  entry_end,
  output logic                  first_ahead,
  output logic [PHASE_BITS-1:0] entry_phase,
  output logic [WORD_BITS-1:0]  entry_data,
  output logic                  burst_cut,
  output logic                  stat_overflow,
  output logic                  stat_underflow
);

  localparam int ENTRIES      = 8;
  localparam int ADDRESS_BITS = 3;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;
  localparam int ENTRY_BITS   = WORD_BITS + PHASE_BITS + 2;
  localparam int OVERFLOW     = 5;

  // ----------------------------------------------------------------------
  // Write side reset
  // ----------------------------------------------------------------------

  logic adc_local_rst_n;
  logic adc_clocked_rst_n;
  logic eq_seen_rst_n;
  logic write_active;
  logic write_ready;

  // Asserted at once, also with adc_clk stopped, this copy only goes across
  // to hold the read side.
  eq_reset_sync u_adc_reset_sync (
    .clk       (adc_clk),
    .rst_in_n  (adc_rst_n),
    .rst_out_n (adc_local_rst_n)
  );

  // the write side registers, asserted and released on adc_clk
  eq_sync u_adc_reset_clocked_sync (
    .clk   (adc_clk),
    .rst_n (1'b1),
    .d     (adc_rst_n),
    .q     (adc_clocked_rst_n)
  );

  // Left out of the adc_clk reset, so that an adc_clk reset alone is
  // released by its own two stages and not by two more.
  eq_sync u_eq_reset_sync (
    .clk   (adc_clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (eq_seen_rst_n)
  );

  assign write_active = adc_clocked_rst_n & eq_seen_rst_n;

  always_ff @(posedge adc_clk) begin
    write_ready <= write_active;
  end

  // ----------------------------------------------------------------------
  // Write pointer
  // ----------------------------------------------------------------------

  // The pointer returns to 0 only on an edge where write_ready is already
  // low, so the read side sees the reset no later than the pointer jump.
  logic [POINTER_BITS-1:0] write_address;
  logic [POINTER_BITS-1:0] write_base;
  logic [POINTER_BITS-1:0] write_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic                    valid_delayed;
  logic                    write;

  assign write      = (smp_valid | valid_delayed) & write_active;
  assign write_base = write_ready ? write_address : '0;
  assign write_next = write_base + POINTER_BITS'(write);

  always_ff @(posedge adc_clk) begin
    if (!write_active) begin
      valid_delayed <= 1'b0;
    end else begin
      valid_delayed <= smp_valid;
    end
  end

  always_ff @(posedge adc_clk) begin
    write_address <= write_next;
    write_gray    <= write_next ^ (write_next >> 1);
  end

  // ----------------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------------

  // An end entry is written in the cycle after smp_valid falls, and its end
  // bit is simply the low smp_valid.
  logic [ENTRY_BITS-1:0] entries [ENTRIES];

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] stored;

    eq_clock_gate u_entry_gate (
      .clk       (adc_clk),
      .enable    (write && write_base[ADDRESS_BITS-1:0] == ADDRESS_BITS'(index)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {smp_data, smp_phase, smp_first, !smp_valid};
    end

    assign entries[index] = stored;
  end

  // ----------------------------------------------------------------------
  // Read side reset
  // ----------------------------------------------------------------------

  logic write_ready_seen;
  logic adc_seen_rst_n;
  logic write_live;
  logic read_active;

  eq_sync u_write_ready_sync (
    .clk   (eq_clk),
    .rst_n (rst_n),
    .d     (write_ready),
    .q     (write_ready_seen)
  );

  // adc_rst_n itself holds the read side, so that it takes effect before
  // the write pointer returns to zero and also while adc_clk is stopped
  eq_sync u_adc_reset_eq_sync (
    .clk   (eq_clk),
    .rst_n (rst_n),
    .d     (adc_local_rst_n),
    .q     (adc_seen_rst_n)
  );

  assign write_live  = write_ready_seen & adc_seen_rst_n;
  assign read_active = rst_n & write_live;

  always_ff @(posedge eq_clk) begin
    if (!rst_n) begin
      burst_cut <= 1'b0;
    end else begin
      burst_cut <= !write_live;
    end
  end

  // ----------------------------------------------------------------------
  // Read control
  // ----------------------------------------------------------------------

  logic [POINTER_BITS-1:0] write_gray_seen;
  logic [POINTER_BITS-1:0] read_address;
  logic [POINTER_BITS-1:0] read_after_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_next;
  logic                    reading;
  logic                    seen_empty;
  logic                    seen_single;
  logic                    read_now;
  logic [ENTRY_BITS-1:0]   selected;

  eq_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer_sync (
    .clk   (eq_clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  // Gray compares keep the binary conversion off the read decision.
  assign seen_empty      = write_gray_seen == read_gray;
  assign seen_single     = write_gray_seen == read_gray_next;
  assign read_now        = !seen_empty && (reading || !seen_single);
  assign read_after_next = read_address + POINTER_BITS'(2);
  assign selected        = entries[read_address[ADDRESS_BITS-1:0]];

  // a burst's first word enters the entry register at the next edge
  assign first_ahead = read_active & read_now & selected[1] & !selected[0];

  always_ff @(posedge eq_clk) begin
    if (!read_active) begin
      read_address   <= '0;
      read_gray      <= '0;
      read_gray_next <= POINTER_BITS'(1);
      reading        <= 1'b0;
    end else begin
      reading <= read_now && !selected[0];
      if (read_now) begin
        read_address   <= read_address + 1'b1;
        read_gray      <= read_gray_next;
        read_gray_next <= read_after_next ^ (read_after_next >> 1);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Entry register
  // ----------------------------------------------------------------------

  always_ff @(posedge eq_clk) begin
    if (!read_active) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= read_now;
    end
  end

  always_ff @(posedge eq_clk) begin
    if (read_now) begin
      {entry_data, entry_phase, entry_first, entry_end} <= selected;
    end
  end

  // ----------------------------------------------------------------------
  // Events
  // ----------------------------------------------------------------------

  logic [POINTER_BITS-1:0] write_seen_address;
  logic [POINTER_BITS-1:0] fill_seen;
  logic [POINTER_BITS-1:0] fill_before;

  always_comb begin
    write_seen_address[POINTER_BITS-1] = write_gray_seen[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      write_seen_address[bit_index] = write_seen_address[bit_index+1] ^ write_gray_seen[bit_index];
    end
  end

  // the fill is judged one cycle late, which only delays the event
  always_ff @(posedge eq_clk) begin
    if (!read_active) begin
      fill_seen      <= '0;
      fill_before    <= '0;
      stat_overflow  <= 1'b0;
      stat_underflow <= 1'b0;
    end else begin
      fill_seen      <= write_seen_address - read_address;
      fill_before    <= fill_seen;
      stat_overflow  <= fill_seen >= POINTER_BITS'(OVERFLOW) && fill_before < POINTER_BITS'(OVERFLOW);
      stat_underflow <= reading && seen_empty;
    end
  end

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
  always @(posedge eq_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      settled    <= 2'd0;
    end else if (reset_seen && settled != 2'd3) begin
      settled <= settled + 2'd1;
    end
  end
  wire checking = reset_seen && settled == 2'd3;

  assert property (@(posedge eq_clk) disable iff (!rst_n || !checking) !(entry_valid && burst_cut));
`endif

endmodule
