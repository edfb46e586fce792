// ----------------------------------------------------------------------
// eq_record_controller.sv
// Record SRAM arbiter, clear, load and store of one port
// ----------------------------------------------------------------------

module eq_record_controller
  import eq_pkg::*;
(
  input  logic                   eq_clk,
  input  logic                   top_rst_n,

  // message from the dispatcher, fields again two cycles later
  input  logic                   message_valid,
  input  logic                   message_end,
  input  logic [ONU_BITS-1:0]    message_onu,
  input  logic [ONU_BITS-1:0]    delayed_onu,
  input  logic                   delayed_rate,
  input  logic [PRE_BITS-1:0]    delayed_pre,
  input  logic [WIN_BITS-1:0]    delayed_win,

  // record interface of the lane
  output logic                   ld_valid,
  output logic [RECORD_BITS-1:0] ld_record,
  output logic [ONU_BITS-1:0]    ld_onu,
  output logic                   ld_rate,
  output logic [PRE_BITS-1:0]    ld_pre,
  output logic [WIN_BITS-1:0]    ld_win,
  output logic                   end_valid,
  output logic [ONU_BITS-1:0]    end_onu,
  output logic [WIN_BITS-1:0]    end_win,
  input  logic                   st_valid,
  input  logic [RECORD_BITS-1:0] st_record,
  input  logic [ONU_BITS-1:0]    st_onu,

  // register access, request held until done
  input  logic                   access_request,
  input  logic                   access_write,
  input  logic [ONU_BITS-1:0]    access_onu,
  input  logic [RECORD_BITS-1:0] access_wdata,
  output logic                   access_done,
  output logic [RECORD_BITS-1:0] access_rdata,

  // status and events
  output logic                   clearing,
  output logic                   event_open,
  output logic                   event_store,

  // SRAM
  output logic                   sram_ce,
  output logic                   sram_we,
  output logic [ONU_BITS-1:0]    sram_addr,
  output logic [RECORD_BITS-1:0] sram_wdata,
  input  logic [RECORD_BITS-1:0] sram_rdata
);

  // ----------------------------------------------------------------------
  // Clear after reset
  // ----------------------------------------------------------------------

  logic [ONU_BITS-1:0] clear_address;

  always_ff @(posedge eq_clk) begin
    if (!top_rst_n) begin
      clearing      <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clearing      <= clear_address != '1;
      clear_address <= clear_address + 1'b1;
    end
  end

  // ----------------------------------------------------------------------
  // Write-back queue
  // ----------------------------------------------------------------------

  // A write-back keeps its slot until the SRAM has taken its address and
  // data, so a later one goes to the other slot and cannot change either.
  // Two slots are enough because a port's closes are at least 32 cycles
  // apart and fetches delay a write-back by a few cycles only.
  logic [1:0]                  store_valid;
  logic                        store_head;
  logic [1:0][RECORD_BITS-1:0] store_record;
  logic [1:0][ONU_BITS-1:0]    store_onu;
  logic [1:0]                  store_kept;
  logic                        kept_head;
  logic                        store_slot;
  logic                        store_pending;
  logic                        fetch;
  logic                        store;
  logic                        access;
  logic                        access_in_flight;
  logic                        address_store;

  assign store_pending = store_valid[store_head];

  // slots as they stand once the write-back in the address cycle has left
  assign store_kept = store_valid & ~(address_store ? 2'b01 << store_head : 2'b00);
  assign kept_head  = store_head ^ address_store;
  assign store_slot = store_kept[kept_head] ? !kept_head : kept_head;

  always_ff @(posedge eq_clk) begin
    if (!top_rst_n) begin
      store_valid <= '0;
      store_head  <= 1'b0;
    end else begin
      store_valid <= store_kept | (st_valid ? 2'b01 << store_slot : 2'b00);
      store_head  <= kept_head;
    end
  end

  always_ff @(posedge eq_clk) begin
    if (st_valid) begin
      store_record[store_slot] <= st_record;
      store_onu[store_slot]    <= st_onu;
    end
  end

  // ----------------------------------------------------------------------
  // Arbiter: clear, fetch, write-back, register access
  // ----------------------------------------------------------------------

  logic address_fetch;
  logic address_end;
  logic address_access;

  // the head is not granted again in the cycle in which it is written
  assign fetch  = !clearing & message_valid & !message_end;
  assign store  = !clearing & !fetch & store_pending & !address_store;
  assign access = !clearing & !fetch & !store_pending & access_request & !access_in_flight;

  always_ff @(posedge eq_clk) begin
    if (!top_rst_n) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= clearing | fetch | store | access;
      sram_we <= clearing | store | (access & access_write);
    end
  end

  always_ff @(posedge eq_clk) begin
    if (clearing) begin
      sram_addr <= clear_address;
    end else if (fetch) begin
      sram_addr <= message_onu;
    end else if (store) begin
      sram_addr <= store_onu[store_head];
    end else if (access) begin
      sram_addr <= access_onu;
    end
  end

  // Write data is taken from the head slot, which leaves only after the SRAM
  // has sampled it, or from the register bus, which holds the request until
  // access_done. It is zero for the clear.
  assign sram_wdata = address_store ? store_record[store_head] : (address_access ? access_wdata : '0);

  always_ff @(posedge eq_clk) begin
    if (!top_rst_n) begin
      access_in_flight <= 1'b0;
    end else if (access) begin
      access_in_flight <= 1'b1;
    end else if (access_done) begin
      access_in_flight <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Pipeline beside the SRAM read
  // ----------------------------------------------------------------------

  // A close passes through the same stages as a fetch, so the lane sees
  // loads and closes in message order.
  logic read_fetch;
  logic read_end;
  logic read_access;

  always_ff @(posedge eq_clk) begin
    if (!top_rst_n) begin
      address_fetch  <= 1'b0;
      address_end    <= 1'b0;
      address_store  <= 1'b0;
      address_access <= 1'b0;
      read_fetch     <= 1'b0;
      read_end       <= 1'b0;
      read_access    <= 1'b0;
      ld_valid       <= 1'b0;
      end_valid      <= 1'b0;
      access_done    <= 1'b0;
    end else begin
      address_fetch  <= fetch;
      address_end    <= message_valid & message_end;
      address_store  <= store;
      address_access <= access;
      read_fetch     <= address_fetch;
      read_end       <= address_end;
      read_access    <= address_access;
      ld_valid       <= read_fetch;
      end_valid      <= read_end;
      access_done    <= read_access;
    end
  end

  // spine register; the macro drives X on idle cycles, which no one samples
  always_ff @(posedge eq_clk) begin
    ld_record <= sram_rdata;
    ld_onu    <= delayed_onu;
    ld_rate   <= delayed_rate;
    ld_pre    <= delayed_pre;
    ld_win    <= delayed_win;
  end

  assign end_onu      = ld_onu;
  assign end_win      = ld_win;
  assign access_rdata = ld_record;
  assign event_open   = address_fetch;
  assign event_store  = address_store;

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

`ifndef SYNTHESIS
  // The checks start at the first reset: before it, the registers hold
  // their power-up values and top_rst_n may read high.
  logic reset_seen = 1'b0;
  always @(posedge eq_clk) begin
    if (!top_rst_n) reset_seen <= 1'b1;
  end

  // no grant while clearing, no write-back arriving while both slots stay
  // full, and a write-back in the address cycle still in its slot
  always @(posedge eq_clk) begin
    if (reset_seen && top_rst_n) begin
      assert (!(clearing && message_valid));
      assert (!(st_valid && (&store_kept)));
      assert (!address_store || store_pending);
    end
  end
`endif

endmodule
