// ----------------------------------------------------------------------
// eq_grant_fifo.sv
// Eight-entry grant FIFO from mac_clk to eq_clk
// ----------------------------------------------------------------------

module eq_grant_fifo #(
  parameter int WIDTH = 19
) (
  // mac_clk side
  input  logic             mac_clk,
  input  logic             mac_rst_n,
  input  logic             grant_valid,
  output logic             grant_ready,
  input  logic [WIDTH-1:0] grant_message,

  // eq_clk side
  input  logic             eq_clk,
  input  logic             eq_synced_rst_n,
  input  logic             top_rst_n,
  input  logic             records_clearing,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_message
);

  // ----------------------------------------------------------------------
  // Resets of both sides
  // ----------------------------------------------------------------------

  logic mac_synced_rst_n;
  logic eq_synced_in_mac_rst_n;
  logic mac_clocked_rst_n;
  logic eq_in_mac_rst_n;
  logic mac_in_eq_rst_n;
  logic write_rst_n;
  logic read_rst_n;

  // Asserted at once, this copy only holds grant_ready low and is brought
  // across to the read side.
  eq_reset_sync u_mac_reset_sync (
    .clk       (mac_clk),
    .rst_in_n  (mac_rst_n),
    .rst_out_n (mac_synced_rst_n)
  );

  // The eq_clk reset synchronizer's output, asserted at once on mac_clk.
  // It falls as soon as eq_rst_n falls, before the eq_clk logic enters
  // reset, and only holds grant_ready low, so that no message is
  // handshaked while the read side is in reset. It is released two
  // mac_clk edges after the eq_clk side's synchronizer, well before
  // write_rst_n.
  eq_reset_sync u_eq_reset_ready_sync (
    .clk       (mac_clk),
    .rst_in_n  (eq_synced_rst_n),
    .rst_out_n (eq_synced_in_mac_rst_n)
  );

  // The registers take the reset from two stages that also assert it on
  // mac_clk, so all of them enter reset on the same edge. The write pointer
  // then returns to zero only after the read side has been reset.
  eq_sync u_mac_reset_clocked_sync (
    .clk   (mac_clk),
    .rst_n (1'b1),
    .d     (mac_rst_n),
    .q     (mac_clocked_rst_n)
  );

  // Each side is also reset by the other's reset, asserted and released on
  // its own clock, so both pointers restart from zero together.
  eq_sync u_eq_reset_mac_sync (
    .clk   (mac_clk),
    .rst_n (1'b1),
    .d     (top_rst_n),
    .q     (eq_in_mac_rst_n)
  );

  eq_sync u_mac_reset_eq_sync (
    .clk   (eq_clk),
    .rst_n (1'b1),
    .d     (mac_synced_rst_n),
    .q     (mac_in_eq_rst_n)
  );

  assign write_rst_n = mac_clocked_rst_n & eq_in_mac_rst_n;
  assign read_rst_n  = top_rst_n & mac_in_eq_rst_n;

  // ----------------------------------------------------------------------
  // Pointers and storage
  // ----------------------------------------------------------------------

  logic [WIDTH-1:0] entry [8];
  logic [3:0]       write_pointer;
  logic [3:0]       write_gray;
  logic [3:0]       read_pointer;
  logic [3:0]       read_gray;
  logic [3:0]       read_gray_synced;
  logic [3:0]       write_gray_synced;

  // ----------------------------------------------------------------------
  // mac_clk side
  // ----------------------------------------------------------------------

  logic             input_valid;
  logic [WIDTH-1:0] input_message;
  logic             accept;
  logic [3:0]       read_pointer_seen;
  logic [3:0]       write_pointer_next;
  logic [3:0]       occupancy;
  logic [4:0]       occupancy_next;
  logic             ready_in_eq;
  logic             ready_synced;
  logic             ready;

  // The registers take no part of grant_ready's asynchronous gates. A
  // message taken as mac_rst_n or eq_rst_n falls is lost with the FIFO's
  // contents.
  assign accept = grant_valid & ready & write_rst_n;

  // input register
  always_ff @(posedge mac_clk) begin
    if (!write_rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  always_ff @(posedge mac_clk) begin
    if (accept) begin
      input_message <= grant_message;
    end
  end

  // write
  assign write_pointer_next = write_pointer + {3'b000, input_valid};

  always_ff @(posedge mac_clk) begin
    if (!write_rst_n) begin
      write_pointer <= 4'd0;
      write_gray    <= 4'd0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge mac_clk) begin
    if (input_valid) begin
      entry[write_pointer[2:0]] <= input_message;
    end
  end

  eq_sync #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clk   (mac_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  // Gray to binary
  assign read_pointer_seen[3] = read_gray_synced[3];
  assign read_pointer_seen[2] = read_gray_synced[3] ^ read_gray_synced[2];
  assign read_pointer_seen[1] = read_gray_synced[3] ^ read_gray_synced[2] ^ read_gray_synced[1];
  assign read_pointer_seen[0] = read_gray_synced[3] ^ read_gray_synced[2] ^ read_gray_synced[1] ^ read_gray_synced[0];

  // Ready is registered, so it counts the message in the input register and
  // the one accepted on this edge against the read pointer seen now.
  assign occupancy      = write_pointer_next - read_pointer_seen;
  assign occupancy_next = {1'b0, occupancy} + {4'b0000, accept};

  eq_sync u_ready_sync (
    .clk   (mac_clk),
    .rst_n (write_rst_n),
    .d     (ready_in_eq),
    .q     (ready_synced)
  );

  always_ff @(posedge mac_clk) begin
    if (!write_rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_synced & (occupancy_next < 5'd8);
    end
  end

  // mac_rst_n and eq_rst_n gate ready at once, so no message is taken
  // once either is low
  assign grant_ready = ready & write_rst_n & mac_synced_rst_n & eq_synced_in_mac_rst_n;

  // ----------------------------------------------------------------------
  // eq_clk side
  // ----------------------------------------------------------------------

  logic [3:0] read_pointer_next;

  eq_sync #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clk   (eq_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  assign read_valid        = write_gray_synced != read_gray;
  assign read_message      = entry[read_pointer[2:0]];
  assign read_pointer_next = read_pointer + {3'b000, read_valid};

  always_ff @(posedge eq_clk) begin
    if (!read_rst_n) begin
      read_pointer <= 4'd0;
      read_gray    <= 4'd0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // ready toward the MAC, low in reset and while records are cleared
  always_ff @(posedge eq_clk) begin
    if (!read_rst_n) begin
      ready_in_eq <= 1'b0;
    end else begin
      ready_in_eq <= !records_clearing;
    end
  end

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

`ifndef SYNTHESIS
  // The check starts at the first reset: before it, the registers hold
  // their power-up values and write_rst_n may read high.
  logic reset_seen = 1'b0;
  always @(posedge mac_clk) begin
    if (!write_rst_n) reset_seen <= 1'b1;
  end

  always @(posedge mac_clk) begin
    if (reset_seen && write_rst_n) begin
      assert (occupancy <= 4'd8);
    end
  end
`endif

endmodule
