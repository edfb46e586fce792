// ----------------------------------------------------------------------
// eq_record_port.sv
// Record stage, snapshot, write-back and timing phase
// ----------------------------------------------------------------------

module eq_record_port
  import eq_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // loads and closes from the record controller
  input  logic                         ld_valid,
  input  logic [RECORD_BITS-1:0]       ld_record,
  input  logic [ONU_BITS-1:0]          ld_onu,
  input  logic                         ld_rate,
  input  logic [PRE_BITS-1:0]          ld_pre,
  input  logic [WIN_BITS-1:0]          ld_win,
  input  logic                         end_valid,
  input  logic [ONU_BITS-1:0]          end_onu,
  input  logic [WIN_BITS-1:0]          end_win,
  output logic                         st_valid,
  output logic [RECORD_BITS-1:0]       st_record,
  output logic [ONU_BITS-1:0]          st_onu,

  // word packer
  input  logic                         burst_apply,
  input  logic                         burst_busy,
  input  logic                         burst_finish,
  input  logic [PHASE_BITS-1:0]        burst_phase,
  output logic                         head_rate,
  output logic [PRE_BITS-1:0]          head_pre,
  output logic [TAP_BITS*FFE_TAPS-1:0] head_taps,
  output logic [TAP_BITS-1:0]          head_b,

  // equalizer snapshot
  input  logic                         snap_valid,
  input  logic [47:0]                  snap_taps,
  input  logic [7:0]                   snap_b,

  // timing phase and events
  output logic [PHASE_BITS-1:0]        phs_data,
  output logic                         phs_valid,
  output logic                         stat_drop,
  output logic                         stat_no_record
);

  localparam int TAPS_WIDTH = TAP_BITS * FFE_TAPS;
  localparam int STAGE      = 2;

  // The equalizer's snapshot comes 10 cycles after the packer takes a
  // burst's end entry, and end entries reach the packer at most four times
  // in any 10 cycles.
  localparam int FINISH_DEPTH = 4;

  localparam logic [TAPS_WIDTH-1:0] DEFAULT_TAPS = TAPS_WIDTH'(64) << TAP_BITS;

  typedef struct packed {
    logic [TAPS_WIDTH-1:0] taps;
    logic [TAP_BITS-1:0]   b;
    logic [PHASE_BITS-1:0] phase;
    logic [ONU_BITS-1:0]   onu;
    logic                  rate;
    logic [PRE_BITS-1:0]   pre;
    logic [WIN_BITS-1:0]   win;
  } staged_t;

  typedef struct packed {
    logic                  record;
    logic [ONU_BITS-1:0]   onu;
    logic [WIN_BITS-1:0]   win;
    logic [PHASE_BITS-1:0] phase;
  } finished_t;

  // ----------------------------------------------------------------------
  // State
  // ----------------------------------------------------------------------

  // Staged records stay in their slot until they leave, and stage_head
  // names the older one, so a close or a burst start only moves valid bits.
  logic      [STAGE-1:0]        stage_valid;
  logic                         stage_head;
  staged_t   [STAGE-1:0]        stage;

  // window of the burst being read
  logic                         run_valid;
  logic                         run_record;
  logic      [ONU_BITS-1:0]     run_onu;
  logic      [WIN_BITS-1:0]     run_win;
  logic                         run_close;

  // bursts waiting for their snapshot, oldest first
  logic      [FINISH_DEPTH-1:0] finish_valid;
  logic      [FINISH_DEPTH-1:0] finish_close;
  finished_t [FINISH_DEPTH-1:0] finish;

  // last snapshot
  logic                         snapshot_valid;
  logic                         snapshot_fresh;
  logic                         snapshot_stored;
  logic      [ONU_BITS-1:0]     snapshot_onu;
  logic      [WIN_BITS-1:0]     snapshot_win;
  logic      [TAPS_WIDTH-1:0]   snapshot_taps;
  logic      [TAP_BITS-1:0]     snapshot_b;
  logic      [PHASE_BITS-1:0]   snapshot_phase;

  logic                         phase_pending;

  // ----------------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------------

  // Loads and closes are registered together, so they keep message order.
  logic                   load_valid;
  logic [RECORD_BITS-1:0] load_record;
  logic [ONU_BITS-1:0]    load_onu;
  logic                   load_rate;
  logic [PRE_BITS-1:0]    load_pre;
  logic [WIN_BITS-1:0]    load_win;
  logic                   close_valid;
  logic [ONU_BITS-1:0]    close_onu;
  logic [WIN_BITS-1:0]    close_win;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid  <= 1'b0;
      close_valid <= 1'b0;
    end else begin
      load_valid  <= ld_valid;
      close_valid <= end_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ld_valid) begin
      load_record <= ld_record;
      load_onu    <= ld_onu;
      load_rate   <= ld_rate;
      load_pre    <= ld_pre;
      load_win    <= ld_win;
    end
  end

  always_ff @(posedge clk) begin
    if (end_valid) begin
      close_onu <= end_onu;
      close_win <= end_win;
    end
  end

  // ----------------------------------------------------------------------
  // Head
  // ----------------------------------------------------------------------

  logic    head_valid;
  staged_t head;

  assign head_valid = stage_valid[stage_head];
  assign head       = stage[stage_head];

  assign head_rate = head_valid & head.rate;
  assign head_pre  = head_valid ? head.pre : '0;
  assign head_taps = head_valid ? head.taps : DEFAULT_TAPS;
  assign head_b    = head_valid ? head.b : '0;

  // ----------------------------------------------------------------------
  // Close resolution
  // ----------------------------------------------------------------------

  logic                    close_snapshot;
  logic                    close_run;
  logic                    close_apply;
  logic [FINISH_DEPTH-1:0] close_finish;
  logic                    close_applied;
  logic [STAGE-1:0]        close_stage;
  logic                    close_unmatched;
  logic                    remove_head;
  logic                    remove_tail;
  logic                    close_dropped;

  assign close_snapshot = close_valid & snapshot_valid & !snapshot_stored &
                          snapshot_onu == close_onu & snapshot_win == close_win;

  assign close_run   = run_valid & run_record & run_onu == close_onu & run_win == close_win;
  assign close_apply = burst_apply & head_valid & head.onu == close_onu & head.win == close_win;

  for (genvar slot = 0; slot < FINISH_DEPTH; slot++) begin : g_close_finish
    assign close_finish[slot] = finish_valid[slot] & finish[slot].record &
                                finish[slot].onu == close_onu & finish[slot].win == close_win;
  end

  assign close_applied = close_valid & !close_snapshot & (close_run | close_apply | (|close_finish));

  for (genvar slot = 0; slot < STAGE; slot++) begin : g_close_stage
    assign close_stage[slot] = stage_valid[slot] & stage[slot].onu == close_onu & stage[slot].win == close_win;
  end

  assign close_unmatched = close_valid & !close_snapshot & !close_applied;
  assign remove_head     = close_unmatched & close_stage[stage_head];
  assign remove_tail     = close_unmatched & close_stage[!stage_head] & !close_stage[stage_head];
  assign close_dropped   = close_unmatched & !(|close_stage);

  // ----------------------------------------------------------------------
  // Snapshot
  // ----------------------------------------------------------------------

  logic snap_record;
  logic snap_close;

  assign snap_record = snap_valid & finish_valid[0] & finish[0].record;
  assign snap_close  = finish_close[0] | (close_applied & close_finish[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_valid  <= 1'b0;
      snapshot_fresh  <= 1'b0;
      snapshot_stored <= 1'b0;
    end else begin
      snapshot_fresh <= snap_record;
      if (snap_record) begin
        snapshot_valid  <= 1'b1;
        snapshot_stored <= snap_close;
      end else if (close_snapshot) begin
        snapshot_stored <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (snap_record) begin
      snapshot_onu   <= finish[0].onu;
      snapshot_win   <= finish[0].win;
      snapshot_taps  <= snap_taps[TAPS_WIDTH-1:0];
      snapshot_b     <= snap_b;
      snapshot_phase <= finish[0].phase;
    end
  end

  // ----------------------------------------------------------------------
  // Write-back
  // ----------------------------------------------------------------------

  logic [TAPS_WIDTH-1:0] store_taps;
  logic [TAP_BITS-1:0]   store_b;
  logic [PHASE_BITS-1:0] store_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_valid <= 1'b0;
    end else begin
      st_valid <= close_snapshot | (snap_record & snap_close);
    end
  end

  always_ff @(posedge clk) begin
    if (close_snapshot) begin
      st_onu      <= snapshot_onu;
      store_taps  <= snapshot_taps;
      store_b     <= snapshot_b;
      store_phase <= snapshot_phase;
    end else if (snap_record && snap_close) begin
      st_onu      <= finish[0].onu;
      store_taps  <= snap_taps[TAPS_WIDTH-1:0];
      store_b     <= snap_b;
      store_phase <= finish[0].phase;
    end
  end

  assign st_record = {1'b1, store_phase, store_b, 48'(store_taps)};

  // ----------------------------------------------------------------------
  // Applied window and snapshot queue
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
      run_close <= 1'b0;
    end else if (burst_apply) begin
      // only a close that arrives now: the close registers keep the last
      // close, which may carry this burst's ONU and window number
      run_valid <= 1'b1;
      run_close <= close_applied & close_apply;
    end else if (burst_finish) begin
      run_valid <= 1'b0;
      run_close <= 1'b0;
    end else if (close_applied && close_run) begin
      run_close <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (burst_apply) begin
      run_record <= head_valid;
      run_onu    <= head.onu;
      run_win    <= head.win;
    end
  end

  logic      [FINISH_DEPTH-1:0] kept_valid;
  logic      [FINISH_DEPTH-1:0] kept_close;
  finished_t [FINISH_DEPTH-1:0] kept;
  finished_t                    pushed;
  logic                         pushed_close;
  logic      [FINISH_DEPTH-1:0] finish_valid_next;
  logic      [FINISH_DEPTH-1:0] finish_close_next;
  finished_t [FINISH_DEPTH-1:0] finish_next;

  assign pushed.record = run_record;
  assign pushed.onu    = run_onu;
  assign pushed.win    = run_win;
  assign pushed.phase  = burst_phase;
  assign pushed_close  = run_close | (close_applied & close_run);

  // pop at the snapshot, then push behind the last entry
  always_comb begin
    kept_valid = finish_valid;
    kept_close = finish_close | (close_applied ? close_finish : '0);
    kept       = finish;
    if (snap_valid) begin
      kept_valid = kept_valid >> 1;
      kept_close = kept_close >> 1;
      kept       = kept >> $bits(finished_t);
    end

    finish_valid_next = kept_valid;
    finish_close_next = kept_close;
    finish_next       = kept;
    for (int slot = 0; slot < FINISH_DEPTH; slot++) begin
      if (burst_finish && !kept_valid[slot] && (slot == 0 || kept_valid[slot-1])) begin
        finish_valid_next[slot] = 1'b1;
        finish_close_next[slot] = pushed_close;
        finish_next[slot]       = pushed;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_valid <= '0;
      finish_close <= '0;
    end else begin
      finish_valid <= finish_valid_next;
      finish_close <= finish_close_next;
    end
  end

  always_ff @(posedge clk) begin
    finish <= finish_next;
  end

  // ----------------------------------------------------------------------
  // Loaded record
  // ----------------------------------------------------------------------

  logic    load_replaced;
  staged_t loaded;

  // A load in the cycle of a snapshot is caught a cycle later with the
  // staged records of its ONU.
  assign load_replaced = snapshot_valid & load_onu == snapshot_onu &
                         (load_win == snapshot_win + WIN_BITS'(1) | load_win == snapshot_win + WIN_BITS'(2));

  // a record with its valid bit clear loads the default taps
  always_comb begin
    loaded.onu   = load_onu;
    loaded.rate  = load_rate;
    loaded.pre   = load_pre;
    loaded.win   = load_win;
    loaded.phase = load_record[62:56];
    loaded.b     = load_record[63] ? load_record[55:48] : '0;
    loaded.taps  = load_record[63] ? load_record[TAPS_WIDTH-1:0] : DEFAULT_TAPS;
    if (load_replaced) begin
      loaded.phase = snapshot_phase;
      loaded.b     = snapshot_b;
      loaded.taps  = snapshot_taps;
    end
  end

  // ----------------------------------------------------------------------
  // Stage
  // ----------------------------------------------------------------------

  // A load goes to the free slot as the stage stood at the start of the
  // cycle, so a stage that is full then drops the load.
  logic             consume;
  logic             leave;
  logic             load_slot;
  logic             load_dropped;
  logic [STAGE-1:0] load_write;
  logic [STAGE-1:0] stage_replaced;
  logic [STAGE-1:0] stage_write;
  logic [STAGE-1:0] stage_valid_next;

  assign consume      = burst_apply & head_valid;
  assign leave        = consume | remove_head;
  assign load_slot    = head_valid ? !stage_head : stage_head;
  assign load_dropped = load_valid & (&stage_valid);

  for (genvar slot = 0; slot < STAGE; slot++) begin : g_stage
    logic    stage_clk;
    staged_t replaced;
    staged_t written;
    staged_t stored;

    assign load_write[slot]     = load_valid & !load_dropped & load_slot == slot;
    assign stage_replaced[slot] = snapshot_fresh & stage_valid[slot] & stage[slot].onu == snapshot_onu;

    always_comb begin
      replaced       = stage[slot];
      replaced.phase = snapshot_phase;
      replaced.b     = snapshot_b;
      replaced.taps  = snapshot_taps;
    end

    assign stage_write[slot] = load_write[slot] | stage_replaced[slot];
    assign written           = load_write[slot] ? loaded : replaced;

    assign stage_valid_next[slot] = load_write[slot] |
                                    (stage_valid[slot] &
                                     !(leave && slot == stage_head) &
                                     !(remove_tail && slot != stage_head));

    eq_clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (stage_write[slot]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stored <= written;
    end

    assign stage[slot] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_head  <= 1'b0;
    end else begin
      stage_valid <= stage_valid_next;
      stage_head  <= stage_head ^ leave;
    end
  end

  // ----------------------------------------------------------------------
  // Timing phase
  // ----------------------------------------------------------------------

  // A record that comes to an empty stage is shown straight from ld_*, a
  // cycle before it is staged, so it is replaced here with the snapshot as
  // it will stand then. Every other head change is shown from the head a
  // cycle later, or after the burst.
  logic                  arrive_valid;
  logic [ONU_BITS-1:0]   arrive_onu;
  logic [WIN_BITS-1:0]   arrive_win;
  logic [PHASE_BITS-1:0] arrive_phase;
  logic                  arrive_replaced;
  logic                  enter_empty;
  logic                  enter_early;
  logic                  head_change;
  logic                  present_load;
  logic                  present_head;

  assign arrive_valid = snap_record | snapshot_valid;
  assign arrive_onu   = snap_record ? finish[0].onu : snapshot_onu;
  assign arrive_win   = snap_record ? finish[0].win : snapshot_win;
  assign arrive_phase = snap_record ? finish[0].phase : snapshot_phase;

  assign arrive_replaced = arrive_valid & ld_onu == arrive_onu &
                           (ld_win == arrive_win + WIN_BITS'(1) | ld_win == arrive_win + WIN_BITS'(2));

  assign enter_empty  = ld_valid & !load_valid & !head_valid;
  assign head_change  = (leave & stage_valid_next[!stage_head]) | (!leave & stage_replaced[stage_head]) |
                        (load_valid & !head_valid & !enter_early);
  assign present_load = enter_empty & !burst_busy;
  assign present_head = phase_pending & head_valid & !burst_busy & !leave & !stage_replaced[stage_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_pending <= 1'b0;
      enter_early   <= 1'b0;
      phs_valid     <= 1'b0;
      phs_data      <= '0;
    end else begin
      enter_early   <= enter_empty;
      phase_pending <= (phase_pending & !present_head & !present_load) | head_change | (enter_empty & burst_busy);
      phs_valid     <= present_load | present_head;
      if (present_load) begin
        phs_data <= arrive_replaced ? arrive_phase : ld_record[62:56];
      end else if (present_head) begin
        phs_data <= head.phase;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Events
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_drop      <= 1'b0;
      stat_no_record <= 1'b0;
    end else begin
      stat_drop      <= load_dropped | close_dropped | remove_head | remove_tail;
      stat_no_record <= burst_apply & !head_valid;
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
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      settled    <= 2'd0;
    end else if (reset_seen && settled != 2'd3) begin
      settled <= settled + 2'd1;
    end
  end
  wire checking = reset_seen && settled == 2'd3;

  assert property (@(posedge clk) disable iff (!rst_n || !checking) !burst_finish || run_valid);
  assert property (@(posedge clk) disable iff (!rst_n || !checking) !snap_valid || finish_valid[0]);
  assert property (@(posedge clk) disable iff (!rst_n || !checking) !(burst_finish && !snap_valid && finish_valid[FINISH_DEPTH-1]));
  assert property (@(posedge clk) disable iff (!rst_n || !checking) !(close_snapshot && snap_record && snap_close));
  assert property (@(posedge clk) disable iff (!rst_n || !checking) head_valid || !(|stage_valid));
`endif

endmodule
