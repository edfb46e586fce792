// ----------------------------------------------------------------------
// eq_bench_pkg.sv
// Scoreboard, bus masters and test sequences
// ----------------------------------------------------------------------

package eq_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import eq_ref_pkg::*;
  import eq_stim_pkg::*;

  localparam int PORTS = 8;

  // drive points after each clock edge (ns)
  localparam real SAMPLE_DELAY = 0.100;
  localparam real GRANT_DELAY  = 0.200;
  localparam real AHB_DELAY    = 0.500;

  localparam int GRANT_TIMEOUT = 2000;
  localparam int AHB_TIMEOUT   = 2000;
  localparam int CORE_START    = 10;

  // words of the early-closed burst of the taps run, all of them preamble
  localparam int TAPS_LAST_WORDS = 50;

  // grant_rate windows on every port, each of the shortest length
  localparam int RATE_WINDOWS       = 64;
  localparam int RATE_WINDOW_CYCLES = 32;

  // eq_rst_n assertions against the full grant stream of the reset_eq run
  localparam int STREAM_RESETS = 5;

  localparam logic [31:0] ID_VALUE   = 32'h4C45_0200;
  localparam logic [31:0] CTRL_RESET = 32'h0028_0731;

  typedef struct {
    logic [31:0] data;
    bit          error;
    bit          aborted;
    int          waits;
  } ahb_result_t;

  typedef struct {
    int          port;
    bit          close_message;
    int          onu;
    int          rate;
    int          pre;
    longint      burst_cycle;
  } grant_request_t;

  class LantanaBench;

    // ----------------------------------------------------------------------
    // Run settings and shared state
    // ----------------------------------------------------------------------

    virtual eq_bench_if pins;
    string              test_name;
    real                eq_period;
    real                adc_phase [PORTS];
    int                 adc_drift [PORTS];
    bit                 adc_stop  [PORTS];
    bit                 monitors_on = 0;
    realtime            release_time;

    PortState           lanes [PORTS];
    RandomSource        source;

    bit                 grant_busy  = 0;
    bit                 ahb_busy    = 0;
    bit                 ahb_waiting = 0;

    // throughput window in eq_clk cycles
    longint             window_start = -1;
    longint             window_stop  = -1;
    longint             window_words [PORTS];

    function new(virtual eq_bench_if bench_pins, string name, real period, int unsigned seed);
      pins      = bench_pins;
      test_name = name;
      eq_period = period;
      source    = new(seed);

      // sample clock phases to eq_clk, in periods
      adc_phase = '{0.0, 0.95, 0.25, 0.5, 0.75, 0.125, 0.625, 0.375};
      foreach (adc_drift[p]) begin
        adc_drift[p] = 0;
        adc_stop[p]  = 0;
      end

      foreach (lanes[p])
        lanes[p] = new();
      foreach (window_words[p])
        window_words[p] = 0;
    endfunction

    // ----------------------------------------------------------------------
    // Checks
    // ----------------------------------------------------------------------

    string check_names[$];
    int    check_pass[string];
    int    check_fail[string];
    string check_info[string];

    function void check(string name, bit ok, string detail = "");
      if (!check_pass.exists(name)) begin
        check_names.push_back(name);
        check_pass[name] = 0;
        check_fail[name] = 0;
      end
      if (ok)
        check_pass[name]++;
      else begin
        check_fail[name]++;
        if (check_fail[name] <= 6)
          $display("%10.3f ns  MISS %s: %s", $realtime, name, detail);
      end
    endfunction

    function void info(string name, string text);
      check_info[name] = text;
    endfunction

    function void finish_run();
      int failed;
      failed = 0;
      $display("---- %s: %0d checks", test_name, check_names.size());
      foreach (check_names[i]) begin
        string name;
        name = check_names[i];
        $display("CHECK %-30s %s  %0d passed, %0d missed  %s", name,
                 (check_fail[name] == 0) ? "PASS" : "FAIL", check_pass[name], check_fail[name],
                 check_info.exists(name) ? check_info[name] : "");
        if (check_fail[name] != 0)
          failed++;
      end
      $display("FIGURE cycles %0d", pins.eq_cycle);
      if (failed == 0 && check_names.size() != 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endfunction

    // ----------------------------------------------------------------------
    // Scoreboard
    // ----------------------------------------------------------------------

    // The record and settings are applied when the first word is driven. Test
    // sequences keep opens and control writes well ahead of that point.
    function void start_burst(int port, Burst burst);
      PortState  lane;
      Expected   item;
      EqSetup    setup;
      StageEntry entry;

      lane          = lanes[port];
      burst.started = 1;
      if (burst.expect_nothing)
        return;
      if (!lane.enable) begin
        burst.discarded = 1;
        return;
      end

      entry          = lane.model.first_word();
      setup          = new();
      setup.mu_train = lane.mu_train;
      setup.mu_track = lane.mu_track;
      setup.amp      = lane.amp;
      if (entry != null) begin
        setup.rate   = entry.rate;
        setup.pre    = entry.pre;
        setup.record = entry.record;
      end
      burst.applied = entry;
      burst.result  = Equalizer::run(setup, burst.entries);
      lane.model.counter[CNT_WORDS]   += burst.result.words.size();
      lane.model.counter[CNT_PRE_ERR] += burst.result.pre_errors;

      item       = new();
      item.mode  = EXPECT_EXACT;
      item.words = burst.result.words;
      item.burst = burst;
      item.setup = setup;
      lane.expected.push_back(item);

      if (burst.check_phase && entry != null)
        check("phase_before_burst", lane.strobes > 0 && lane.strobe_phase == record_phase(entry.record),
              $sformatf("port %0d %s: phase %02h (%0d strobes), record phase %02h", port, burst.name,
                        lane.strobe_phase, lane.strobes, record_phase(entry.record)));
    endfunction

    function void end_burst(int port, Burst burst);
      if (burst.expect_nothing || burst.discarded || burst.aborted || burst.interrupted)
        return;
      lanes[port].model.burst_end(burst.result.snapshot(int'(burst.phases[burst.phases.size() - 1])));
    endfunction

    function void receive_word(int port, logic [21:0] word);
      PortState lane;
      Expected  item;
      int       index;

      lane = lanes[port];
      lane.words_out++;
      if (pins.eq_cycle >= window_start && pins.eq_cycle < window_stop)
        window_words[port]++;

      if (lane.expected.size() == 0) begin
        check("decisions", 0, $sformatf("port %0d: word %06h with no burst expected", port, word));
        return;
      end
      item  = lane.expected[0];
      index = item.received.size();
      item.received.push_back(word);
      item.burst.received.push_back(word);
      if (item.mode == EXPECT_CUT)
        return;

      if (index >= item.words.size()) begin
        check("decisions", 0, $sformatf("port %0d %s: extra word %0d (%06h)", port, item.burst.name,
                                        index, word));
        return;
      end
      if (word !== item.words[index])
        item.burst.mismatches++;
      check("decisions", word === item.words[index],
            $sformatf("port %0d %s word %0d: %06h, model %06h (differs in %06h)", port,
                      item.burst.name, index, word, item.words[index], word ^ item.words[index]));

      if (item.burst.check_from >= 0 && index >= item.burst.check_from)
        check("transmitted_bits", word === item.burst.sent_word(index),
              $sformatf("port %0d %s word %0d: %06h, sent %06h", port, item.burst.name, index, word,
                        item.burst.sent_word(index)));

      if (item.mode == EXPECT_EXACT && item.received.size() == item.words.size())
        void'(lane.expected.pop_front());
    endfunction

    // After an eq_clk reset the interrupted bursts must have delivered an
    // exact prefix of their words, which receive_word has compared.
    function void close_prefixes(int port);
      PortState lane;
      lane = lanes[port];
      while (lane.expected.size() != 0 && lane.expected[0].mode == EXPECT_PREFIX) begin
        Expected item;
        item = lane.expected.pop_front();
        check("reset_prefix", item.received.size() <= item.words.size(),
              $sformatf("port %0d %s: %0d words after reset, %0d in the burst", port,
                        item.burst.name, item.received.size(), item.words.size()));
        info("reset_prefix", $sformatf("port %0d %s delivered %0d of %0d", port, item.burst.name,
                                       item.received.size(), item.words.size()));
      end
    endfunction

    // A burst cut by its adc reset ends as if an end entry had been read after
    // the last entry that the lane read. Its words are compared with the model
    // of that shorter burst, whose snapshot then counts as the window's.
    function void close_cut(int port);
      PortState     lane;
      Expected      item;
      EqResult      result;
      logic [109:0] entries[$];
      int           count;

      lane = lanes[port];
      if (lane.expected.size() == 0 || lane.expected[0].mode != EXPECT_CUT) begin
        check("adc_reset_cut", 0, $sformatf("port %0d: no cut burst pending", port));
        return;
      end
      item  = lane.expected.pop_front();
      count = item.received.size();
      check("adc_reset_cut", count > 0 && count < item.burst.driven,
            $sformatf("port %0d: %0d words decided of %0d driven", port, count, item.burst.driven));
      if (count == 0)
        return;
      for (int i = 0; i < count; i++)
        entries.push_back(item.burst.entries[i]);
      result = Equalizer::run(item.setup, entries);
      for (int i = 0; i < count; i++)
        check("decisions", item.received[i] === result.words[i],
              $sformatf("port %0d %s cut word %0d: %06h, model %06h", port, item.burst.name, i,
                        item.received[i], result.words[i]));
      info("adc_reset_cut", $sformatf("port %0d decided %0d of %0d driven words", port, count,
                                      item.burst.driven));

      lane.model.counter[CNT_WORDS]   += count - item.words.size();
      lane.model.counter[CNT_PRE_ERR] += result.pre_errors - item.burst.result.pre_errors;
      lane.model.burst_end(result.snapshot(int'(item.burst.phases[count - 1])));
    endfunction

    // ----------------------------------------------------------------------
    // Bursts from the test sequences
    // ----------------------------------------------------------------------

    task queue_burst(int port, Burst burst);
      lanes[port].pending.push_back(burst);
    endtask

    task send_burst(int port, Burst burst);
      lanes[port].pending.push_back(burst);
      while (!burst.done)
        @(posedge pins.eq_clk);
    endtask

    task wait_started(Burst burst);
      while (!burst.started)
        @(posedge pins.eq_clk);
    endtask

    task wait_cycles(int cycles);
      repeat (cycles)
        @(posedge pins.eq_clk);
    endtask

    // every queued burst driven and every expected word delivered
    task drain();
      int waited;
      bit busy;
      waited = 0;
      do begin
        busy = 0;
        foreach (lanes[p]) begin
          if (lanes[p].pending.size() != 0 || (lanes[p].active != null && !lanes[p].active.done))
            busy = 1;
          foreach (lanes[p].expected[k])
            if (lanes[p].expected[k].mode == EXPECT_EXACT)
              busy = 1;
        end
        @(posedge pins.eq_clk);
        waited++;
      end while (busy && waited < 20000);
      foreach (lanes[p])
        foreach (lanes[p].expected[k])
          check("decisions_complete", lanes[p].expected[k].mode != EXPECT_EXACT,
                $sformatf("port %0d %s: %0d of %0d words delivered", p, lanes[p].expected[k].burst.name,
                          lanes[p].expected[k].received.size(), lanes[p].expected[k].words.size()));
      wait_cycles(40);
    endtask

    // ----------------------------------------------------------------------
    // Grant interface
    // ----------------------------------------------------------------------

    task grant_acquire();
      while (grant_busy)
        @(posedge pins.mac_clk);
      grant_busy = 1;
    endtask

    task grant_release();
      grant_busy = 0;
    endtask

    // Presents one message after the current mac_clk edge and returns at the
    // edge of its handshake, with the eq_clk edges counted up to it. With hold
    // set it returns at that edge with the message still presented, so that
    // the next call replaces it before the following edge.
    task grant_present(int port, bit close_message, int onu, int rate, int pre,
                       output longint handshake_cycle, output longint handshake_mac,
                       output bit accepted, input bit hold = 0, input bit modelled = 1);
      int waited;
      waited   = 0;
      accepted = 0;
      #(GRANT_DELAY);
      pins.grant_valid = 1'b1;
      pins.grant_end   = close_message;
      pins.grant_port  = 3'(port);
      pins.grant_onu   = 8'(onu);
      pins.grant_rate  = 1'(rate);
      pins.grant_pre   = 6'(pre);
      forever begin
        @(posedge pins.mac_clk);
        if (pins.grant_ready === 1'b1) begin
          accepted = 1;
          break;
        end
        waited++;
        if (waited > GRANT_TIMEOUT) begin
          check("grant_accepted", 0, $sformatf("port %0d onu %0d: no handshake in %0d cycles", port,
                                               onu, waited));
          break;
        end
      end
      handshake_cycle = pins.eq_cycle;
      handshake_mac   = pins.mac_cycle;
      if (accepted && modelled) begin
        if (close_message)
          lanes[port].model.close(onu);
        else
          lanes[port].model.open(onu, rate, pre);
      end
      if (!hold) begin
        #(GRANT_DELAY);
        grant_idle();
      end
    endtask

    function void grant_idle();
      pins.grant_valid = 1'b0;
      pins.grant_end   = 1'(source.next());
      pins.grant_port  = 3'(source.next());
      pins.grant_onu   = 8'(source.next());
      pins.grant_rate  = 1'(source.next());
      pins.grant_pre   = 6'(source.next());
    endfunction

    task grant_message(int port, bit close_message, int onu, int rate = 0, int pre = 0);
      longint cycle;
      longint mac_edge;
      bit     accepted;
      grant_acquire();
      @(posedge pins.mac_clk);
      grant_present(port, close_message, onu, rate, pre, cycle, mac_edge, accepted);
      grant_release();
    endtask

    task open_window(int port, int onu, int rate, int pre);
      grant_message(port, 1'b0, onu, rate, pre);
    endtask

    task close_window(int port, int onu);
      grant_message(port, 1'b1, onu);
    endtask

    // ----------------------------------------------------------------------
    // AHB-Lite master
    // ----------------------------------------------------------------------

    function logic [15:0] ctrl_address(int port);
      return 16'h0100 + 16'(4 * port);
    endfunction

    function logic [15:0] stat_address(int port, int index);
      return 16'h1000 + 16'(16'h100 * port) + 16'(8 * index);
    endfunction

    function logic [15:0] record_address(int port, int onu);
      return 16'h8000 + 16'(16'h800 * port) + 16'(8 * onu);
    endfunction

    task ahb_idle();
      pins.hsel   = 1'b0;
      pins.htrans = 2'b00;
      pins.hwrite = 1'b0;
      pins.haddr  = 16'(source.next());
      pins.hsize  = 3'd2;
    endtask

    // One single transfer, started after the next hclk edge, or at once when
    // immediate is set. A transfer is abandoned when hresetn falls.
    task ahb_transfer(bit write, logic [15:0] address, logic [31:0] wdata, logic [2:0] size,
                      output ahb_result_t result, input bit immediate = 0);
      bit first_error;

      while (ahb_busy)
        @(posedge pins.hclk);
      ahb_busy       = 1;
      result.data    = '0;
      result.error   = 0;
      result.aborted = 0;
      result.waits   = 0;
      first_error    = 0;

      // address phase
      if (immediate)
        #(0.010);
      else begin
        @(posedge pins.hclk);
        #(AHB_DELAY);
      end
      pins.hsel   = 1'b1;
      pins.htrans = 2'b10;
      pins.haddr  = address;
      pins.hwrite = write;
      pins.hsize  = size;
      forever begin
        @(posedge pins.hclk);
        if (pins.hresetn !== 1'b1) begin
          result.aborted = 1;
          break;
        end
        if (pins.hreadyout === 1'b1)
          break;
      end

      // data phase
      if (!result.aborted) begin
        #(AHB_DELAY);
        ahb_idle();
        pins.hwdata = write ? wdata : source.next();
        forever begin
          @(posedge pins.hclk);
          if (pins.hresetn !== 1'b1) begin
            result.aborted = 1;
            break;
          end
          if (pins.hreadyout === 1'b1)
            break;
          first_error = (pins.hresp === 1'b1);
          ahb_waiting = 1;
          result.waits++;
          if (result.waits > AHB_TIMEOUT) begin
            check("ahb_response", 0, $sformatf("%04h: no response in %0d cycles", address,
                                               result.waits));
            result.aborted = 1;
            break;
          end
        end
      end

      if (!result.aborted) begin
        result.data  = pins.hrdata;
        result.error = (pins.hresp === 1'b1);
        if (result.error)
          check("ahb_error_two_cycles", first_error,
                $sformatf("%04h: ERROR without its first cycle", address));
        if (result.error || write)
          check("ahb_hrdata_zero", pins.hrdata === 32'd0,
                $sformatf("%04h: hrdata %08h on a write or error", address, pins.hrdata));
      end else
        ahb_idle();
      ahb_waiting = 0;
      ahb_busy    = 0;
    endtask

    task reg_write(logic [15:0] address, logic [31:0] value, string name = "ahb_okay");
      ahb_result_t result;
      ahb_transfer(1'b1, address, value, 3'd2, result);
      check(name, !result.error && !result.aborted,
            $sformatf("write %04h: error %b aborted %b", address, result.error, result.aborted));
    endtask

    task reg_read(logic [15:0] address, output logic [31:0] value, input string name = "ahb_okay");
      ahb_result_t result;
      ahb_transfer(1'b0, address, 32'd0, 3'd2, result);
      check(name, !result.error && !result.aborted,
            $sformatf("read %04h: error %b aborted %b", address, result.error, result.aborted));
      value = result.data;
    endtask

    task ctrl_write(int port, logic [31:0] value);
      reg_write(ctrl_address(port), value);
      lanes[port].set_ctrl(value);
    endtask

    task ctrl_settings(int port, bit enable, int mu_train, int mu_track, int amp);
      ctrl_write(port, {8'd0, 8'(amp), 4'd0, 4'(mu_track), 4'(mu_train), 3'd0, enable});
    endtask

    task record_write(int port, int onu, logic [63:0] value);
      reg_write(record_address(port, onu), value[31:0]);
      reg_write(record_address(port, onu) + 16'd4, value[63:32]);
      lanes[port].model.sram[onu] = value;
    endtask

    task record_read(int port, int onu, output logic [63:0] value);
      logic [31:0] low;
      logic [31:0] high;
      reg_read(record_address(port, onu), low);
      reg_read(record_address(port, onu) + 16'd4, high);
      value = {high, low};
    endtask

    task stat_read(int port, int index, output longint value);
      logic [31:0] low;
      logic [31:0] high;
      reg_read(stat_address(port, index), low);
      reg_read(stat_address(port, index) + 16'd4, high);
      check("counter_access", high[31:16] == 16'd0, $sformatf("high half read %08h", high));
      value = {16'd0, high[15:0], low};
    endtask

    task compare_record(int port, int onu, string name);
      logic [63:0] value;
      record_read(port, onu, value);
      check(name, value === lanes[port].model.sram[onu],
            $sformatf("port %0d onu %0d: record %016h, model %016h (%s)", port, onu, value,
                      lanes[port].model.sram[onu], lanes[port].model.last_event));
    endtask

    // Counters set in skip are read but left unjudged.
    task compare_counters(int port, string name, output longint values[COUNTERS],
                          input bit [COUNTERS-1:0] skip = '0);
      for (int i = 0; i < COUNTERS; i++) begin
        stat_read(port, i, values[i]);
        if (!skip[i])
          check(name, values[i] == lanes[port].model.counter[i],
                $sformatf("port %0d counter %0d: %0d, model %0d", port, i, values[i],
                          lanes[port].model.counter[i]));
      end
    endtask

    task compare_all_counters(string name);
      longint values[COUNTERS];
      for (int p = 0; p < PORTS; p++)
        compare_counters(p, name, values);
    endtask

    // ----------------------------------------------------------------------
    // Resets
    // ----------------------------------------------------------------------

    // Bursts that the reset cuts must have delivered an exact prefix. The
    // model returns to its state after the records are cleared.
    task eq_reset_assert();
      pins.eq_rst_n = 1'b0;
      foreach (lanes[p]) begin
        lanes[p].burst_core = 0;
        if (lanes[p].active != null && !lanes[p].active.done)
          lanes[p].active.interrupted = 1;
        foreach (lanes[p].expected[k])
          lanes[p].expected[k].mode = EXPECT_PREFIX;
        lanes[p].model.reset();
        lanes[p].reset_ctrl();
      end
    endtask

    task wait_grant_ready(int limit, output int waited);
      waited = 0;
      while (pins.grant_ready !== 1'b1 && waited < limit) begin
        @(posedge pins.mac_clk);
        waited++;
      end
    endtask

    task startup();
      int          waited;
      logic [31:0] identity;
      pins.eq_rst_n    = 1'b0;
      pins.adc_rst_n   = '0;
      pins.mac_rst_n   = 1'b0;
      pins.hresetn     = 1'b0;
      pins.grant_valid = 1'b0;
      ahb_idle();
      pins.hwdata      = '0;
      pins.grant_end   = 1'b0;
      pins.grant_port  = '0;
      pins.grant_onu   = '0;
      pins.grant_rate  = 1'b0;
      pins.grant_pre   = '0;

      #(20.0);
      @(posedge pins.hclk);
      #(AHB_DELAY);
      pins.hresetn   = 1'b1;
      pins.mac_rst_n = 1'b1;
      pins.adc_rst_n = '1;
      @(posedge pins.eq_clk);
      #(0.3);
      pins.eq_rst_n = 1'b1;

      @(posedge pins.mac_clk);
      wait_grant_ready(2000, waited);
      check("startup", pins.grant_ready === 1'b1, "grant_ready never rose after reset");
      monitors_on = 1;

      // the model takes its tap count from the ID register
      reg_read(16'h0000, identity);
      check("startup", identity[31:8] == ID_VALUE[31:8] && identity[7:0] >= 4 && identity[7:0] <= 6,
            $sformatf("ID %08h", identity));
      design_taps = int'(identity[7:0]);
      info("startup", $sformatf("FFE_TAPS %0d from the ID register", design_taps));
      wait_cycles(4);
    endtask

    // ----------------------------------------------------------------------
    // Common pieces
    // ----------------------------------------------------------------------

    int threads_done;
    int barrier_count;

    task barrier(int parties);
      barrier_count++;
      while (barrier_count < parties)
        @(posedge pins.eq_clk);
    endtask

    function Channel isi_channel(real gain, real sigma);
      Channel channel;
      channel = new(gain, sigma);
      channel.set_response(0.2, 0.6, 0.3);
      return channel;
    endfunction

    function Channel mild_channel(real gain, real sigma);
      Channel channel;
      channel = new(gain, sigma);
      channel.set_response(0.1, 0.4, 0.15);
      return channel;
    endfunction

    function Channel clean_channel(real gain);
      Channel channel;
      channel = new(gain, 0.0);
      return channel;
    endfunction

    function logic [63:0] plain_record(int main_tap, int b, int phase);
      int taps[MAX_TAPS];
      foreach (taps[k])
        taps[k] = 0;
      taps[MAIN_TAP] = main_tap;
      return make_record(taps, b, phase, 1'b1);
    endfunction

    // open, burst, close with the given spacing around the burst
    task window(int port, int onu, int rate, int pre, Burst burst, int lead = 40,
                int trail = 30);
      open_window(port, onu, rate, pre);
      wait_cycles(lead);
      send_burst(port, burst);
      wait_cycles(trail);
      close_window(port, onu);
    endtask

    function int tx_errors(Burst burst);
      int errors;
      errors = 0;
      if (burst.check_from < 0)
        return 0;
      for (int i = burst.check_from; i < burst.received.size(); i++)
        errors += $countones(burst.received[i] ^ burst.sent_word(i));
      return errors;
    endfunction

    function bit leading_ones(logic [21:0] word);
      return word[20:0] == '1;
    endfunction

    // ----------------------------------------------------------------------
    // workload: sustained full-rate traffic on every port
    // ----------------------------------------------------------------------

    // The sample clock of even ports falls one period behind during the
    // steady burst, and that of odd ports gains one.
    task workload_port(int port, Burst train, Burst steady);
      int onu;
      onu = 16 + port;
      window(port, onu, FULL_RATE, 24, train);
      open_window(port, onu, FULL_RATE, 2);
      wait_cycles(40);
      barrier(PORTS);
      queue_burst(port, steady);
      while (steady.driven < 100)
        @(posedge pins.eq_clk);
      adc_drift[port] = (port % 2 == 0) ? 1 : -1;
      while (!steady.done)
        @(posedge pins.eq_clk);
      check("r1_phase_drift", adc_drift[port] == 0,
            $sformatf("port %0d: the sample clock drift outlasted the burst", port));
      wait_cycles(30);
      close_window(port, onu);
    endtask

    task test_workload();
      Burst   train  [PORTS];
      Burst   steady [PORTS];
      longint values [COUNTERS];
      longint total;
      real    gbps;

      for (int p = 0; p < PORTS; p++) begin
        Channel channel;
        channel   = isi_channel(6.2 + 0.1 * p, 0.45);
        train[p]  = Burst::make("train", source, channel, FULL_RATE, 24, 96, 16 + p);
        steady[p] = Burst::make("steady", source, channel, FULL_RATE, 2, 1100, 64 + 8 * p);
        train[p].check_from  = 30;
        steady[p].check_from = 0;
      end

      barrier_count = 0;
      threads_done  = 0;
      for (int p = 0; p < PORTS; p++) begin
        automatic int port = p;
        fork
          begin
            workload_port(port, train[port], steady[port]);
            threads_done++;
          end
        join_none
      end

      // measurement window inside every steady burst
      while (barrier_count < PORTS)
        @(posedge pins.eq_clk);
      foreach (steady[p])
        wait_started(steady[p]);
      wait_cycles(120);
      window_start = pins.eq_cycle + 4;
      window_stop  = window_start + 900;
      $display("FIGURE steady_start_ns %0.1f", $realtime + 4 * eq_period);
      while (pins.eq_cycle < window_stop + 2)
        @(posedge pins.eq_clk);
      $display("FIGURE steady_end_ns %0.1f", $realtime);

      total = 0;
      foreach (window_words[p]) begin
        total += window_words[p];
        check("throughput_no_gaps", window_words[p] == window_stop - window_start,
              $sformatf("port %0d: %0d words in %0d cycles", p, window_words[p],
                        window_stop - window_start));
      end
      gbps = real'(total) * SYMBOLS / (real'(window_stop - window_start) * eq_period);
      $display("FIGURE throughput_gbps %0.1f", gbps);
      info("throughput_no_gaps", $sformatf("%0d words of 22 bits in %0d cycles, %0.1f Gb/s", total,
                                           window_stop - window_start, gbps));

      while (threads_done < PORTS)
        @(posedge pins.eq_clk);
      drain();

      // no overflow, underflow or lost word at any sample clock phase
      for (int p = 0; p < PORTS; p++) begin
        compare_counters(p, "counters", values);
        check("r1_elastic_buffer", values[CNT_OVERFLOW] == 0 && values[CNT_UNDERFLOW] == 0 &&
              values[CNT_WORDS] == train[p].result.words.size() + steady[p].result.words.size(),
              $sformatf("port %0d at %0.3f period: %0d overflows, %0d underflows, %0d words", p,
                        adc_phase[p], values[CNT_OVERFLOW], values[CNT_UNDERFLOW], values[CNT_WORDS]));
        compare_record(p, 16 + p, "records");
      end
      info("r1_elastic_buffer", "sample clock phases 0, 0.95, 0.25, 0.5, 0.75, 0.125, 0.625, 0.375");
      info("r1_phase_drift", "one period over 884 half periods in each steady burst, late on even ports");
    endtask

    // ----------------------------------------------------------------------
    // half_rate: 12.4416 Gb/s bursts, pad words and mixed rates
    // ----------------------------------------------------------------------

    task test_half_rate();
      Burst   plan  [PORTS][$];
      int     rates [PORTS][$];
      int     pres  [PORTS][$];
      longint values[COUNTERS];

      for (int p = 0; p < PORTS; p++) begin
        Channel channel;
        int     first_rate;
        int     other_rate;

        first_rate = (p < 4) ? HALF_RATE : FULL_RATE;
        other_rate = (p < 4) ? FULL_RATE : HALF_RATE;
        channel    = (p == 7) ? clean_channel(9.0) : mild_channel(6.5, 0.35);

        // long burst, half rate with an odd count of entries
        if (p == 7) begin
          plan[p].push_back(Burst::make("clean", source, channel, FULL_RATE, 10, 30, 7));
          rates[p].push_back(FULL_RATE);
          pres[p].push_back(10);
        end else if (first_rate == HALF_RATE) begin
          plan[p].push_back(Burst::make("half odd", source, channel, HALF_RATE, 16, 41 + 2 * p, p));
          rates[p].push_back(HALF_RATE);
          pres[p].push_back(16);
        end else begin
          plan[p].push_back(Burst::make("full", source, channel, FULL_RATE, 24, 30 + p, p));
          rates[p].push_back(FULL_RATE);
          pres[p].push_back(24);
        end

        // same ONU at the other rate, half rate with an even count
        if (other_rate == HALF_RATE)
          plan[p].push_back(Burst::make("half even", source, channel, HALF_RATE, 2, 20 + 2 * p, 32 + p));
        else
          plan[p].push_back(Burst::make("full", source, channel, FULL_RATE, 2, 10 + p, 32 + p));
        rates[p].push_back(other_rate);
        pres[p].push_back(2);

        // short bursts at the first rate
        plan[p].push_back(Burst::make("short", source, channel, rates[p][0], 0, 1 + p % 4, 64 + p));
        rates[p].push_back(rates[p][0]);
        pres[p].push_back(0);
        plan[p].push_back(Burst::make("short", source, channel, HALF_RATE, 0, 3, 96 + p));
        rates[p].push_back(HALF_RATE);
        pres[p].push_back(0);

        // trained records decide without error from the first word
        foreach (plan[p][i])
          plan[p][i].check_from = (i == 0 && p != 7) ? pres[p][0] + 4 : 0;
      end

      threads_done = 0;
      for (int p = 0; p < PORTS; p++) begin
        automatic int port = p;
        fork
          begin
            foreach (plan[port][i])
              window(port, 40 + port, rates[port][i], pres[port][i], plan[port][i]);
            threads_done++;
          end
        join_none
      end
      while (threads_done < PORTS)
        @(posedge pins.eq_clk);
      drain();

      // pad bits and the last symbol of each burst
      for (int p = 0; p < PORTS; p++) begin
        foreach (plan[p][i]) begin
          Burst burst;
          int   length;
          int   last;
          burst  = plan[p][i];
          length = burst.per_entry() * burst.entries.size();
          last   = (length - 1) % SYMBOLS;
          if (burst.received.size() == 0) begin
            check("half_rate_pad", 0, $sformatf("port %0d %s: no words", p, burst.name));
            continue;
          end
          if (burst.rate == HALF_RATE && burst.entries.size() % 2 == 1)
            check("half_rate_pad", burst.received[burst.received.size() - 1][21:11] == '0,
                  $sformatf("port %0d %s: last word %06h has pad bits set", p, burst.name,
                            burst.received[burst.received.size() - 1]));
          if (last == SYMBOLS - 1)
            check("last_symbol_position_21", burst.received[burst.received.size() - 1][21] ==
                  (burst.bits[length - 1] != 0),
                  $sformatf("port %0d %s: last decision %b, sent %0d", p, burst.name,
                            burst.received[burst.received.size() - 1][21], burst.bits[length - 1]));
        end
      end

      // clean channel: no preamble error, main tap rising from 1.0
      begin
        EqResult result;
        result = plan[7][0].result;
        check("r7_clean_preamble", result.pre_errors == 0 && result.taps[1] > 64 &&
              result.taps[1] <= 96 && result.taps[0] >= -6 && result.taps[0] <= 6 &&
              result.taps[2] >= -6 && result.taps[2] <= 6,
              $sformatf("model: %0d preamble errors, taps %0d %0d %0d", result.pre_errors,
                        result.taps[0], result.taps[1], result.taps[2]));
        compare_counters(7, "counters", values);
        check("r7_clean_preamble", values[CNT_PRE_ERR] == 0,
              $sformatf("port 7 preamble error counter %0d", values[CNT_PRE_ERR]));
      end

      for (int p = 0; p < PORTS; p++) begin
        if (p != 7)
          compare_counters(p, "counters", values);
        compare_record(p, 40 + p, "records");
      end
    endtask

    // ----------------------------------------------------------------------
    // isi_noise: convergence on the preamble, and the committed vectors
    // ----------------------------------------------------------------------

    // One case of tests/cases, loaded as written by the model's generator.
    task vector_case(string name, output Burst burst, output logic [63:0] settings[9],
                     output logic [21:0] decisions[$], output logic [63:0] snapshot);
      logic [111:0] entry_file [0:255];
      logic [6:0]   phase_file [0:255];
      logic [21:0]  decision_file [0:255];
      logic [63:0]  setting_file [0:8];
      logic [63:0]  snapshot_file [0:0];

      $readmemh({"tests/cases/", name, ".hex"}, entry_file);
      $readmemh({"tests/cases/", name, "_phase.hex"}, phase_file);
      $readmemh({"tests/cases/", name, "_dec.hex"}, decision_file);
      $readmemh({"tests/cases/", name, "_cfg.hex"}, setting_file);
      $readmemh({"tests/cases/", name, "_snap.hex"}, snapshot_file);

      burst      = new();
      burst.name = name;
      burst.rate = int'(setting_file[0]);
      for (int i = 0; i < 9; i++)
        settings[i] = setting_file[i];
      for (int i = 0; i < int'(setting_file[6]) && i < 256; i++) begin
        burst.entries.push_back(entry_file[i][109:0]);
        burst.phases.push_back(phase_file[i]);
      end
      decisions.delete();
      for (int i = 0; i < int'(setting_file[7]) && i < 256; i++)
        decisions.push_back(decision_file[i]);
      snapshot = snapshot_file[0];
      check("vectors_loaded", burst.entries.size() > 0 && burst.entries.size() == int'(setting_file[6]),
            $sformatf("%s: %0d entries read", name, burst.entries.size()));
    endtask

    // The bench model must give the decisions, preamble errors and snapshot
    // that the Python model wrote.
    function void vector_agreement(string name, Burst burst, logic [63:0] settings[9],
                                   logic [21:0] decisions[$], logic [63:0] snapshot);
      EqSetup  setup;
      EqResult result;
      int      differ;

      setup          = new();
      setup.rate     = int'(settings[0]);
      setup.pre      = int'(settings[1]);
      setup.record   = settings[2];
      setup.mu_train = int'(settings[3]);
      setup.mu_track = int'(settings[4]);
      setup.amp      = int'(settings[5]);
      result         = Equalizer::run(setup, burst.entries);

      differ = 0;
      foreach (decisions[i])
        if (i >= result.words.size() || result.words[i] !== decisions[i])
          differ++;
      check("model_vs_python", result.words.size() == decisions.size() && differ == 0,
            $sformatf("%s: %0d of %0d decision words differ", name, differ, decisions.size()));
      check("model_vs_python", result.pre_errors == int'(settings[8]),
            $sformatf("%s: %0d preamble errors, Python %0d", name, result.pre_errors, settings[8]));
      check("model_vs_python", result.snapshot(int'(burst.phases[burst.phases.size() - 1])) === snapshot,
            $sformatf("%s: snapshot %016h, Python %016h", name,
                      result.snapshot(int'(burst.phases[burst.phases.size() - 1])), snapshot));
      info("model_vs_python", "cases isi_full, isi_half and isi_warm of tests/cases");
    endfunction

    task vector_port(int port, Burst burst, logic [63:0] settings[9]);
      int onu;
      onu = 100 + port;
      ctrl_settings(port, 1'b1, int'(settings[3]), int'(settings[4]), int'(settings[5]));
      record_write(port, onu, settings[2]);
      window(port, onu, int'(settings[0]), int'(settings[1]), burst);
    endtask

    task isi_port(int port, Burst train, Burst warm, int rate);
      int onu;
      onu = 110 + port;
      window(port, onu, rate, (rate == HALF_RATE) ? 16 : 24, train);
      window(port, onu, rate, 2, warm);
    endtask

    task test_isi_noise();
      string       names [3];
      Burst        vector_burst [3];
      logic [63:0] settings [3][9];
      logic [21:0] decisions [3][$];
      logic [63:0] snapshot [3];
      Burst        train [5];
      Burst        warm [5];
      int          rates [5];
      longint      values [COUNTERS];

      names = '{"isi_full", "isi_half", "isi_warm"};
      for (int v = 0; v < 3; v++) begin
        vector_case(names[v], vector_burst[v], settings[v], decisions[v], snapshot[v]);
        vector_agreement(names[v], vector_burst[v], settings[v], decisions[v], snapshot[v]);
      end

      for (int p = 0; p < 5; p++) begin
        Channel channel;
        channel  = isi_channel(6.3 + 0.1 * p, 0.5);
        rates[p] = (p < 3) ? FULL_RATE : HALF_RATE;
        if (rates[p] == FULL_RATE) begin
          train[p] = Burst::make("isi train", source, channel, FULL_RATE, 24, 60, 8 * p);
          warm[p]  = Burst::make("isi warm", source, channel, FULL_RATE, 2, 80, 8 * p + 64);
          train[p].check_from = 24;
        end else begin
          train[p] = Burst::make("isi train", source, channel, HALF_RATE, 16, 81, 8 * p);
          warm[p]  = Burst::make("isi warm", source, channel, HALF_RATE, 2, 40, 8 * p + 64);
          train[p].check_from = 16;
        end
        warm[p].check_from = 0;
      end

      threads_done = 0;
      for (int p = 0; p < PORTS; p++) begin
        automatic int port = p;
        fork
          begin
            if (port < 5)
              isi_port(port, train[port], warm[port], rates[port]);
            else
              vector_port(port, vector_burst[port - 5], settings[port - 5]);
            threads_done++;
          end
        join_none
      end
      while (threads_done < PORTS)
        @(posedge pins.eq_clk);
      drain();

      // the design against the files themselves
      for (int v = 0; v < 3; v++) begin
        int port;
        int differ;
        logic [63:0] stored;
        port   = 5 + v;
        differ = 0;
        foreach (decisions[v][i])
          if (i >= vector_burst[v].received.size() || vector_burst[v].received[i] !== decisions[v][i])
            differ++;
        check("vectors_design", differ == 0 && vector_burst[v].received.size() == decisions[v].size(),
              $sformatf("%s on port %0d: %0d of %0d words differ, %0d delivered", names[v], port,
                        differ, decisions[v].size(), vector_burst[v].received.size()));
        record_read(port, 100 + port, stored);
        check("vectors_design", stored === snapshot[v],
              $sformatf("%s: stored record %016h, file %016h", names[v], stored, snapshot[v]));
      end

      for (int p = 0; p < PORTS; p++)
        compare_counters(p, "counters", values);

      // decisions after the preamble equal the transmitted bits
      for (int p = 0; p < 5; p++) begin
        int errors;
        compare_record(p, 110 + p, "records");
        errors = tx_errors(train[p]) + tx_errors(warm[p]);
        check("isi_zero_errors", errors == 0 &&
              train[p].received.size() == train[p].result.words.size() &&
              warm[p].received.size() == warm[p].result.words.size(),
              $sformatf("port %0d: %0d bit errors after the preamble", p, errors));
      end
      info("isi_zero_errors", $sformatf("%0d preamble symbol errors on port 0 while training",
                                        train[0].result.pre_errors));
    endtask

    // ----------------------------------------------------------------------
    // latency: DFE loop, LMS loop and grant to phase
    // ----------------------------------------------------------------------

    function int count_leading_ones(Burst burst);
      int count;
      count = 0;
      while (count < burst.received.size() && leading_ones(burst.received[count]))
        count++;
      return count;
    endfunction

    task test_latency();
      Channel  post_channel;
      Burst    dfe_burst;
      Burst    dfe_more [PORTS];
      int      dfe_wrong;
      Burst    lms_full;
      Burst    lms_half;
      EqSetup  slow_setup;
      EqResult slow_result;
      int      slow_differ;
      int      worst;
      int      measured[$];
      int      full_count;
      int      half_count;
      longint  values[COUNTERS];

      // strong postcursor, cancelled only by a DFE that closes in one cycle
      post_channel = new(5.0, 0.0);
      post_channel.set_response(0.0, 0.8, 0.0);
      dfe_burst = Burst::make("dfe loop", source, post_channel, FULL_RATE, 0, 120, 3);
      dfe_burst.check_from = 0;

      // zero taps decide +1 everywhere until the first update lands
      lms_full = Burst::make("lms full", source, clean_channel(8.0), FULL_RATE, 1, 40, 4, 1'b1);
      lms_half = Burst::make("lms half", source, clean_channel(8.0), HALF_RATE, 1, 40, 5, 1'b1);
      lms_full.check_from = 10;
      lms_half.check_from = 5;

      ctrl_settings(0, 1'b1, 8, 8, 20);
      ctrl_settings(1, 1'b1, 0, 8, 40);
      ctrl_settings(2, 1'b1, 0, 8, 40);
      record_write(0, 3, plain_record(64, 16, 7'h31));
      record_write(1, 4, plain_record(0, 0, 7'h32));
      record_write(2, 5, plain_record(0, 0, 7'h33));
      for (int p = 3; p < PORTS; p++)
        record_write(p, 60 + p, plain_record(64, 0, 7'h40 + p));

      threads_done = 0;
      fork
        begin
          window(0, 3, FULL_RATE, 0, dfe_burst);
          threads_done++;
        end
        begin
          window(1, 4, FULL_RATE, 1, lms_full);
          threads_done++;
        end
        begin
          window(2, 5, HALF_RATE, 1, lms_half);
          threads_done++;
        end
      join_none

      // grant to staged record on idle lanes, with no AHB access waiting
      wait_cycles(200);
      worst = 0;
      for (int trial = 0; trial < 10; trial++) begin
        int     port;
        int     strobes;
        longint handshake;
        longint mac_edge;
        bit     accepted;
        int     latency;
        int     waited;

        port    = 3 + trial % 5;
        strobes = lanes[port].strobes;
        wait_cycles(source.range(1, 9));
        grant_acquire();
        @(posedge pins.mac_clk);
        grant_present(port, 1'b0, 60 + port, FULL_RATE, 0, handshake, mac_edge, accepted);
        grant_release();
        waited = 0;
        while (lanes[port].strobes == strobes && waited < 100) begin
          @(posedge pins.eq_clk);
          waited++;
        end
        latency = int'(lanes[port].strobe_cycle - handshake) - 2;
        measured.push_back(latency);
        if (latency > worst)
          worst = latency;
        check("grant_latency", accepted && waited < 100 && latency <= 14,
              $sformatf("port %0d: record staged %0d cycles after the handshake", port, latency));
        check("grant_phase", lanes[port].strobe_phase == 7'h40 + port,
              $sformatf("port %0d: phase %02h, record %02h", port, lanes[port].strobe_phase,
                        7'h40 + port));
        wait_cycles(30);
        close_window(port, 60 + port);
        wait_cycles(30);
      end
      $display("FIGURE grant_latency_cycles %0d", worst);
      info("grant_latency", $sformatf("worst %0d of %0d trials, limit 14", worst, measured.size()));

      while (threads_done < 3)
        @(posedge pins.eq_clk);
      drain();

      // the same DFE check on every other lane
      for (int p = 1; p < PORTS; p++) begin
        ctrl_settings(p, 1'b1, 8, 8, 20);
        record_write(p, 3, plain_record(64, 16, 7'h31));
        dfe_more[p] = Burst::make("dfe loop", source, post_channel, FULL_RATE, 0, 60, 3 + p);
        dfe_more[p].check_from = 0;
      end
      threads_done = 0;
      for (int p = 1; p < PORTS; p++) begin
        automatic int port = p;
        fork
          begin
            window(port, 3, FULL_RATE, 0, dfe_more[port]);
            threads_done++;
          end
        join_none
      end
      while (threads_done < PORTS - 1)
        @(posedge pins.eq_clk);
      drain();
      dfe_wrong = dfe_burst.mismatches;
      for (int p = 1; p < PORTS; p++)
        dfe_wrong += dfe_more[p].mismatches + 60 - dfe_more[p].received.size();

      // DFE loop
      slow_setup           = new();
      slow_setup.record    = plain_record(64, 16, 7'h31);
      slow_setup.mu_train  = 8;
      slow_setup.mu_track  = 8;
      slow_setup.amp       = 20;
      slow_setup.dfe_words = 2;
      slow_result = Equalizer::run(slow_setup, dfe_burst.entries);
      slow_differ = 0;
      foreach (slow_result.words[i])
        if (slow_result.words[i] !== dfe_burst.result.words[i])
          slow_differ++;
      check("dfe_loop", dfe_wrong == 0 && dfe_burst.received.size() == 120,
            $sformatf("%0d words differ from the model or are missing", dfe_wrong));
      check("dfe_loop_sensitive", slow_differ >= 12,
            $sformatf("a two-cycle loop would change only %0d of 120 words", slow_differ));
      info("dfe_loop", $sformatf("b = 16 on every lane; a two-cycle loop would change %0d of 120 words",
                                 slow_differ));
      if (dfe_wrong == 0 && dfe_burst.received.size() == 120)
        $display("FIGURE dfe_loop_cycles 1");

      // LMS loop
      full_count = count_leading_ones(lms_full);
      half_count = count_leading_ones(lms_half);
      $display("FIGURE lms_latency_cycles %0d", full_count);
      check("lms_latency", full_count == LMS_CYCLES,
            $sformatf("full rate: %0d words decided on zero taps, 10 expected", full_count));
      check("lms_latency", half_count == LMS_CYCLES / 2,
            $sformatf("half rate: %0d words decided on zero taps, 5 expected", half_count));
      check("lms_latency", lms_full.mismatches == 0 && lms_half.mismatches == 0,
            $sformatf("%0d and %0d words differ from the model", lms_full.mismatches,
                      lms_half.mismatches));
      info("lms_latency", $sformatf("full rate %0d words (limit 11), half rate %0d words", full_count,
                                    half_count));

      // phase strobes at the start of a burst, on lanes 2 to 7
      threads_done = 0;
      for (int i = 0; i < 6; i++) begin
        automatic int index = i;
        fork
          begin
            strobe_port(2 + index, index, 6, 4);
            threads_done++;
          end
        join_none
      end
      while (threads_done < 6)
        @(posedge pins.eq_clk);
      drain();

      for (int p = 0; p < PORTS; p++) begin
        compare_counters(p, "counters", values);
        compare_record(p, 3, "records");
      end
      compare_record(1, 4, "records");
      compare_record(2, 5, "records");
    endtask

    // ----------------------------------------------------------------------
    // latency: phase strobe at a burst's start
    // ----------------------------------------------------------------------

    // The read side starts a burst once its synchronized write pointer shows
    // two entries. The bench takes the read of a word to come 4 to 5 cycles
    // after its sampling edge at the pins, the lag of a fill near 4 entries
    // (Section 4.2), so the end entry is read 5 to 6 cycles after the last
    // word. A strobe raised on an edge in (first + 4, last + 5] cycles rose
    // while the burst's words were read. This holds for a sample clock that
    // is not in phase with eq_clk, which rules out port 0. Note that the RTL
    // reads the first word 3 to 4 cycles after its sampling edge, so a strobe
    // in a burst's first read cycle can fall before this window.
    localparam real READ_LAG = 4.0;

    function real read_start(Burst burst);
      return burst.sampled[0] + READ_LAG * eq_period;
    endfunction

    function real read_end(Burst burst);
      return burst.sampled[burst.entries.size() - 1] + (READ_LAG + 1.0) * eq_period;
    endfunction

    // strobes raised on edges after from_ns up to to_ns, and the last one's phase
    function int strobes_between(int port, real from_ns, real to_ns, output logic [6:0] phase);
      int count;
      count = 0;
      phase = 'x;
      foreach (lanes[port].strobe_rise[i]) begin
        if (lanes[port].strobe_rise[i] > from_ns && lanes[port].strobe_rise[i] <= to_ns) begin
          count++;
          phase = lanes[port].strobe_phases[i];
        end
      end
      return count;
    endfunction

    // Open X comes lead cycles or a little more before the burst's first
    // word, with an empty stage and an idle lane. Its record has the default
    // taps, so the burst decides alike with or without it, and the model
    // books the record by what the strobes show. A record staged in time is
    // strobed before the read and applied. Otherwise the burst has no record
    // and the phase follows its end entry.
    task late_open_trial(int port, int onu, real lead, Channel channel, output real actual);
      Burst        burst;
      StageEntry   entry;
      logic [6:0]  own;
      logic [6:0]  early_phase;
      logic [6:0]  during_phase;
      logic [6:0]  late_phase;
      real         handshake;
      longint      counted_before;
      longint      counted_after;
      int          early;
      int          during;
      int          late;
      bit          applied;

      own   = 7'h60 + 7'(onu % 32);
      burst = Burst::make("late open", source, channel, FULL_RATE, 0, 40, source.range(0, 127));
      record_write(port, onu, plain_record(UNIT_TAP, 0, own));
      stat_read(port, CNT_NO_RECORD, counted_before);
      wait_cycles(4);

      grant_timed(port, 1'b0, onu, handshake);
      entry = lanes[port].model.stage.pop_back();
      wait_until(handshake + (lead - 1.0) * eq_period + 0.003);
      queue_burst(port, burst);
      while (!burst.done)
        @(posedge pins.eq_clk);
      wait_cycles(20);
      actual = (burst.sampled[0] - handshake) / eq_period;

      early  = strobes_between(port, handshake, read_start(burst), early_phase);
      during = strobes_between(port, read_start(burst), read_end(burst), during_phase);
      late   = strobes_between(port, read_end(burst), $realtime, late_phase);
      check("late_open_held", during == 0,
            $sformatf("port %0d, open %0.2f cycles before the first word: %0d strobes (phase %02h) while the burst was read",
                      port, actual, during, during_phase));

      applied = (early != 0 && early_phase == own);
      lanes[port].model.stage.push_front(entry);
      if (applied) begin
        lanes[port].model.counter[CNT_NO_RECORD]--;
        void'(lanes[port].model.first_word());
        lanes[port].model.burst_end(burst.result.snapshot(int'(burst.phases[burst.phases.size() - 1])));
      end
      check("late_open_after", applied ? late == 0 : (late == 1 && late_phase == own),
            $sformatf("port %0d, open %0.2f cycles before the first word: %0d strobes before the read, %0d after it (phase %02h, record %02h)",
                      port, actual, early, late, late_phase, own));

      stat_read(port, CNT_NO_RECORD, counted_after);
      check("late_open_no_record", counted_after - counted_before == (applied ? 0 : 1),
            $sformatf("port %0d: %0d bursts counted without a record, %0d expected", port, counted_after - counted_before,
                      applied ? 0 : 1));
      close_window(port, onu);
      wait_cycles(20);
    endtask

    // Bursts of A and B with the shortest gap. B's record heads the stage
    // from A's first word, so its phase cannot come before B is read, and
    // it must not come while B is read either. A's close comes during B's
    // burst, after A's snapshot.
    task shortest_gap_trial(int port, Channel channel);
      Burst       burst_a;
      Burst       burst_b;
      logic [6:0] phase;
      int         inside_a;
      int         inside_b;

      burst_a = Burst::make("gap A", source, channel, FULL_RATE, 0, 20, source.range(0, 127));
      burst_b = Burst::make("gap B", source, channel, FULL_RATE, 0, 20, source.range(0, 127));
      burst_a.gap = 2;
      burst_b.check_phase = 0;
      record_write(port, 150, plain_record(66, 2, 7'h21 + 7'(port)));
      record_write(port, 151, plain_record(60, -1, 7'h41 + 7'(port)));
      open_window(port, 150, FULL_RATE, 0);
      open_window(port, 151, FULL_RATE, 0);
      wait_cycles(40);
      queue_burst(port, burst_a);
      queue_burst(port, burst_b);
      wait_sampled(burst_b, 10);
      close_window(port, 150);
      while (!burst_b.done)
        @(posedge pins.eq_clk);
      wait_cycles(20);

      inside_a = strobes_between(port, read_start(burst_a), read_end(burst_a), phase);
      inside_b = strobes_between(port, read_start(burst_b), read_end(burst_b), phase);
      check("shortest_gap_held", inside_a == 0 && inside_b == 0,
            $sformatf("port %0d: %0d strobes while A was read, %0d while B was read (phase %02h)", port,
                      inside_a, inside_b, phase));
      wait_cycles(20);
      close_window(port, 151);
    endtask

    // Opens are swept from 2.6 to 4.6 cycles before the first word, the
    // ports interleaved.
    task strobe_port(int port, int index, int ports, int trials);
      Channel channel;
      real    actual;
      string  leads;
      channel = mild_channel(6.5, 0.3);
      for (int k = 0; k < trials; k++) begin
        late_open_trial(port, 152 + k, 2.6 + 2.0 * real'(ports * k + index) / real'(ports * trials - 1),
                        channel, actual);
        leads = {leads, $sformatf(" %0.2f", actual)};
      end
      info("late_open_held", $sformatf("port %0d opens at%s cycles before the first word", port, leads));
      shortest_gap_trial(port, channel);
    endtask

    // ----------------------------------------------------------------------
    // windows: record hazards
    // ----------------------------------------------------------------------

    // Close and open of one ONU, spacing mac_clk cycles apart, the open first
    // when spacing is negative.
    task grant_pair(int port, int onu, int rate, int pre, int spacing, output int actual);
      longint cycle;
      longint first_edge;
      longint second_edge;
      bit     accepted;
      grant_acquire();
      @(posedge pins.mac_clk);
      grant_present(port, spacing < 0 ? 1'b0 : 1'b1, onu, rate, pre, cycle, first_edge, accepted);
      repeat (((spacing < 0) ? -spacing : spacing) - 1)
        @(posedge pins.mac_clk);
      grant_present(port, spacing < 0 ? 1'b1 : 1'b0, onu, rate, pre, cycle, second_edge, accepted);
      grant_release();
      actual = int'(second_edge - first_edge);
    endtask

    task back_to_back(int port, int onu, int spacing, Burst first, Burst second);
      int actual;
      open_window(port, onu, FULL_RATE, 4);
      wait_cycles(40);
      send_burst(port, first);
      wait_cycles(30);
      grant_pair(port, onu, FULL_RATE, 0, spacing, actual);
      check("r2_spacing", actual == ((spacing < 0) ? -spacing : spacing),
            $sformatf("port %0d: pair %0d cycles apart, %0d asked", port, actual, spacing));
      wait_cycles(40);
      send_burst(port, second);
      check("r2_back_to_back", second.applied != null && first.result != null &&
            lanes[port].strobe_phase == first.phases[first.phases.size() - 1] &&
            second.applied.record == first.result.snapshot(int'(first.phases[first.phases.size() - 1])),
            $sformatf("port %0d spacing %0d: phase %02h, snapshot phase %02h", port, spacing,
                      lanes[port].strobe_phase, first.phases[first.phases.size() - 1]));
      wait_cycles(30);
      close_window(port, onu);
    endtask

    // The close is handshaken offset eq_clk cycles after the last word is
    // driven, or that many words before it when offset is negative.
    task close_near_end(int port, int onu, int offset, Burst burst);
      open_window(port, onu, FULL_RATE, 2);
      wait_cycles(40);
      queue_burst(port, burst);
      while (burst.driven < burst.entries.size() + ((offset < 0) ? offset : 0) && !burst.done)
        @(posedge pins.eq_clk);
      if (offset > 0)
        wait_cycles(offset);
      close_window(port, onu);
      while (!burst.done)
        @(posedge pins.eq_clk);
      wait_cycles(30);
    endtask

    // Every lane runs every case, since each lane holds its own record path.
    task windows_port(int port, Burst plan[$]);
      int strobes;
      int next;
      next = 0;

      // two opens at different rates ahead of the first burst, a third dropped
      open_window(port, 10, HALF_RATE, 4);
      open_window(port, 11, FULL_RATE, 6);
      open_window(port, 15, FULL_RATE, 0);
      wait_cycles(40);
      send_burst(port, plan[next++]);
      wait_cycles(30);
      close_window(port, 10);
      wait_cycles(20);
      send_burst(port, plan[next++]);
      wait_cycles(30);
      close_window(port, 11);
      close_window(port, 15);

      // a silent ONU, then a window on its own record
      strobes = lanes[port].strobes;
      open_window(port, 12, FULL_RATE, 0);
      wait_cycles(30);
      close_window(port, 12);
      wait_cycles(30);
      check("phase_strobe_once", lanes[port].strobes == strobes + 1 && lanes[port].strobe_phase == 7'h00,
            $sformatf("port %0d: %0d strobes for one record into an empty stage and its removal, phase %02h",
                      port, lanes[port].strobes - strobes, lanes[port].strobe_phase));
      window(port, 13, FULL_RATE, 0, plan[next++]);

      // the close of ONU 20 arrives while the burst of ONU 21 runs
      open_window(port, 20, FULL_RATE, 4);
      wait_cycles(40);
      send_burst(port, plan[next++]);
      open_window(port, 21, FULL_RATE, 2);
      wait_cycles(40);
      queue_burst(port, plan[next]);
      wait_started(plan[next]);
      wait_cycles(10);
      close_window(port, 20);
      while (!plan[next].done)
        @(posedge pins.eq_clk);
      next++;
      wait_cycles(30);
      close_window(port, 21);

      // the close of ONU 30 arrives after the burst of ONU 31 has ended
      open_window(port, 30, FULL_RATE, 4);
      wait_cycles(40);
      send_burst(port, plan[next++]);
      open_window(port, 31, FULL_RATE, 2);
      wait_cycles(40);
      send_burst(port, plan[next++]);
      wait_cycles(40);
      close_window(port, 30);
      close_window(port, 31);

      // the next open of ONU 40 comes 100 cycles before the close of its window
      open_window(port, 40, FULL_RATE, 4);
      wait_cycles(40);
      send_burst(port, plan[next++]);
      open_window(port, 40, FULL_RATE, 0);
      wait_cycles(100);
      close_window(port, 40);
      wait_cycles(40);
      send_burst(port, plan[next]);
      check("open_before_close", plan[next].applied != null && plan[next].applied.record ==
            plan[next - 1].result.snapshot(int'(plan[next - 1].phases[plan[next - 1].phases.size() - 1])),
            $sformatf("port %0d: the second burst of ONU 40 did not start from the snapshot", port));
      next++;
      wait_cycles(30);
      close_window(port, 40);

      // a second open during a burst must wait for the burst end
      open_window(port, 50, FULL_RATE, 0);
      wait_cycles(40);
      queue_burst(port, plan[next]);
      wait_started(plan[next]);
      wait_cycles(20);
      strobes = lanes[port].strobes;
      open_window(port, 51, FULL_RATE, 0);
      while (!plan[next].done)
        @(posedge pins.eq_clk);
      next++;
      check("phase_held_in_burst", lanes[port].strobes == strobes,
            $sformatf("port %0d: %0d strobes during the burst", port, lanes[port].strobes - strobes));
      wait_cycles(30);
      check("phase_after_burst", lanes[port].strobes == strobes + 1 && lanes[port].strobe_phase == 7'h52,
            $sformatf("port %0d: %0d strobes after the burst, phase %02h", port,
                      lanes[port].strobes - strobes, lanes[port].strobe_phase));
      close_window(port, 50);
      wait_cycles(20);
      send_burst(port, plan[next++]);
      wait_cycles(30);
      close_window(port, 51);

      // closes around the end of their own burst, before and near the snapshot
      close_near_end(port, 60, -6, plan[next++]);
      close_near_end(port, 61, port - 1, plan[next++]);

      // close-to-open spacing of back-to-back windows, both orders
      back_to_back(port, 200, -(port + 1), plan[next], plan[next + 1]);
      back_to_back(port, 201, port + 1, plan[next + 2], plan[next + 3]);

      // a close that matches no open window
      close_window(port, 99);
    endtask

    task test_windows();
      Burst   plan [PORTS][$];
      longint values [COUNTERS];
      int     onus [$];

      for (int p = 0; p < PORTS; p++) begin
        Channel channel;
        channel = mild_channel(6.5, 0.3);
        plan[p].push_back(Burst::make("two opens, half", source, channel, HALF_RATE, 4, 24, 16 * p + 1));
        plan[p].push_back(Burst::make("two opens, full", source, channel, FULL_RATE, 6, 20, 16 * p + 2));
        plan[p].push_back(Burst::make("after silent", source, channel, FULL_RATE, 0, 20, 16 * p + 3));
        plan[p].push_back(Burst::make("guard first", source, channel, FULL_RATE, 4, 24, 16 * p + 4));
        plan[p].push_back(Burst::make("guard second", source, channel, FULL_RATE, 2, 40, 16 * p + 5));
        plan[p].push_back(Burst::make("late first", source, channel, FULL_RATE, 4, 24, 16 * p + 6));
        plan[p].push_back(Burst::make("late second", source, channel, FULL_RATE, 2, 20, 16 * p + 7));
        plan[p].push_back(Burst::make("lead first", source, channel, FULL_RATE, 4, 24, 16 * p + 8));
        plan[p].push_back(Burst::make("lead second", source, channel, FULL_RATE, 0, 20, 16 * p + 9));
        plan[p].push_back(Burst::make("phase held", source, channel, FULL_RATE, 0, 60, 16 * p + 10));
        plan[p].push_back(Burst::make("phase next", source, channel, FULL_RATE, 0, 16, 16 * p + 11));
        plan[p].push_back(Burst::make("close early", source, channel, FULL_RATE, 2, 16, 16 * p + 12));
        plan[p].push_back(Burst::make("close near", source, channel, FULL_RATE, 2, 16, 16 * p + 13));
        for (int k = 0; k < 2; k++) begin
          plan[p].push_back(Burst::make("r2 first", source, channel, FULL_RATE, 4, 24, 80 + 8 * k + p));
          plan[p].push_back(Burst::make("r2 second", source, channel, FULL_RATE, 0, 16, 100 + 8 * k + p));
        end
      end

      // own records with distinct phases and taps, next to cleared ones
      for (int p = 0; p < PORTS; p++) begin
        record_write(p, 11, plain_record(68, 2, 7'h0B));
        record_write(p, 13, plain_record(58, 4, 7'h13));
        record_write(p, 51, plain_record(66, 3, 7'h52));
      end

      threads_done = 0;
      for (int p = 0; p < PORTS; p++) begin
        automatic int port = p;
        fork
          begin
            windows_port(port, plan[port]);
            threads_done++;
          end
        join_none
      end
      while (threads_done < PORTS)
        @(posedge pins.eq_clk);
      drain();

      // nothing stored with another ONU's taps, and every window stored once
      onus = '{10, 11, 15, 12, 13, 20, 21, 30, 31, 40, 50, 51, 60, 61, 200, 201};
      for (int p = 0; p < PORTS; p++) begin
        foreach (onus[i])
          compare_record(p, onus[i], "records");
        compare_counters(p, "counters", values);
        check("r3_r4_drops", lanes[p].model.counter[CNT_DROP] == 5 && lanes[p].model.sram[15] == '0 &&
              lanes[p].model.sram[12] == '0 && lanes[p].model.sram[30] == '0,
              $sformatf("port %0d: the model drops %0d messages, not the five intended", p,
                        lanes[p].model.counter[CNT_DROP]));
      end

      // A burst whose ONU and window equal those of the port's last close
      // must not be taken as closed when it starts: window numbers repeat
      // after eight opens, so ONU 11 gets its closed window's number again
      // after seven windows of ONU 51 that are left open. Its record is
      // stored at its own close, and nothing is dropped.
      stale_close(0);

      // a write-back held off by fetches, on four lanes at once
      threads_done = 0;
      for (int i = 0; i < 4; i++) begin
        automatic int index = i;
        fork
          begin
            store_fetch_port(2 + index, index, 4, 12);
            threads_done++;
          end
        join_none
      end
      while (threads_done < 4)
        @(posedge pins.eq_clk);
      drain();
      for (int p = 2; p < 6; p++)
        compare_counters(p, "counters", values);
    endtask

    task stale_close(int port);
      Channel channel;
      Burst   burst;
      longint values[COUNTERS];
      channel = mild_channel(6.5, 0.3);
      for (int k = 0; k < 9; k++) begin
        burst = Burst::make("stale close", source, channel, FULL_RATE, 0, 16, 120 + k);
        open_window(port, (k % 8 == 0) ? 11 : 51, FULL_RATE, 0);
        wait_cycles(40);
        send_burst(port, burst);
        wait_cycles(30);
        if (k % 8 == 0)
          close_window(port, 11);
      end
      drain();
      compare_record(port, 11, "stale_close");
      compare_counters(port, "stale_close", values);
    endtask

    // ----------------------------------------------------------------------
    // windows: write-backs that meet fetches
    // ----------------------------------------------------------------------

    localparam int STORE_A = 140;
    localparam int STORE_B = 141;
    localparam int STORE_C = 142;
    localparam int STORE_D = 143;
    localparam int STORE_E = 144;
    localparam int STORE_F = 145;
    localparam int STORE_G = 146;

    task wait_until(real time_ns);
      if (time_ns > $realtime)
        #(time_ns - $realtime);
    endtask

    task wait_sampled(Burst burst, int count);
      while (burst.sampled.size() < count)
        @(posedge pins.eq_clk);
    endtask

    function real later(real first, real second);
      return (first > second) ? first : second;
    endfunction

    // One message, handshaken at the first mac_clk edge after the call
    task grant_timed(int port, bit close_message, int onu, output real handshake_ns);
      longint cycle;
      longint mac_edge;
      bit     accepted;
      grant_acquire();
      grant_present(port, close_message, onu, FULL_RATE, 0, cycle, mac_edge, accepted);
      grant_release();
      handshake_ns = $realtime - GRANT_DELAY;
    endtask

    task store_records(int port, int onus[$], string what, output bit ok);
      ok = 1;
      foreach (onus[i]) begin
        logic [63:0] value;
        record_read(port, onus[i], value);
        check("store_meets_fetch", value === lanes[port].model.sram[onus[i]],
              $sformatf("port %0d %s: ONU %0d record %016h, model %016h", port, what, onus[i], value,
                        lanes[port].model.sram[onus[i]]));

        // the model takes the record read, so that a miss does not carry into later trials
        if (value !== lanes[port].model.sram[onus[i]]) begin
          ok = 0;
          lanes[port].model.sram[onus[i]] = value;
        end
      end
    endtask

    // A's write-back waits for the fetches of C and D while B's write-back
    // follows it. Each close comes 32 or more cycles after the one before.
    task store_fetch_trial(int port, real spacing, Channel channel, output real actual, output bit ok);
      Burst   burst_a;
      Burst   burst_b;
      Burst   burst_c;
      Burst   burst_d;
      real    open_a;
      real    open_b;
      real    open_c;
      real    close_a;
      real    close_b;
      real    close_c;
      real    close_d;
      real    last_a;
      longint cycle;
      longint edge_c;
      longint edge_d;
      bit     accepted;

      burst_a = Burst::make("store A", source, channel, FULL_RATE, 0, 36, source.range(0, 127));
      burst_b = Burst::make("store B", source, channel, FULL_RATE, 0, 1, source.range(0, 127));
      burst_c = Burst::make("store C", source, channel, FULL_RATE, 0, 8, source.range(0, 127));
      burst_d = Burst::make("store D", source, channel, FULL_RATE, 0, 8, source.range(0, 127));
      burst_a.gap = 2;

      // B's phase can only follow A's end entry, after B's first word is driven
      burst_b.check_phase = 0;

      grant_timed(port, 1'b0, STORE_A, open_a);
      grant_timed(port, 1'b0, STORE_B, open_b);
      wait_until(open_b + 17.0 * eq_period + 0.003);
      queue_burst(port, burst_a);
      queue_burst(port, burst_b);

      wait_sampled(burst_a, 1);
      wait_until(burst_a.sampled[0] + 4.0 * eq_period - GRANT_DELAY);
      grant_timed(port, 1'b1, STORE_A, close_a);

      wait_sampled(burst_a, 36);
      last_a = burst_a.sampled[35];
      wait_sampled(burst_b, 1);
      wait_until(later(close_a + 32.5 * eq_period, burst_b.sampled[0]) - GRANT_DELAY);
      grant_timed(port, 1'b1, STORE_B, close_b);

      // opens C and D in consecutive mac_clk cycles
      wait_until(last_a + spacing * eq_period - GRANT_DELAY);
      grant_acquire();
      grant_present(port, 1'b0, STORE_C, FULL_RATE, 0, cycle, edge_c, accepted, 1'b1);
      open_c = $realtime;
      grant_present(port, 1'b0, STORE_D, FULL_RATE, 0, cycle, edge_d, accepted);
      grant_release();
      actual = (open_c - last_a) / eq_period;
      check("store_fetch_timing", edge_d == edge_c + 1 && close_a - burst_a.sampled[0] >= 4.0 * eq_period &&
            close_b - close_a >= 32.5 * eq_period && open_c - close_b > 0.0,
            $sformatf("port %0d: close A %0.1f, close B %0.1f, opens %0.1f cycles apart", port,
                      (close_a - burst_a.sampled[0]) / eq_period, (close_b - close_a) / eq_period,
                      real'(edge_d - edge_c)));

      // C and D, each staged before its burst and closed 33 or more cycles on
      wait_until(later(close_b + 16.0 * eq_period, open_c + 14.0 * eq_period));
      queue_burst(port, burst_c);
      wait_sampled(burst_c, 1);
      wait_until(later(close_b + 33.0 * eq_period, burst_c.sampled[0]) - GRANT_DELAY);
      grant_timed(port, 1'b1, STORE_C, close_c);
      wait_until(close_c + 16.0 * eq_period);
      queue_burst(port, burst_d);
      wait_sampled(burst_d, 1);
      wait_until(later(close_c + 33.0 * eq_period, burst_d.sampled[0]) - GRANT_DELAY);
      grant_timed(port, 1'b1, STORE_D, close_d);
      while (!burst_d.done)
        @(posedge pins.eq_clk);
      wait_cycles(30);

      check("store_meets_fetch", lanes[port].model.sram[STORE_A] != lanes[port].model.sram[STORE_B],
            $sformatf("port %0d: the model gives A and B the same record", port));
      store_records(port, '{STORE_A, STORE_B}, $sformatf("opens C and D %0.2f cycles after A's last word", actual),
                    ok);
    endtask

    // The closes of E and F come back to back before either snapshot is
    // taken, and the next open's fetch meets their write-backs. The closes
    // are taken to reach the lane before F's snapshot, as they do within 5
    // cycles of F's last word.
    task store_closes_trial(int port, int words, int close_gap, int open_gap, Channel channel, output bit ok);
      Burst        burst_e;
      Burst        burst_f;
      Burst        burst_g;
      real         open_e;
      real         open_f;
      real         open_g;
      real         close_f;
      real         close_g;
      logic [63:0] snapshot;
      longint      cycle;
      longint      edge_e;
      longint      edge_f;
      longint      edge_g;
      bit          accepted;

      burst_e = Burst::make("store E", source, channel, FULL_RATE, 0, 2, source.range(0, 127));
      burst_f = Burst::make("store F", source, channel, FULL_RATE, 0, words, source.range(0, 127));
      burst_g = Burst::make("store G", source, channel, FULL_RATE, 0, 8, source.range(0, 127));
      burst_e.gap = 2;
      burst_f.check_phase = 0;

      // windows of 32 cycles or more from open to close
      grant_timed(port, 1'b0, STORE_E, open_e);
      grant_timed(port, 1'b0, STORE_F, open_f);
      wait_until(open_f + 26.0 * eq_period);
      queue_burst(port, burst_e);
      queue_burst(port, burst_f);
      wait_sampled(burst_f, words);
      wait_until(burst_f.sampled[words - 1] + close_gap * eq_period - GRANT_DELAY);

      // The model has replaced E's snapshot with F's when E's close comes,
      // so E's write-back is booked with its own snapshot.
      snapshot = burst_e.result.snapshot(int'(burst_e.phases[burst_e.phases.size() - 1]));
      grant_acquire();
      grant_present(port, 1'b1, STORE_E, FULL_RATE, 0, cycle, edge_e, accepted, 1'b1, 1'b0);
      if (accepted)
        lanes[port].model.close_pending(STORE_E, snapshot);
      grant_present(port, 1'b1, STORE_F, FULL_RATE, 0, cycle, edge_f, accepted, open_gap == 1);
      close_f = $realtime;
      if (open_gap > 1)
        repeat (open_gap - 1)
          @(posedge pins.mac_clk);
      grant_present(port, 1'b0, STORE_G, FULL_RATE, 0, cycle, edge_g, accepted);
      grant_release();
      open_g = $realtime - GRANT_DELAY;
      check("store_fetch_timing", edge_f == edge_e + 1 && edge_g == edge_f + open_gap,
            $sformatf("port %0d: closes %0d and open %0d mac_clk cycles apart", port, edge_f - edge_e,
                      edge_g - edge_f));

      wait_until(later(close_f + 16.0 * eq_period, open_g + 14.0 * eq_period));
      queue_burst(port, burst_g);
      wait_sampled(burst_g, 1);
      wait_until(later(open_g + 32.0 * eq_period, close_f + 33.0 * eq_period) - GRANT_DELAY);
      grant_timed(port, 1'b1, STORE_G, close_g);
      while (!burst_g.done)
        @(posedge pins.eq_clk);
      wait_cycles(30);

      check("store_meets_fetch", lanes[port].model.sram[STORE_E] != lanes[port].model.sram[STORE_F],
            $sformatf("port %0d: the model gives E and F the same record", port));
      store_records(port, '{STORE_E, STORE_F},
                    $sformatf("F %0d words, closes %0d cycles after it, open %0d mac_clk cycles on", words,
                              close_gap, open_gap), ok);
    endtask

    // Opens C and D are swept from 8 to 14 cycles after A's last word, most
    // finely from 11 to 14, where a fetch meets the write-backs of A and B.
    // The ports interleave, so that each trial meets another clock phase.
    // Records C, D and G are read once at the end, because a lost write-back
    // of theirs also shows in the decisions of the next window that fetches
    // them.
    task store_fetch_port(int port, int index, int ports, int trials);
      Channel channel;
      real    actual;
      bit     ok;
      string  spacings;
      string  missed;
      int     taps[MAX_TAPS];

      channel = mild_channel(6.5, 0.3);
      taps = '{5, 72, -7, 3, 0, 0};
      record_write(port, STORE_A, make_record(taps, 6, 7'h2A, 1'b1));
      taps = '{-4, 50, 10, -2, 0, 0};
      record_write(port, STORE_B, make_record(taps, -5, 7'h55, 1'b1));
      record_write(port, STORE_E, make_record(taps, 3, 7'h3E, 1'b1));
      taps = '{2, 60, -3, 1, 0, 0};
      record_write(port, STORE_F, make_record(taps, -2, 7'h4F, 1'b1));

      for (int k = 0; k < trials; k++) begin
        real spacing;
        if (k < 3)
          spacing = 8.0 + 1.0 * k + 0.3 * index;
        else
          spacing = 10.9 + 1.6 * real'(ports * (k - 3) + index) / real'(ports * (trials - 3));
        store_fetch_trial(port, spacing, channel, actual, ok);
        spacings = {spacings, $sformatf(" %0.1f", actual)};
        if (!ok)
          missed = {missed, $sformatf(" %0.1f", actual)};
      end
      info("store_fetch_timing", $sformatf("port %0d opens C and D at%s cycles", port, spacings));

      for (int k = 0; k < 4; k++) begin
        int words;
        int close_gap;
        int open_gap;
        words     = 1 + (k + index) % 3;
        close_gap = 3 + (k + 2 * index) % 3;
        open_gap  = 1 + (3 * k + index) % 7;
        store_closes_trial(port, words, close_gap, open_gap, channel, ok);
        if (!ok)
          missed = {missed, $sformatf(" E%0d/%0d/%0d", words, close_gap, open_gap)};
      end
      store_records(port, '{STORE_C, STORE_D, STORE_G}, "at the end", ok);
      if (missed.len() != 0)
        $display("%10.3f ns  port %0d trials with a wrong record:%s", $realtime, port, missed);
    endtask

    // ----------------------------------------------------------------------
    // ahb: register map, transfer rules and statistics
    // ----------------------------------------------------------------------

    task expect_error(bit write, logic [15:0] address, logic [2:0] size, string what);
      ahb_result_t result;
      ahb_transfer(write, address, 32'hFFFF_FFFF, size, result);
      check("ahb_error_response", result.error && !result.aborted,
            $sformatf("%s %04h size %0d: no ERROR", what, address, size));
    endtask

    task test_ahb();
      logic [31:0] value;
      longint      count;
      longint      words;
      longint      previous;
      longint      values[COUNTERS];
      Burst        bursts[$];
      Channel      channel;

      // identity and reset values
      reg_read(16'h0000, value);
      check("register_map", value == (ID_VALUE | 32'(design_taps)), $sformatf("ID %08h", value));
      reg_read(16'h0004, value);
      check("register_map", value == 32'd0, $sformatf("STATUS %08h after clearing", value));
      for (int p = 0; p < PORTS; p++) begin
        reg_read(ctrl_address(p), value);
        check("register_map", value == CTRL_RESET, $sformatf("CTRL%0d %08h after reset", p, value));
      end

      // every port's record path takes an access right after the clear
      for (int p = 0; p < PORTS; p++) begin
        logic [63:0] record;
        record_write(p, 90 + p, {8'hA0 + 8'(p), 24'h5A_0F_3C, 32'hC3_96_69_00 + 32'(p)});
        record_read(p, 90 + p, record);
        check("record_access", record == lanes[p].model.sram[90 + p],
              $sformatf("port %0d record %016h after the clear", p, record));
      end

      // field limits and read-only registers
      reg_write(ctrl_address(2), 32'hFFFF_FFFF);
      reg_read(ctrl_address(2), value);
      check("register_map", value == 32'h00FF_0881, $sformatf("CTRL2 %08h after all ones", value));
      reg_write(ctrl_address(3), 32'h0033_0250);
      reg_read(ctrl_address(3), value);
      check("register_map", value == 32'h0033_0250, $sformatf("CTRL3 %08h", value));

      // step sizes one above the largest, and the largest
      reg_write(ctrl_address(3), 32'h0033_0990);
      reg_read(ctrl_address(3), value);
      check("register_map", value == 32'h0033_0880, $sformatf("CTRL3 %08h after steps of 9", value));
      reg_write(ctrl_address(3), 32'h0033_0880);
      reg_read(ctrl_address(3), value);
      check("register_map", value == 32'h0033_0880, $sformatf("CTRL3 %08h after steps of 8", value));
      reg_write(16'h0000, 32'h1234_5678);
      reg_read(16'h0000, value);
      check("register_map", value == (ID_VALUE | 32'(design_taps)),
            $sformatf("ID %08h after a write", value));
      reg_write(16'h0004, 32'hFFFF_FFFF);
      reg_read(16'h0004, value);
      check("register_map", value == 32'd0, $sformatf("STATUS %08h after a write", value));
      ctrl_write(2, CTRL_RESET);
      ctrl_write(3, CTRL_RESET);

      // sizes, alignment and holes
      expect_error(1'b0, 16'h0000, 3'd0, "byte read");
      expect_error(1'b1, ctrl_address(1), 3'd1, "halfword write");
      expect_error(1'b0, 16'h0102, 3'd2, "unaligned read");
      expect_error(1'b1, 16'h0105, 3'd2, "unaligned write");
      expect_error(1'b0, 16'h0008, 3'd2, "read");
      expect_error(1'b1, 16'h0120, 3'd2, "write");
      expect_error(1'b0, 16'h0200, 3'd2, "read");
      expect_error(1'b0, 16'h1040, 3'd2, "read");
      expect_error(1'b1, 16'h1800, 3'd2, "write");
      expect_error(1'b0, 16'h4000, 3'd2, "read");
      expect_error(1'b1, 16'h7FFC, 3'd3, "doubleword write");
      reg_read(ctrl_address(1), value);
      check("ahb_error_no_effect", value == CTRL_RESET, $sformatf("CTRL1 %08h after failed writes", value));

      // 64-bit records on the 32-bit bus
      reg_write(record_address(2, 5), 32'h1111_2222);
      reg_read(record_address(2, 5), value);
      check("record_access", value == 32'd0, $sformatf("low word %08h before the high write", value));
      reg_write(record_address(2, 5) + 16'd4, 32'h8333_4444);
      lanes[2].model.sram[5] = 64'h8333_4444_1111_2222;
      compare_record(2, 5, "record_access");
      reg_read(record_address(2, 5), value);
      reg_read(record_address(3, 9) + 16'd4, value);
      check("record_access", value == 32'h8333_4444,
            $sformatf("held high word %08h at another address", value));
      reg_write(record_address(2, 6), 32'h5555_6666);
      reg_write(record_address(2, 7) + 16'd4, 32'h8777_0000);
      lanes[2].model.sram[7] = 64'h8777_0000_5555_6666;
      compare_record(2, 6, "record_access");
      compare_record(2, 7, "record_access");
      reg_write(record_address(4, 20), 32'h0102_0304);
      reg_read(record_address(4, 21), value);
      reg_write(record_address(4, 20) + 16'd4, 32'h8506_0708);
      lanes[4].model.sram[20] = 64'h8506_0708_0102_0304;
      compare_record(4, 20, "record_access");
      compare_record(3, 5, "record_access");

      // traffic for the counters
      channel = mild_channel(6.5, 0.3);
      for (int i = 0; i < 6; i++)
        bursts.push_back(Burst::make($sformatf("ahb %0d", i), source, channel, FULL_RATE, 2,
                                    (i == 2) ? 400 : 20, 4 * i));
      window(0, 1, FULL_RATE, 2, bursts[0]);
      send_burst(1, bursts[1]);

      // counter hold and clear
      drain();
      compare_all_counters("counters");
      reg_read(stat_address(0, CNT_WORDS), value);
      reg_read(stat_address(1, CNT_NO_RECORD) + 16'd4, value);
      check("counter_access", value == 32'd0, $sformatf("held high half %08h", value));
      queue_burst(0, bursts[2]);
      wait_started(bursts[2]);
      previous = 0;
      for (int i = 0; i < 4; i++) begin
        stat_read(0, CNT_WORDS, count);
        check("counter_access", count > previous, $sformatf("words %0d after %0d", count, previous));
        previous = count;
      end
      drain();
      reg_write(stat_address(0, CNT_WORDS), 32'd0);
      reg_write(stat_address(0, CNT_OPEN) + 16'd4, 32'd0);
      lanes[0].model.counter[CNT_WORDS] = 0;
      lanes[0].model.counter[CNT_OPEN]  = 0;
      stat_read(0, CNT_WORDS, count);
      check("counter_access", count == 0, $sformatf("words %0d after a clear", count));
      stat_read(0, CNT_OPEN, count);
      check("counter_access", count == 0, $sformatf("opens %0d after a clear of the high half", count));
      info("counter_access", "a carry out of the low word needs 2^32 events and is not reached");

      // lane enable low discards the burst and keeps the staged record
      record_write(4, 70, plain_record(62, 1, 7'h70));
      ctrl_settings(4, 1'b0, 3, 7, 40);
      open_window(4, 70, FULL_RATE, 0);
      wait_cycles(40);
      bursts[3].check_phase = 0;
      words = lanes[4].words_out;
      send_burst(4, bursts[3]);
      wait_cycles(20);
      words = lanes[4].words_out - words;
      wait_cycles(20);
      ctrl_settings(4, 1'b1, 3, 7, 40);
      wait_cycles(20);
      send_burst(4, bursts[4]);
      wait_cycles(30);
      close_window(4, 70);
      check("lane_enable", bursts[3].discarded && words == 0 && bursts[4].applied != null &&
            bursts[4].applied.onu == 70,
            $sformatf("disabled burst gave %0d words", words));

      // settings are taken at the first word of each burst
      ctrl_settings(5, 1'b1, 1, 6, 30);
      window(5, 2, FULL_RATE, 2, bursts[5]);
      ctrl_settings(5, 1'b1, 6, 2, 50);
      bursts.push_back(Burst::make("ahb 6", source, channel, FULL_RATE, 2, 30, 9));
      window(5, 2, FULL_RATE, 2, bursts[6]);

      // a later AHB write replaces a stored record
      record_write(4, 70, plain_record(64, 0, 7'h71));

      drain();
      compare_all_counters("counters");
      compare_record(0, 1, "records");
      compare_record(4, 70, "records");
      compare_record(5, 2, "records");
    endtask

    // ----------------------------------------------------------------------
    // taps: full-range taps and saturating steps on every lane
    // ----------------------------------------------------------------------

    // The second window trains with full steps toward an amplitude that the
    // samples cannot reach, so the main tap runs into its upper limit.
    task taps_port(int port, Burst first, Burst second, Burst near_zero, Burst last);
      window(port, 70, FULL_RATE, 0, first);
      ctrl_settings(port, 1'b1, 0, 0, 255);
      wait_cycles(20);
      window(port, 70, FULL_RATE, 10, second);

      // Small taps on noise keep the slicer input near zero, so a product
      // bit of any tap at any position shows in the decisions.
      ctrl_settings(port, 1'b1, 8, 8, 40);
      window(port, 73, FULL_RATE, 0, near_zero);

      // Every data word trains with the smallest step and the flush word
      // tracks with the largest, so the last update moves every tap by one.
      // The close comes during the burst, so the window is stored at its
      // snapshot.
      ctrl_settings(port, 1'b1, 8, 0, 40);
      open_window(port, 71, FULL_RATE, TAPS_LAST_WORDS);
      wait_cycles(40);
      queue_burst(port, last);
      while (last.driven < 5)
        @(posedge pins.eq_clk);
      close_window(port, 71);
      while (!last.done)
        @(posedge pins.eq_clk);
      wait_cycles(30);

      // seven silent windows bring the window number round, and the close
      // of ONU 71 then only removes its staged record
      for (int i = 0; i < WINDOWS - 1; i++) begin
        open_window(port, 72, FULL_RATE, 0);
        close_window(port, 72);
      end
      open_window(port, 71, FULL_RATE, 0);
      wait_cycles(30);
      close_window(port, 71);
    endtask

    task test_taps();
      Burst   first [PORTS];
      Burst   second [PORTS];
      Burst   near_zero [PORTS];
      Burst   last [PORTS];
      longint values [COUNTERS];
      int     clamps;

      // taps at or above the design's count are random too and must be ignored
      for (int p = 0; p < PORTS; p++) begin
        Channel      noise;
        int          taps[MAX_TAPS];
        logic [63:0] record;
        noise = new(0.0, 9.0);
        foreach (taps[k])
          taps[k] = source.range(-128, 127);
        record       = make_record(taps, source.range(-128, 127), source.range(0, 127), 1'b1);
        first[p]     = Burst::make("random taps", source, noise, FULL_RATE, 0, 150, 8 * p);
        second[p]    = Burst::make("full steps", source, clean_channel(15.0), FULL_RATE, 10, 60, 8 * p + 4);
        near_zero[p] = Burst::make("small taps", source, noise, FULL_RATE, 0, 150, 8 * p + 5);
        last[p]      = Burst::make("closed early", source, clean_channel(8.0), FULL_RATE, TAPS_LAST_WORDS,
                                   TAPS_LAST_WORDS, 8 * p + 6);
        record_write(p, 70, record);
        foreach (taps[k])
          taps[k] = source.range(-4, 4);
        record_write(p, 73, make_record(taps, source.range(-3, 3), source.range(0, 127), 1'b1));
        ctrl_settings(p, 1'b1, 8, 8, source.range(0, 255));
      end

      threads_done = 0;
      for (int p = 0; p < PORTS; p++) begin
        automatic int port = p;
        fork
          begin
            taps_port(port, first[port], second[port], near_zero[port], last[port]);
            threads_done++;
          end
        join_none
      end
      while (threads_done < PORTS)
        @(posedge pins.eq_clk);
      drain();

      clamps = 0;
      for (int p = 0; p < PORTS; p++) begin
        compare_counters(p, "counters", values);
        compare_record(p, 70, "records");
        check("taps_saturate", second[p].result.clamps > 0,
              $sformatf("port %0d: no accumulator reached its limit", p));
        clamps += second[p].result.clamps;
        compare_record(p, 73, "records");

        // one write-back of the early-closed window, with the flush word's update
        compare_record(p, 71, "store_at_snapshot");
        check("store_at_snapshot", values[CNT_STORE] == 4 && lanes[p].model.counter[CNT_STORE] == 4,
              $sformatf("port %0d: %0d windows stored, 4 expected", p, values[CNT_STORE]));
      end
      info("taps_saturate", $sformatf("%0d clamped accumulator updates over the eight lanes", clamps));
      info("store_at_snapshot", "ONU 71 closed during its burst, then its window number reused after seven silent windows");
    endtask

    // ----------------------------------------------------------------------
    // reset_eq: eq_clk reset against a full grant stream
    // ----------------------------------------------------------------------

    bit      stream_reset_on   = 0;
    bit      stream_reset_done = 0;
    bit      reset_watch_on    = 0;
    realtime last_eq_edge      = 0.0;
    realtime ready_fall_time   = -1.0;

    // reset under watch
    bit      reset_open    = 0;
    realtime reset_fall    = 0.0;
    realtime reset_entry   = 0.0;
    int      reset_edges   = 0;
    int      reset_offered = 0;
    int      reset_taken   = 0;
    int      reset_late    = 0;

    // Opens and closes of ports 0 to 3 in pairs, one message presented for
    // every edge. A message handshaked while eq_rst_n is low is left out of
    // the model, as the reset empties the grant FIFO.
    task stream_for_reset();
      longint cycle;
      longint mac_edge;
      bit     accepted;
      int     index;

      index = 0;
      grant_acquire();
      @(posedge pins.mac_clk);
      while (stream_reset_on) begin
        int port;
        int onu;
        bit close_message;
        port          = (index / 2) % 4;
        close_message = index % 2;
        onu           = 180 + 4 * port + (index / 8) % 4;
        grant_present(port, close_message, onu, FULL_RATE, 0, cycle, mac_edge, accepted, 1'b1, 1'b0);
        if (accepted && pins.eq_rst_n === 1'b1) begin
          if (close_message)
            lanes[port].model.close(onu);
          else
            lanes[port].model.open(onu, FULL_RATE, 0);
        end
        index++;
      end
      #(GRANT_DELAY);
      grant_idle();
      grant_release();
      stream_reset_done = 1;
    endtask

    task watch_eq_edges();
      while (reset_watch_on) begin
        @(posedge pins.eq_clk);
        last_eq_edge = $realtime;
      end
    endtask

    task watch_ready_fall();
      while (reset_watch_on) begin
        @(negedge pins.grant_ready);
        if (ready_fall_time < 0.0)
          ready_fall_time = $realtime;
      end
    endtask

    // The eq_clk logic is taken to be in reset from the third eq_clk edge
    // after eq_rst_n falls, the earliest that the synchronizer and the three
    // distribution stages allow.
    task watch_grant_edges();
      while (reset_watch_on) begin
        bit handshake;
        @(posedge pins.mac_clk);
        if (reset_open) begin
          handshake = pins.grant_valid === 1'b1 && pins.grant_ready === 1'b1;
          reset_edges++;
          if (pins.grant_valid === 1'b1)
            reset_offered++;
          if (handshake)
            reset_taken++;
          if ($realtime > reset_entry - 0.0005) begin
            if (handshake)
              reset_late++;
            check("eq_reset_no_grant", !handshake,
                  $sformatf("message handshaked %0.3f ns after eq_rst_n fell, %0.3f ns in reset",
                            $realtime - reset_fall, $realtime - reset_entry));
          end
          check("eq_reset_ready_low", pins.grant_ready !== 1'b1,
                $sformatf("grant_ready high %0.3f ns after eq_rst_n fell", $realtime - reset_fall));
        end
      end
    endtask

    // eq_rst_n falls alone in mid-burst on ports 4 to 7, at a chosen phase to
    // mac_clk and eq_clk, while the MAC keeps grant_valid high.
    task eq_reset_stream();
      Burst   traffic [PORTS];
      Channel channel;
      real    mac_offsets [STREAM_RESETS];
      real    eq_targets  [STREAM_RESETS];
      real    delay_min;
      real    delay_max;
      int     offered;
      int     taken;
      int     late;
      int     waited;
      longint values[COUNTERS];

      mac_offsets = '{0.18, 0.46, 0.74, 1.02, 0.32};
      eq_targets  = '{0.65, 0.17, 0.41, 0.72, 0.29};
      delay_min   = 1.0e9;
      delay_max   = -1.0;
      offered     = 0;
      taken       = 0;
      late        = 0;
      channel     = isi_channel(6.5, 0.4);

      reset_watch_on    = 1;
      stream_reset_on   = 1;
      stream_reset_done = 0;
      fork
        watch_eq_edges();
        watch_ready_fall();
        watch_grant_edges();
        stream_for_reset();
      join_none
      wait_grant_ready(2000, waited);
      repeat (30)
        @(posedge pins.mac_clk);

      for (int k = 0; k < STREAM_RESETS; k++) begin
        realtime fall;
        real     phase_mac;
        real     phase_eq;
        real     delay;

        // bursts past their core start on ports 4 to 7
        for (int p = 4; p < PORTS; p++) begin
          traffic[p] = Burst::make($sformatf("stream reset %0d", k), source, channel, FULL_RATE, 0,
                                   40 + 8 * (p - 4) + 4 * k, 8 * p + k);
          traffic[p].check_phase = 0;
          queue_burst(p, traffic[p]);
        end
        for (int p = 4; p < PORTS; p++)
          while (traffic[p].driven <= CORE_START + 2)
            @(posedge pins.eq_clk);

        // the first mac_clk edge from which the offset meets the eq_clk phase
        phase_mac = mac_offsets[k];
        do begin
          @(posedge pins.mac_clk);
          fall     = $realtime + phase_mac;
          phase_eq = fall - last_eq_edge;
          phase_eq = phase_eq - eq_period * $floor(phase_eq / eq_period);
        end while (phase_eq < eq_targets[k] - 0.08 || phase_eq > eq_targets[k] + 0.08);
        #(phase_mac);

        if (pins.grant_ready !== 1'b1)
          check("eq_reset_no_grant", 0, $sformatf("reset %0d: grant_ready already low as eq_rst_n falls", k));
        reset_fall      = $realtime;
        reset_entry     = reset_fall - phase_eq + 3.0 * eq_period;
        reset_edges     = 0;
        reset_offered   = 0;
        reset_taken     = 0;
        reset_late      = 0;
        ready_fall_time = -1.0;
        reset_open      = 1;
        eq_reset_assert();

        // held past the bursts and the shortest reset
        repeat (24)
          @(posedge pins.mac_clk);
        for (int p = 4; p < PORTS; p++)
          while (!traffic[p].done)
            @(posedge pins.eq_clk);
        for (int p = 0; p < PORTS; p++)
          close_prefixes(p);
        @(posedge pins.eq_clk);
        #(0.3);
        reset_open    = 0;
        pins.eq_rst_n = 1'b1;

        check("eq_reset_no_grant", reset_offered == reset_edges,
              $sformatf("reset %0d: no message offered at %0d of %0d edges", k, reset_edges - reset_offered,
                        reset_edges));
        delay = (ready_fall_time >= reset_fall) ? ready_fall_time - reset_fall : -1.0;
        if (delay >= 0.0 && delay < delay_min)
          delay_min = delay;
        if (delay > delay_max)
          delay_max = delay;
        offered += reset_offered;
        taken   += reset_taken;
        late    += reset_late;
        $display("%10.3f ns  INFO eq_reset_no_grant: %s %s", $realtime,
                 $sformatf("reset %0d at %0.3f ns, %0.3f ns after mac_clk and %0.3f ns after eq_clk;", k,
                           reset_fall, phase_mac, phase_eq),
                 $sformatf("%0d offered, %0d taken, %0d of them in reset; grant_ready fell %0.3f ns after eq_rst_n",
                           reset_offered, reset_taken, reset_late, delay));

        // records cleared, then the stream runs before the next reset
        wait_grant_ready(2000, waited);
        check("eq_reset_no_grant", pins.grant_ready === 1'b1,
              $sformatf("reset %0d: grant_ready low %0d mac_clk edges after release", k, waited));
        repeat (30)
          @(posedge pins.mac_clk);
      end

      stream_reset_on = 0;
      while (!stream_reset_done)
        @(posedge pins.eq_clk);
      reset_watch_on = 0;
      info("eq_reset_no_grant", $sformatf("%0d resets, %0d offered and %0d taken with eq_rst_n low, %0d in reset",
                                          STREAM_RESETS, offered, taken, late));
      info("eq_reset_ready_low", $sformatf("grant_ready fell %0.3f to %0.3f ns after eq_rst_n",
                                           delay_min, delay_max));

      // every message after the last clearing was taken
      drain();
      for (int p = 0; p < 4; p++)
        compare_counters(p, "counters", values);
    endtask

    // ----------------------------------------------------------------------
    // reset_eq: eq_clk reset in mid-traffic
    // ----------------------------------------------------------------------

    task test_reset_eq();
      Burst        cut [PORTS];
      Burst        after [PORTS];
      Burst        first_word;
      Burst        stored;
      Burst        resync;
      Channel      channel;
      ahb_result_t result;
      ahb_result_t first_result;
      logic [31:0] value;
      logic [63:0] record;
      realtime     ready_time;
      int          errors;
      int          waited;
      longint      values[COUNTERS];
      longint      handshake;
      longint      mac_edge;
      bit          accepted;
      bit          grant_done;
      longint      release_mac;
      longint      words;

      channel = isi_channel(6.5, 0.4);
      stored  = Burst::make("stored", source, channel, FULL_RATE, 8, 30, 5);
      for (int p = 0; p < PORTS; p++) begin
        cut[p]   = Burst::make("cut by reset", source, channel, FULL_RATE, 8, 150 + 20 * p, 8 * p);
        after[p] = Burst::make("after reset", source, channel, FULL_RATE, 0, 20, 8 * p + 3);
        after[p].check_phase = 0;
      end
      resync     = Burst::make("after stale close", source, channel, FULL_RATE, 8, 30, 61);
      first_word = Burst::make("first cycle", source, channel, FULL_RATE, 0, 12, 1);
      first_word.expect_nothing = 1;
      first_word.release_pin    = RELEASE_EQ;

      // a stored record that the clearing must erase
      window(0, 5, FULL_RATE, 8, stored);
      wait_cycles(30);
      compare_record(0, 5, "records");

      // every port in a burst
      for (int p = 1; p < PORTS; p++)
        open_window(p, 20 + p, FULL_RATE, 8);
      wait_cycles(40);
      for (int p = 1; p < PORTS; p++)
        queue_burst(p, cut[p]);
      foreach (cut[p])
        if (p > 0)
          wait_started(cut[p]);

      // a record still staged when the reset comes must be lost with it
      open_window(1, 41, FULL_RATE, 0);
      wait_cycles(60);

      // eq_rst_n during a write in wait states
      fork
        begin
          ahb_transfer(1'b1, ctrl_address(0), 32'h0020_0551, 3'd2, result);
        end
      join_none
      @(posedge pins.hclk);
      while (!ahb_waiting && ahb_busy)
        @(posedge pins.hclk);
      check("r5_write_in_wait", ahb_waiting, "the write had no wait state");
      #(0.2);
      eq_reset_assert();
      while (ahb_busy)
        @(posedge pins.hclk);
      check("r5_write_in_wait", result.error, "the write that met the reset ended OKAY");

      // transfers and grants while in reset
      ahb_transfer(1'b0, 16'h0000, 32'd0, 3'd2, result);
      check("eq_reset_ahb", result.error, $sformatf("read in reset ended OKAY with %08h", result.data));
      check("eq_reset_grant", pins.grant_ready === 1'b0, "grant_ready high in reset");
      wait_cycles(20);
      for (int p = 0; p < PORTS; p++)
        close_prefixes(p);

      // first cycle after release: a grant, an AHB transfer and a sample word
      grant_done = 0;
      fork
        begin
          grant_acquire();
          @(posedge pins.mac_clk);
          grant_present(2, 1'b0, 33, FULL_RATE, 0, handshake, mac_edge, accepted);
          grant_release();
          ready_time = $realtime;
          grant_done = 1;
        end
      join_none
      wait_cycles(4);
      words = lanes[0].words_out;
      queue_burst(0, first_word);
      while (pins.eq_rst_n !== 1'b1)
        #(0.01);
      release_mac = pins.mac_cycle;
      ahb_transfer(1'b1, ctrl_address(3), 32'h0011_0441, 3'd2, first_result, 1'b1);
      check("eq_reset_first_cycle", first_result.error, "transfer in the first cycle ended OKAY");

      // bursts with no record while the records are cleared
      wait_cycles(40);
      queue_burst(1, after[1]);
      queue_burst(6, after[6]);
      queue_burst(7, after[7]);

      // ERROR until the hclk side sees the release, then the clearing status
      errors = 0;
      do begin
        ahb_transfer(1'b0, 16'h0000, 32'd0, 3'd2, result);
        if (result.error)
          errors++;
      end while (result.error && errors < 100);
      check("eq_reset_ahb", !result.error && result.data == (ID_VALUE | 32'(design_taps)),
            $sformatf("first transfer after release: error %b data %08h", result.error, result.data));
      reg_read(16'h0004, value);
      check("r6_clearing", value[0] == 1'b1, $sformatf("STATUS %08h during the clearing", value));
      ahb_transfer(1'b0, record_address(0, 5), 32'd0, 3'd2, result);
      record_read(0, 5, record);
      check("r6_clearing", !result.error && result.waits > 20 && record == '0,
            $sformatf("record read after %0d wait states: %016h", result.waits, record));
      reg_read(16'h0004, value);
      check("r6_clearing", value[0] == 1'b0, $sformatf("STATUS %08h after the clearing", value));

      while (!grant_done)
        @(posedge pins.eq_clk);
      check("r6_clearing", ready_time - release_time >= 256 * eq_period,
            $sformatf("grant taken %0.1f ns after release", ready_time - release_time));
      check("eq_reset_first_cycle", mac_edge >= release_mac + 1, "grant taken in the first cycle");
      info("eq_reset_first_cycle", $sformatf("grant taken %0d mac_clk edges after release",
                                             mac_edge - release_mac));
      check("eq_reset_first_cycle", lanes[0].words_out == words, "the first-cycle burst was decided");

      // no transfer repeated after the reset
      reg_read(ctrl_address(0), value);
      check("r5_no_repeat", value == CTRL_RESET, $sformatf("CTRL0 %08h after reset", value));
      reg_read(ctrl_address(3), value);
      check("eq_reset_first_cycle", value == CTRL_RESET, $sformatf("CTRL3 %08h after reset", value));

      // the staged open of port 2, and a close that belongs to before the reset
      wait_cycles(30);
      send_burst(2, after[2]);
      wait_cycles(30);
      close_window(2, 33);
      close_window(7, 27);
      wait_cycles(30);

      drain();
      for (int p = 0; p < PORTS; p++) begin
        compare_counters(p, "counters", values);
        compare_record(p, (p == 0) ? 5 : 20 + p, "records");
      end
      compare_record(2, 33, "records");
      check("r3_close_after_reset", lanes[7].model.counter[CNT_DROP] == 1 && lanes[7].model.sram[27] == '0,
            "the model does not drop the stale close");

      // the stale close must not shift the windows that follow it
      window(7, 28, FULL_RATE, 8, resync);
      drain();
      compare_record(7, 28, "records");
      check("r3_close_after_reset", lanes[7].model.counter[CNT_STORE] == 1 && lanes[7].model.sram[28] != '0,
            "the window after the stale close was not stored");

      // eq_rst_n during a read in wait states
      fork
        begin
          ahb_transfer(1'b0, stat_address(6, CNT_WORDS), 32'd0, 3'd2, result);
        end
      join_none
      @(posedge pins.hclk);
      while (!ahb_waiting && ahb_busy)
        @(posedge pins.hclk);
      check("r5_read_in_wait", ahb_waiting, "the read had no wait state");
      #(0.2);
      eq_reset_assert();
      while (ahb_busy)
        @(posedge pins.hclk);
      check("r5_read_in_wait", result.error, $sformatf("the read that met the reset ended OKAY with %08h",
                                                        result.data));
      wait_cycles(10);
      @(posedge pins.eq_clk);
      #(0.3);
      pins.eq_rst_n = 1'b1;
      release_time = $realtime;
      errors = 0;
      do begin
        ahb_transfer(1'b0, 16'h0000, 32'd0, 3'd2, result);
        if (result.error)
          errors++;
      end while (result.error && errors < 100);
      check("r5_read_in_wait", !result.error && result.data == (ID_VALUE | 32'(design_taps)) && errors > 0,
            $sformatf("%0d errors, then %08h", errors, result.data));
      wait_grant_ready(2000, waited);
      compare_counters(6, "counters", values);

      eq_reset_stream();
      reset_open_windows();
    endtask

    // Two windows of port 5 are open when eq_rst_n falls: one waiting for
    // its burst and one opened ahead of it. The reset forgets both, so the
    // close of a window that the same ONU opens after the release takes
    // that window's number, and the window is written back.
    task reset_open_windows();
      Burst   burst;
      int     waited;
      longint values[COUNTERS];

      burst = Burst::make("after open windows", source, isi_channel(6.5, 0.4), FULL_RATE, 8, 30, 83);
      open_window(5, 200, FULL_RATE, 8);
      open_window(5, 201, FULL_RATE, 8);
      wait_cycles(20);
      eq_reset_assert();
      wait_cycles(10);
      @(posedge pins.eq_clk);
      #(0.3);
      pins.eq_rst_n = 1'b1;
      wait_grant_ready(2000, waited);
      check("r3_close_after_reset", pins.grant_ready === 1'b1,
            $sformatf("grant_ready low %0d mac_clk edges after release", waited));

      window(5, 201, FULL_RATE, 8, burst);
      wait_cycles(30);
      drain();
      compare_record(5, 201, "r3_close_after_reset");
      check("r3_close_after_reset", lanes[5].model.counter[CNT_STORE] == 1 && lanes[5].model.sram[201] != '0,
            "the model did not store the window opened after the reset");
      compare_counters(5, "counters", values);
    endtask

    // ----------------------------------------------------------------------
    // reset_adc: sample clock resets in mid-burst, clock stopped and idle
    // ----------------------------------------------------------------------

    // The reset is asserted after the sample clock has stopped in mid-burst.
    // The burst must end without another adc_clk edge, so its window is
    // written back before the clock runs again. A reset just after a short
    // burst then checks that the read side is emptied too.
    task stopped_clock_port(int port, int onu, int stop_at, Burst cut, Burst brief);
      longint words;
      int     waited;

      open_window(port, onu, FULL_RATE, 2);
      wait_cycles(40);
      queue_burst(port, cut);
      while (cut.driven < stop_at)
        @(posedge pins.eq_clk);

      // clock held low, then the reset
      adc_stop[port] = 1;
      wait_cycles(2);
      #(0.37);
      pins.adc_rst_n[port]   = 1'b0;
      lanes[port].burst_core = 0;
      foreach (lanes[port].expected[k])
        if (lanes[port].expected[k].burst == cut)
          lanes[port].expected[k].mode = EXPECT_CUT;
      wait_cycles(16);
      close_cut(port);
      close_window(port, onu);
      wait_cycles(24);
      compare_record(port, onu, "adc_reset_stopped_clock");
      words = lanes[port].words_out;

      // clock running again with the reset held
      adc_stop[port] = 0;
      wait_cycles(48);
      pins.adc_rst_n[port] = 1'b1;
      while (!cut.done)
        @(posedge pins.eq_clk);
      check("adc_reset_stopped_clock", lanes[port].words_out == words,
            $sformatf("port %0d: %0d words decided after the cut", port, lanes[port].words_out - words));
      info("adc_reset_stopped_clock", "every port in turn, the cut judged before the clock restarts");

      // idle reset after a short burst
      wait_cycles(8);
      send_burst(port, brief);
      waited = 0;
      while (lanes[port].expected.size() != 0 && waited < 100) begin
        @(posedge pins.eq_clk);
        waited++;
      end
      words = lanes[port].words_out;
      #(0.21);
      pins.adc_rst_n[port] = 1'b0;
      wait_cycles(48);
      pins.adc_rst_n[port] = 1'b1;
      wait_cycles(30);
      check("adc_reset_idle", lanes[port].words_out == words,
            $sformatf("port %0d: %0d words decided from an idle reset", port, lanes[port].words_out - words));
      threads_done++;
    endtask

    task traffic_port(int port, int onu, Burst burst);
      open_window(port, onu, FULL_RATE, 8);
      wait_cycles(40);
      send_burst(port, burst);
      wait_cycles(30);
      close_window(port, onu);
      threads_done++;
    endtask

    task test_reset_adc();
      longint words;
      longint value;
      Burst   plan [PORTS];
      Burst   stop_cut [PORTS];
      Burst   brief [PORTS];
      Burst   traffic [PORTS];
      Burst   first_word;
      Burst   later;
      Channel channel;
      longint values[COUNTERS];

      channel = isi_channel(6.5, 0.4);
      for (int p = 0; p < PORTS; p++)
        plan[p] = Burst::make("traffic", source, channel, FULL_RATE, 8, 120, 8 * p);
      first_word = Burst::make("first cycle", source, channel, FULL_RATE, 0, 12, 2);
      first_word.expect_nothing = 1;
      first_word.release_pin    = RELEASE_ADC;
      later = Burst::make("after adc reset", source, channel, FULL_RATE, 2, 30, 9);

      for (int p = 0; p < PORTS; p++)
        open_window(p, 80 + p, FULL_RATE, 8);
      wait_cycles(40);
      for (int p = 0; p < PORTS; p++)
        queue_burst(p, plan[p]);
      while (plan[3].driven < 50)
        @(posedge pins.eq_clk);
      #(0.37);
      pins.adc_rst_n[3] = 1'b0;
      wait_cycles(40);
      close_cut(3);

      // the first word after release must be ignored
      words = lanes[3].words_out;
      queue_burst(3, first_word);
      while (!first_word.done)
        @(posedge pins.eq_clk);
      wait_cycles(40);
      check("adc_reset_first_cycle", lanes[3].words_out == words,
            $sformatf("%0d words decided from the first-cycle burst", lanes[3].words_out - words));

      for (int p = 0; p < PORTS; p++)
        while (!plan[p].done)
          @(posedge pins.eq_clk);
      wait_cycles(30);
      for (int p = 0; p < PORTS; p++)
        close_window(p, 80 + p);

      // the lane works again
      window(3, 90, FULL_RATE, 2, later);
      drain();
      for (int p = 0; p < PORTS; p++) begin
        compare_counters(p, "counters", values, (p == 3) ? 8'b0110_0000 : 8'b0);
        compare_record(p, 80 + p, "records");
      end
      compare_record(3, 90, "records");
      info("counters", "port 3 overflow and underflow counts around its reset are not judged");

      // stopped sample clocks, four ports at a time while the others run
      for (int half = 0; half < 2; half++) begin
        threads_done = 0;
        for (int p = 0; p < PORTS; p++) begin
          automatic int port = p;
          if (p / 4 == half) begin
            stop_cut[p] = Burst::make("stopped clock", source, channel, FULL_RATE, 2, 40, 5 * p);
            brief[p]    = Burst::make("after stopped clock", source, channel, FULL_RATE, 0, 3, 5 * p + 1);
            fork
              stopped_clock_port(port, 100 + port, 12 + 5 * (port % 4), stop_cut[port], brief[port]);
            join_none
          end else begin
            traffic[p] = Burst::make("beside stopped clocks", source, channel, FULL_RATE, 8, 160, 7 * p);
            fork
              traffic_port(port, 110 + port, traffic[port]);
            join_none
          end
        end
        while (threads_done < PORTS)
          @(posedge pins.eq_clk);
      end

      drain();
      for (int p = 0; p < PORTS; p++) begin
        stat_read(p, CNT_WORDS, value);
        check("counters", value == lanes[p].model.counter[CNT_WORDS],
              $sformatf("port %0d words counted %0d, model %0d", p, value, lanes[p].model.counter[CNT_WORDS]));
        compare_record(p, 110 + p, "records");
      end
    endtask

    // ----------------------------------------------------------------------
    // reset_mac: grant clock reset with windows in flight
    // ----------------------------------------------------------------------

    task test_reset_mac();
      Burst   plan [PORTS];
      Channel channel;
      longint values[COUNTERS];
      longint handshake;
      longint mac_edge;
      longint release_edge;
      bit     accepted;
      bit     grant_done;
      int     high_edges;

      channel = isi_channel(6.5, 0.4);
      for (int p = 0; p < PORTS; p++)
        plan[p] = Burst::make("traffic", source, channel, FULL_RATE, 6, 100, 8 * p);

      // windows opened before the reset are completed after it
      for (int p = 0; p < PORTS; p++)
        open_window(p, 90 + p, FULL_RATE, 6);

      // a silent window leaves the FIFO pointers away from zero at the reset
      open_window(5, 98, FULL_RATE, 0);
      close_window(5, 98);
      wait_cycles(40);
      for (int p = 0; p < PORTS; p++)
        if (p != 4)
          queue_burst(p, plan[p]);
      wait_cycles(30);

      @(posedge pins.mac_clk);
      #(0.4);
      pins.mac_rst_n = 1'b0;
      grant_done = 0;
      fork
        begin
          grant_acquire();
          @(posedge pins.mac_clk);
          grant_present(4, 1'b0, 94, FULL_RATE, 6, handshake, mac_edge, accepted);
          grant_release();
          grant_done = 1;
        end
      join_none
      high_edges = 0;
      @(posedge pins.mac_clk);
      repeat (20) begin
        @(posedge pins.mac_clk);
        if (pins.grant_ready === 1'b1)
          high_edges++;
      end
      check("mac_reset_ready_low", high_edges == 0, $sformatf("grant_ready high on %0d edges in reset",
                                                             high_edges));

      // release just after an edge, with the message already presented
      #(0.05);
      pins.mac_rst_n = 1'b1;
      release_edge   = pins.mac_cycle;
      while (!grant_done)
        @(posedge pins.mac_clk);
      check("mac_reset_first_cycle", mac_edge >= release_edge + 1,
            $sformatf("message taken %0d edges after release", mac_edge - release_edge));
      info("mac_reset_first_cycle", $sformatf("message taken %0d mac_clk edges after release",
                                              mac_edge - release_edge));

      // port 4 now holds two windows of ONU 94
      wait_cycles(40);
      send_burst(4, plan[4]);
      for (int p = 0; p < PORTS; p++)
        while (!plan[p].done)
          @(posedge pins.eq_clk);
      wait_cycles(30);
      for (int p = 0; p < PORTS; p++)
        close_window(p, 90 + p);
      drain();
      for (int p = 0; p < PORTS; p++) begin
        compare_counters(p, "counters", values);
        compare_record(p, 90 + p, "records");
      end
    endtask

    // ----------------------------------------------------------------------
    // reset_ahb: hresetn in a data phase and in traffic
    // ----------------------------------------------------------------------

    task test_reset_ahb();
      Burst        plan [PORTS];
      Channel      channel;
      ahb_result_t result;
      ahb_result_t first_result;
      logic [31:0] value;
      longint      values[COUNTERS];

      channel = isi_channel(6.5, 0.4);
      for (int p = 0; p < PORTS; p++)
        plan[p] = Burst::make("traffic", source, channel, FULL_RATE, 6, 160, 8 * p);

      ctrl_settings(1, 1'b1, 4, 6, 44);
      record_write(1, 9, plain_record(61, 2, 7'h19));

      for (int p = 0; p < PORTS; p++)
        open_window(p, 120 + p, FULL_RATE, 6);
      wait_cycles(40);
      for (int p = 0; p < PORTS; p++)
        queue_burst(p, plan[p]);
      wait_cycles(50);

      // hresetn in the data phase of a write
      fork
        begin
          ahb_transfer(1'b1, ctrl_address(2), 32'h0030_0661, 3'd2, result);
        end
      join_none
      @(posedge pins.hclk);
      while (!ahb_waiting && ahb_busy)
        @(posedge pins.hclk);
      check("hresetn_abandoned", ahb_waiting, "the write had no wait state");
      #(0.2);
      pins.hresetn = 1'b0;
      while (ahb_busy)
        @(posedge pins.hclk);
      check("hresetn_abandoned", result.aborted, "the transfer was not abandoned");
      repeat (5)
        @(posedge pins.hclk);

      // a transfer in the first cycle after release is not taken
      #(0.05);
      pins.hresetn = 1'b1;
      ahb_transfer(1'b1, ctrl_address(3), 32'h0011_0441, 3'd2, first_result, 1'b1);
      wait_cycles(20);

      reg_read(ctrl_address(2), value);
      check("hresetn_abandoned", value == CTRL_RESET || value == 32'h0030_0661,
            $sformatf("CTRL2 %08h after the abandoned write", value));
      lanes[2].set_ctrl(value);
      reg_read(ctrl_address(3), value);
      check("hresetn_first_cycle", value == CTRL_RESET && first_result.error,
            $sformatf("CTRL3 %08h after a write in the first cycle (response error %b)", value,
                      first_result.error));
      reg_read(ctrl_address(1), value);
      check("hresetn_keeps", value == lanes[1].ctrl_value(), $sformatf("CTRL1 %08h", value));
      compare_record(1, 9, "hresetn_keeps");

      for (int p = 0; p < PORTS; p++)
        while (!plan[p].done)
          @(posedge pins.eq_clk);
      wait_cycles(30);
      for (int p = 0; p < PORTS; p++)
        close_window(p, 120 + p);
      drain();
      for (int p = 0; p < PORTS; p++) begin
        compare_counters(p, "counters", values);
        compare_record(p, 120 + p, "records");
      end
    endtask

    // ----------------------------------------------------------------------
    // grant_rate: shortest windows on every port at the full message rate
    // ----------------------------------------------------------------------

    grant_request_t grant_queue[$];
    bit             stream_on        = 0;
    bit             stream_done      = 0;
    int             stream_count     = 0;
    int             stream_backlog   = 0;
    longint         open_lead        = RATE_WINDOW_CYCLES;

    // Four ONUs take turns, so that every open fetches a record that was
    // written back two windows earlier.
    function int rate_onu(int window_index);
      return 160 + window_index % 4;
    endfunction

    // The MAC sends its queue in order, each message held until accepted and
    // the next one presented for the following edge.
    task grant_stream();
      grant_request_t request;
      longint         cycle;
      longint         mac_edge;
      bit             accepted;

      grant_acquire();
      while (stream_on || grant_queue.size() != 0) begin
        @(posedge pins.mac_clk);
        while (grant_queue.size() != 0) begin
          if (grant_queue.size() > stream_backlog)
            stream_backlog = grant_queue.size();
          request = grant_queue.pop_front();
          grant_present(request.port, request.close_message, request.onu, request.rate, request.pre,
                        cycle, mac_edge, accepted, 1'b1);
          if (!accepted)
            continue;
          stream_count++;
          if (!request.close_message && request.burst_cycle - cycle < open_lead)
            open_lead = request.burst_cycle - cycle;
        end
        #(GRANT_DELAY);
        grant_idle();
      end
      grant_release();
      stream_done = 1;
    endtask

    // Window k of a port starts at origin + 32 (k + 1) plus 4 cycles a port,
    // so the ports' messages come evenly. At each start the burst is queued,
    // the previous window is closed and the next one opened, which is the
    // earliest that an open may lead its burst.
    task grant_rate_port(int port, longint origin, Burst plan[$]);
      for (int k = -1; k <= RATE_WINDOWS; k++) begin
        longint boundary;
        boundary = origin + RATE_WINDOW_CYCLES * (k + 1) + (RATE_WINDOW_CYCLES / PORTS) * port;
        while (pins.eq_cycle < boundary)
          @(posedge pins.eq_clk);
        if (k >= 0 && k < RATE_WINDOWS)
          queue_burst(port, plan[k]);
        if (k >= 1)
          grant_queue.push_back(grant_request_t'{port, 1'b1, rate_onu(k - 1), FULL_RATE, 0, 0});
        if (k + 1 < RATE_WINDOWS)
          grant_queue.push_back(grant_request_t'{port, 1'b0, rate_onu(k + 1), FULL_RATE, 2,
                                                 boundary + RATE_WINDOW_CYCLES});
      end
    endtask

    task test_grant_rate();
      Burst   plan [PORTS][$];
      longint values [COUNTERS];
      longint origin;
      longint span_mac;
      int     span_count;
      real    rate;
      string  no_record;
      string  stored;

      // 16-word bursts leave 16 idle cycles a window, so that each window's
      // snapshot is taken before the next burst starts
      for (int p = 0; p < PORTS; p++) begin
        Channel channel;
        channel = mild_channel(6.3 + 0.1 * p, 0.3);
        for (int k = 0; k < RATE_WINDOWS; k++)
          plan[p].push_back(Burst::make($sformatf("window %0d", k), source, channel, FULL_RATE, 2, 16,
                                        (16 * p + 3 * k) % 128));
        for (int i = 0; i < 4; i++)
          record_write(p, rate_onu(i), plain_record(60 + i, i, 8 * p + i + 1));
      end

      stream_on = 1;
      fork
        grant_stream();
      join_none
      origin       = pins.eq_cycle + 8;
      threads_done = 0;
      for (int p = 0; p < PORTS; p++) begin
        automatic int port = p;
        fork
          begin
            grant_rate_port(port, origin, plan[port]);
            threads_done++;
          end
        join_none
      end

      // Messages are counted from the start of port 0's second window to the
      // start of its last, while every port sends two messages a window.
      while (pins.eq_cycle < origin + 2 * RATE_WINDOW_CYCLES)
        @(posedge pins.eq_clk);
      span_mac   = pins.mac_cycle;
      span_count = stream_count;
      while (pins.eq_cycle < origin + RATE_WINDOWS * RATE_WINDOW_CYCLES)
        @(posedge pins.eq_clk);
      span_mac   = pins.mac_cycle - span_mac;
      span_count = stream_count - span_count;
      rate       = real'(span_count) / real'(span_mac);
      $display("FIGURE grant_msgs_per_mac_cycle %0.3f", rate);

      while (threads_done < PORTS)
        @(posedge pins.eq_clk);
      stream_on = 0;
      while (!stream_done)
        @(posedge pins.eq_clk);
      drain();

      check("grant_stream", stream_count == 2 * PORTS * RATE_WINDOWS,
            $sformatf("%0d of %0d messages accepted", stream_count, 2 * PORTS * RATE_WINDOWS));
      info("grant_stream", $sformatf("%0d messages in %0d mac_clk cycles of steady traffic, at most %0d waiting",
                                     span_count, span_mac, stream_backlog));

      for (int p = 0; p < PORTS; p++) begin
        compare_counters(p, "counters", values);
        check("grant_no_record", values[CNT_NO_RECORD] == 0,
              $sformatf("port %0d: %0d bursts started with no staged record", p, values[CNT_NO_RECORD]));
        check("grant_write_back", values[CNT_STORE] == RATE_WINDOWS,
              $sformatf("port %0d: %0d of %0d windows stored", p, values[CNT_STORE], RATE_WINDOWS));
        no_record = {no_record, $sformatf(" %0d", values[CNT_NO_RECORD])};
        stored    = {stored, $sformatf(" %0d", values[CNT_STORE])};
        for (int i = 0; i < 4; i++)
          compare_record(p, rate_onu(i), "records");
      end
      info("grant_no_record", $sformatf("ports 0 to 7:%s; opens handshaken %0d or more cycles ahead",
                                        no_record, open_lead));
      info("grant_write_back", $sformatf("ports 0 to 7:%s of %0d", stored, RATE_WINDOWS));
    endtask

    // ----------------------------------------------------------------------
    // Run
    // ----------------------------------------------------------------------

    task run();
      $display("---- %s, eq_clk %0.3f ns", test_name, eq_period);
      startup();

      case (test_name)
        "workload":    test_workload();
        "half_rate":   test_half_rate();
        "isi_noise":   test_isi_noise();
        "latency":     test_latency();
        "windows":     test_windows();
        "taps":        test_taps();
        "ahb":         test_ahb();
        "reset_eq":    test_reset_eq();
        "reset_adc":   test_reset_adc();
        "reset_mac":   test_reset_mac();
        "reset_ahb":   test_reset_ahb();
        "grant_rate":  test_grant_rate();
        default:       check("test_name", 0, {"unknown test ", test_name});
      endcase

      finish_run();
    endtask

  endclass

endpackage
