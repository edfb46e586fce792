// ----------------------------------------------------------------------
// lantana_eq_tb.sv
// Self-checking top-level testbench of Lantana-EQ
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module lantana_eq_tb;

  import eq_ref_pkg::*;
  import eq_stim_pkg::*;
  import eq_bench_pkg::*;

  // ----------------------------------------------------------------------
  // Pins
  // ----------------------------------------------------------------------

  eq_bench_if pins ();

  wire  [PORTS-1:0]  adc_clk;
  wire  [109:0]      smp_data  [PORTS];
  wire  [PORTS-1:0]  smp_valid;
  wire  [PORTS-1:0]  smp_first;
  wire  [6:0]        smp_phase [PORTS];
  logic [6:0]        phs_data  [PORTS];
  logic              phs_valid [PORTS];
  logic [21:0]       dec_data  [PORTS];
  logic              dec_valid [PORTS];
  logic [15:0]       scan_out;

  // single slave on the bus
  logic hready;
  assign hready = pins.hreadyout;

  // ----------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------

  lantana_eq dut (
    .eq_clk      (pins.eq_clk),
    .eq_rst_n    (pins.eq_rst_n),

    .adc_clk0    (adc_clk[0]),
    .adc_rst0_n  (pins.adc_rst_n[0]),
    .smp0_data   (smp_data[0]),
    .smp0_valid  (smp_valid[0]),
    .smp0_first  (smp_first[0]),
    .smp0_phase  (smp_phase[0]),
    .phs0_data   (phs_data[0]),
    .phs0_valid  (phs_valid[0]),
    .dec0_data   (dec_data[0]),
    .dec0_valid  (dec_valid[0]),

    .adc_clk1    (adc_clk[1]),
    .adc_rst1_n  (pins.adc_rst_n[1]),
    .smp1_data   (smp_data[1]),
    .smp1_valid  (smp_valid[1]),
    .smp1_first  (smp_first[1]),
    .smp1_phase  (smp_phase[1]),
    .phs1_data   (phs_data[1]),
    .phs1_valid  (phs_valid[1]),
    .dec1_data   (dec_data[1]),
    .dec1_valid  (dec_valid[1]),

    .adc_clk2    (adc_clk[2]),
    .adc_rst2_n  (pins.adc_rst_n[2]),
    .smp2_data   (smp_data[2]),
    .smp2_valid  (smp_valid[2]),
    .smp2_first  (smp_first[2]),
    .smp2_phase  (smp_phase[2]),
    .phs2_data   (phs_data[2]),
    .phs2_valid  (phs_valid[2]),
    .dec2_data   (dec_data[2]),
    .dec2_valid  (dec_valid[2]),

    .adc_clk3    (adc_clk[3]),
    .adc_rst3_n  (pins.adc_rst_n[3]),
    .smp3_data   (smp_data[3]),
    .smp3_valid  (smp_valid[3]),
    .smp3_first  (smp_first[3]),
    .smp3_phase  (smp_phase[3]),
    .phs3_data   (phs_data[3]),
    .phs3_valid  (phs_valid[3]),
    .dec3_data   (dec_data[3]),
    .dec3_valid  (dec_valid[3]),

    .adc_clk4    (adc_clk[4]),
    .adc_rst4_n  (pins.adc_rst_n[4]),
    .smp4_data   (smp_data[4]),
    .smp4_valid  (smp_valid[4]),
    .smp4_first  (smp_first[4]),
    .smp4_phase  (smp_phase[4]),
    .phs4_data   (phs_data[4]),
    .phs4_valid  (phs_valid[4]),
    .dec4_data   (dec_data[4]),
    .dec4_valid  (dec_valid[4]),

    .adc_clk5    (adc_clk[5]),
    .adc_rst5_n  (pins.adc_rst_n[5]),
    .smp5_data   (smp_data[5]),
    .smp5_valid  (smp_valid[5]),
    .smp5_first  (smp_first[5]),
    .smp5_phase  (smp_phase[5]),
    .phs5_data   (phs_data[5]),
    .phs5_valid  (phs_valid[5]),
    .dec5_data   (dec_data[5]),
    .dec5_valid  (dec_valid[5]),

    .adc_clk6    (adc_clk[6]),
    .adc_rst6_n  (pins.adc_rst_n[6]),
    .smp6_data   (smp_data[6]),
    .smp6_valid  (smp_valid[6]),
    .smp6_first  (smp_first[6]),
    .smp6_phase  (smp_phase[6]),
    .phs6_data   (phs_data[6]),
    .phs6_valid  (phs_valid[6]),
    .dec6_data   (dec_data[6]),
    .dec6_valid  (dec_valid[6]),

    .adc_clk7    (adc_clk[7]),
    .adc_rst7_n  (pins.adc_rst_n[7]),
    .smp7_data   (smp_data[7]),
    .smp7_valid  (smp_valid[7]),
    .smp7_first  (smp_first[7]),
    .smp7_phase  (smp_phase[7]),
    .phs7_data   (phs_data[7]),
    .phs7_valid  (phs_valid[7]),
    .dec7_data   (dec_data[7]),
    .dec7_valid  (dec_valid[7]),

    .mac_clk     (pins.mac_clk),
    .mac_rst_n   (pins.mac_rst_n),
    .grant_valid (pins.grant_valid),
    .grant_ready (pins.grant_ready),
    .grant_end   (pins.grant_end),
    .grant_port  (pins.grant_port),
    .grant_onu   (pins.grant_onu),
    .grant_rate  (pins.grant_rate),
    .grant_pre   (pins.grant_pre),

    .hclk        (pins.hclk),
    .hresetn     (pins.hresetn),
    .hsel        (pins.hsel),
    .haddr       (pins.haddr),
    .htrans      (pins.htrans),
    .hwrite      (pins.hwrite),
    .hsize       (pins.hsize),
    .hwdata      (pins.hwdata),
    .hready      (hready     ),
    .hreadyout   (pins.hreadyout),
    .hresp       (pins.hresp),
    .hrdata      (pins.hrdata),

    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // ----------------------------------------------------------------------
  // Bench
  // ----------------------------------------------------------------------

  LantanaBench bench;
  real         eq_period   = 0.884;
  real         mac_period  = 1.286;
  real         hclk_period = 2.5;
  bit          clocks_on   = 0;

  // ----------------------------------------------------------------------
  // Ports: sample clock, driver and monitors
  // ----------------------------------------------------------------------

  for (genvar n = 0; n < PORTS; n++) begin : g_port
    logic         clock = 1'b0;
    logic [109:0] data  = '0;
    logic         valid = 1'b0;
    logic         first = 1'b0;
    logic [6:0]   phase = '0;

    assign adc_clk[n]   = clock;
    assign smp_data[n]  = data;
    assign smp_valid[n] = valid;
    assign smp_first[n] = first;
    assign smp_phase[n] = phase;

    // A drift moves the phase by one period in steps of 1 ps per half
    // period, so it stays exact in the 1 ps time precision.
    initial begin : sample_clock
      wait (clocks_on);
      #(bench.adc_phase[n] * eq_period);
      forever begin
        if (bench.adc_drift[n] != 0) begin
          repeat ($rtoi(eq_period * 1000.0 + 0.5))
            #(eq_period / 2.0 + 0.001 * bench.adc_drift[n]) clock = ~clock;
          bench.adc_drift[n] = 0;
        end else begin
          #(eq_period / 2.0) clock = ~clock;

          // A stopped clock is held low and restarts on its own phase.
          while (!clock && bench.adc_stop[n])
            #(eq_period);
        end
      end
    end

    task automatic drive(Burst burst);
      PortState lane;
      lane = bench.lanes[n];
      for (int i = 0; i < burst.entries.size(); i++) begin
        if (i > 0) begin
          @(posedge clock);
          burst.sampled.push_back($realtime);
        end

        // the word is sampled by the first edge after the release
        if (i == 0 && burst.release_pin != RELEASE_NONE) begin
          #(SAMPLE_DELAY / 2.0);
          if (burst.release_pin == RELEASE_ADC)
            pins.adc_rst_n[n] = 1'b1;
          else
            pins.eq_rst_n = 1'b1;
          bench.release_time = $realtime;
          #(SAMPLE_DELAY / 2.0);
        end else if (pins.adc_rst_n[n] !== 1'b1) begin
          burst.aborted = 1;
          foreach (lane.expected[k])
            if (lane.expected[k].burst == burst)
              lane.expected[k].mode = EXPECT_CUT;
          break;
        end else
          #(SAMPLE_DELAY);
        data  = burst.entries[i];
        valid = 1'b1;
        first = (i == 0);
        phase = burst.phases[i];
        if (i == 0)
          bench.start_burst(n, burst);
        burst.driven = i + 1;
        if (i == CORE_START && !burst.expect_nothing) begin
          lane.core_phase = phs_data[n];
          lane.burst_core = 1;
        end
      end
      if (!burst.aborted) begin
        @(posedge clock);
        burst.sampled.push_back($realtime);
      end
      #(SAMPLE_DELAY);
      valid           = 1'b0;
      first           = 1'b0;
      data            = 110'({bench.source.next(), bench.source.next(), bench.source.next(),
                              bench.source.next()});
      lane.burst_core = 0;
      bench.end_burst(n, burst);
      repeat (burst.gap - 1)
        @(posedge clock);
      burst.done = 1;
    endtask

    initial begin : driver
      wait (clocks_on);
      forever begin
        @(posedge clock);
        if (bench.lanes[n].pending.size() != 0 &&
            (pins.adc_rst_n[n] === 1'b1 || bench.lanes[n].pending[0].release_pin == RELEASE_ADC)) begin
          bench.lanes[n].active = bench.lanes[n].pending.pop_front();
          drive(bench.lanes[n].active);
        end
      end
    end

    // outputs are judged only once the reset has acted
    always @(posedge pins.eq_clk) begin : monitor
      if (bench != null && bench.monitors_on) begin
        if (bench.lanes[n].burst_core)
          bench.check("phase_held_in_burst",
                      phs_valid[n] === 1'b0 && phs_data[n] === bench.lanes[n].core_phase,
                      $sformatf("port %0d: phase %02h strobe %b during a burst (held %02h)", n,
                                phs_data[n], phs_valid[n], bench.lanes[n].core_phase));
        if (phs_valid[n] === 1'b1) begin
          bench.lanes[n].strobes++;
          bench.lanes[n].strobe_phase = phs_data[n];
          bench.lanes[n].strobe_cycle = pins.eq_cycle;

          // seen one edge after the edge that raised it
          bench.lanes[n].strobe_rise.push_back($realtime - eq_period);
          bench.lanes[n].strobe_phases.push_back(phs_data[n]);
        end
        if (dec_valid[n] === 1'b1)
          bench.receive_word(n, dec_data[n]);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------------

  initial begin : main
    string       test_name;
    int unsigned seed;
    realtime     watchdog_ns;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", eq_period))
      eq_period = 0.884;
    if (!$value$plusargs("seed=%d", seed))
      seed = 32'h1D2C_3B4A;
    bench = new(pins, test_name, eq_period, seed);

    watchdog_ns = (test_name == "workload") ? 40000.0 : 30000.0;
    clocks_on   = 1;
    fork
      forever #(eq_period / 2.0) pins.eq_clk = ~pins.eq_clk;
      begin
        #(0.31);
        forever #(mac_period / 2.0) pins.mac_clk = ~pins.mac_clk;
      end
      begin
        #(0.73);
        forever #(hclk_period / 2.0) pins.hclk = ~pins.hclk;
      end
      begin
        #(watchdog_ns);
        $display("%10.3f ns  MISS watchdog: %s did not finish", $realtime, test_name);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    bench.run();
  end

endmodule
