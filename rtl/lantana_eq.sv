// ----------------------------------------------------------------------
// lantana_eq.sv
// Eight-port burst-mode equalizer, top level
// ----------------------------------------------------------------------

module lantana_eq
  import eq_pkg::*;
(
  input  logic         eq_clk,
  input  logic         eq_rst_n,

  // samples, timing phase and decisions of each port
  input  logic         adc_clk0,
  input  logic         adc_rst0_n,
  input  logic [109:0] smp0_data,
  input  logic         smp0_valid,
  input  logic         smp0_first,
  input  logic [6:0]   smp0_phase,
  output logic [6:0]   phs0_data,
  output logic         phs0_valid,
  output logic [21:0]  dec0_data,
  output logic         dec0_valid,

  input  logic         adc_clk1,
  input  logic         adc_rst1_n,
  input  logic [109:0] smp1_data,
  input  logic         smp1_valid,
  input  logic         smp1_first,
  input  logic [6:0]   smp1_phase,
  output logic [6:0]   phs1_data,
  output logic         phs1_valid,
  output logic [21:0]  dec1_data,
  output logic         dec1_valid,

  input  logic         adc_clk2,
  input  logic         adc_rst2_n,
  input  logic [109:0] smp2_data,
  input  logic         smp2_valid,
  input  logic         smp2_first,
  input  logic [6:0]   smp2_phase,
  output logic [6:0]   phs2_data,
  output logic         phs2_valid,
  output logic [21:0]  dec2_data,
  output logic         dec2_valid,

  input  logic         adc_clk3,
  input  logic         adc_rst3_n,
  input  logic [109:0] smp3_data,
  input  logic         smp3_valid,
  input  logic         smp3_first,
  input  logic [6:0]   smp3_phase,
  output logic [6:0]   phs3_data,
  output logic         phs3_valid,
  output logic [21:0]  dec3_data,
  output logic         dec3_valid,

  input  logic         adc_clk4,
  input  logic         adc_rst4_n,
  input  logic [109:0] smp4_data,
  input  logic         smp4_valid,
  input  logic         smp4_first,
  input  logic [6:0]   smp4_phase,
  output logic [6:0]   phs4_data,
  output logic         phs4_valid,
  output logic [21:0]  dec4_data,
  output logic         dec4_valid,

  input  logic         adc_clk5,
  input  logic         adc_rst5_n,
  input  logic [109:0] smp5_data,
  input  logic         smp5_valid,
  input  logic         smp5_first,
  input  logic [6:0]   smp5_phase,
  output logic [6:0]   phs5_data,
  output logic         phs5_valid,
  output logic [21:0]  dec5_data,
  output logic         dec5_valid,

  input  logic         adc_clk6,
  input  logic         adc_rst6_n,
  input  logic [109:0] smp6_data,
  input  logic         smp6_valid,
  input  logic         smp6_first,
  input  logic [6:0]   smp6_phase,
  output logic [6:0]   phs6_data,
  output logic         phs6_valid,
  output logic [21:0]  dec6_data,
  output logic         dec6_valid,

  input  logic         adc_clk7,
  input  logic         adc_rst7_n,
  input  logic [109:0] smp7_data,
  input  logic         smp7_valid,
  input  logic         smp7_first,
  input  logic [6:0]   smp7_phase,
  output logic [6:0]   phs7_data,
  output logic         phs7_valid,
  output logic [21:0]  dec7_data,
  output logic         dec7_valid,

  // grants
  input  logic         mac_clk,
  input  logic         mac_rst_n,
  input  logic         grant_valid,
  output logic         grant_ready,
  input  logic         grant_end,
  input  logic [2:0]   grant_port,
  input  logic [7:0]   grant_onu,
  input  logic         grant_rate,
  input  logic [5:0]   grant_pre,

  // AHB-Lite
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ----------------------------------------------------------------------
  // eq_clk reset
  // ----------------------------------------------------------------------

  logic eq_synced_rst_n;
  logic lane_rst_n;
  logic top_rst_n;

  eq_reset_tree u_reset_tree (
    .eq_clk       (eq_clk),
    .eq_rst_n     (eq_rst_n),
    .synced_rst_n (eq_synced_rst_n),
    .lane_rst_n   (lane_rst_n),
    .top_rst_n    (top_rst_n)
  );

  // ----------------------------------------------------------------------
  // Lane interfaces
  // ----------------------------------------------------------------------

  logic [PHASE_BITS-1:0]  lane_phs_data  [PORTS];
  logic [PORTS-1:0]       lane_phs_valid;
  logic [SYMBOLS-1:0]     lane_dec_data  [PORTS];
  logic [PORTS-1:0]       lane_dec_valid;
  logic [PORTS-1:0]       ld_valid;
  logic [RECORD_BITS-1:0] ld_record      [PORTS];
  logic [ONU_BITS-1:0]    ld_onu         [PORTS];
  logic [PORTS-1:0]       ld_rate;
  logic [PRE_BITS-1:0]    ld_pre         [PORTS];
  logic [WIN_BITS-1:0]    ld_win         [PORTS];
  logic [PORTS-1:0]       end_valid;
  logic [ONU_BITS-1:0]    end_onu        [PORTS];
  logic [WIN_BITS-1:0]    end_win        [PORTS];
  logic [PORTS-1:0]       st_valid;
  logic [RECORD_BITS-1:0] st_record      [PORTS];
  logic [ONU_BITS-1:0]    st_onu         [PORTS];
  logic [PORTS-1:0]       cfg_enable;
  logic [3:0]             cfg_mu_train   [PORTS];
  logic [3:0]             cfg_mu_track   [PORTS];
  logic [7:0]             cfg_amp        [PORTS];
  logic [PORTS-1:0]       stat_words;
  logic [4:0]             stat_pre_err   [PORTS];
  logic [PORTS-1:0]       stat_no_record;
  logic [PORTS-1:0]       stat_overflow;
  logic [PORTS-1:0]       stat_underflow;
  logic [PORTS-1:0]       stat_drop;

  // ----------------------------------------------------------------------
  // Grant FIFO and dispatcher
  // ----------------------------------------------------------------------

  localparam int MESSAGE_BITS = 1 + 3 + ONU_BITS + 1 + PRE_BITS;

  logic [MESSAGE_BITS-1:0] grant_message;
  logic                    fifo_valid;
  logic [MESSAGE_BITS-1:0] fifo_message;
  logic                    records_clearing;

  assign grant_message = {grant_end, grant_port, grant_onu, grant_rate, grant_pre};

  eq_grant_fifo #(
    .WIDTH (MESSAGE_BITS)
  ) u_grant_fifo (
    .mac_clk          (mac_clk),
    .mac_rst_n        (mac_rst_n),
    .grant_valid      (grant_valid),
    .grant_ready      (grant_ready),
    .grant_message    (grant_message),
    .eq_clk           (eq_clk),
    .eq_synced_rst_n  (eq_synced_rst_n),
    .top_rst_n        (top_rst_n),
    .records_clearing (records_clearing),
    .read_valid       (fifo_valid),
    .read_message     (fifo_message)
  );

  logic [PORTS-1:0]    message_valid;
  logic                message_end;
  logic [ONU_BITS-1:0] message_onu;
  logic [ONU_BITS-1:0] delayed_onu;
  logic                delayed_rate;
  logic [PRE_BITS-1:0] delayed_pre;
  logic [WIN_BITS-1:0] delayed_win;

  eq_dispatcher u_dispatcher (
    .eq_clk        (eq_clk),
    .top_rst_n     (top_rst_n),
    .read_valid    (fifo_valid),
    .read_end      (fifo_message[MESSAGE_BITS-1]),
    .read_port     (fifo_message[MESSAGE_BITS-2 -: 3]),
    .read_onu      (fifo_message[PRE_BITS+1 +: ONU_BITS]),
    .read_rate     (fifo_message[PRE_BITS]),
    .read_pre      (fifo_message[PRE_BITS-1:0]),
    .message_valid (message_valid),
    .message_end   (message_end),
    .message_onu   (message_onu),
    .delayed_onu   (delayed_onu),
    .delayed_rate  (delayed_rate),
    .delayed_pre   (delayed_pre),
    .delayed_win   (delayed_win)
  );

  // ----------------------------------------------------------------------
  // AHB slave and registers
  // ----------------------------------------------------------------------

  logic        hclk_rst_n;
  logic        request_toggle;
  logic [15:2] request_address;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        response_toggle;
  logic [31:0] response_data;
  logic        response_error;

  eq_ahb_slave u_ahb_slave (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .top_rst_n       (top_rst_n),
    .hclk_rst_n      (hclk_rst_n),
    .request_toggle  (request_toggle),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .response_toggle (response_toggle),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  logic [2:0]             counter_select;
  logic [PORTS-1:0]       counter_clear;
  logic [49:0]            counter_value [PORTS];
  logic [PORTS-1:0]       access_request;
  logic                   access_write;
  logic [ONU_BITS-1:0]    access_onu;
  logic [RECORD_BITS-1:0] access_wdata;
  logic [PORTS-1:0]       access_done;
  logic [RECORD_BITS-1:0] access_rdata  [PORTS];
  logic [PORTS-1:0]       clearing;

  assign records_clearing = |clearing;

  eq_registers u_registers (
    .eq_clk           (eq_clk),
    .top_rst_n        (top_rst_n),
    .hclk_rst_n       (hclk_rst_n),
    .request_toggle   (request_toggle),
    .request_address  (request_address),
    .request_write    (request_write),
    .request_wdata    (request_wdata),
    .response_toggle  (response_toggle),
    .response_data    (response_data),
    .response_error   (response_error),
    .cfg_enable       (cfg_enable),
    .cfg_mu_train     (cfg_mu_train),
    .cfg_mu_track     (cfg_mu_track),
    .cfg_amp          (cfg_amp),
    .counter_select   (counter_select),
    .counter_clear    (counter_clear),
    .counter_value    (counter_value),
    .records_clearing (records_clearing),
    .access_request   (access_request),
    .access_write     (access_write),
    .access_onu       (access_onu),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata)
  );

  // ----------------------------------------------------------------------
  // Record path and statistics of each port
  // ----------------------------------------------------------------------

  for (genvar port = 0; port < PORTS; port++) begin : gen_port

    logic                   sram_ce;
    logic                   sram_we;
    logic [ONU_BITS-1:0]    sram_addr;
    logic [RECORD_BITS-1:0] sram_wdata;
    logic [RECORD_BITS-1:0] sram_rdata;
    logic                   event_open;
    logic                   event_store;

    eq_record_controller u_record_controller (
      .eq_clk         (eq_clk),
      .top_rst_n      (top_rst_n),
      .message_valid  (message_valid[port]),
      .message_end    (message_end),
      .message_onu    (message_onu),
      .delayed_onu    (delayed_onu),
      .delayed_rate   (delayed_rate),
      .delayed_pre    (delayed_pre),
      .delayed_win    (delayed_win),
      .ld_valid       (ld_valid[port]),
      .ld_record      (ld_record[port]),
      .ld_onu         (ld_onu[port]),
      .ld_rate        (ld_rate[port]),
      .ld_pre         (ld_pre[port]),
      .ld_win         (ld_win[port]),
      .end_valid      (end_valid[port]),
      .end_onu        (end_onu[port]),
      .end_win        (end_win[port]),
      .st_valid       (st_valid[port]),
      .st_record      (st_record[port]),
      .st_onu         (st_onu[port]),
      .access_request (access_request[port]),
      .access_write   (access_write),
      .access_onu     (access_onu),
      .access_wdata   (access_wdata),
      .access_done    (access_done[port]),
      .access_rdata   (access_rdata[port]),
      .clearing       (clearing[port]),
      .event_open     (event_open),
      .event_store    (event_store),
      .sram_ce        (sram_ce),
      .sram_we        (sram_we),
      .sram_addr      (sram_addr),
      .sram_wdata     (sram_wdata),
      .sram_rdata     (sram_rdata)
    );

    eq_record_ram u_record_ram (
      .clk     (eq_clk),
      .ce_in   (sram_ce),
      .we_in   (sram_we),
      .addr_in (sram_addr),
      .wd_in   (sram_wdata),
      .rd_out  (sram_rdata)
    );

    eq_statistics u_statistics (
      .eq_clk         (eq_clk),
      .top_rst_n      (top_rst_n),
      .event_open     (event_open),
      .event_store    (event_store),
      .stat_words     (stat_words[port]),
      .stat_pre_err   (stat_pre_err[port]),
      .stat_no_record (stat_no_record[port]),
      .stat_overflow  (stat_overflow[port]),
      .stat_underflow (stat_underflow[port]),
      .stat_drop      (stat_drop[port]),
      .counter_select (counter_select),
      .counter_clear  (counter_clear[port]),
      .counter_value  (counter_value[port])
    );

  end

  // ----------------------------------------------------------------------
  // Outputs toward the front ends and the FEC
  // ----------------------------------------------------------------------

  logic [PHASE_BITS-1:0] phs_data [PORTS];
  logic [PORTS-1:0]      phs_valid;
  logic [SYMBOLS-1:0]    dec_data [PORTS];
  logic [PORTS-1:0]      dec_valid;

  always_ff @(posedge eq_clk) begin
    if (!top_rst_n) begin
      phs_valid <= '0;
    end else begin
      phs_valid <= lane_phs_valid;
    end
  end

  always_ff @(posedge eq_clk) begin
    for (int port = 0; port < PORTS; port++) begin
      phs_data[port] <= lane_phs_data[port];
    end
  end

  eq_decision_bank u_decision_bank (
    .eq_clk     (eq_clk),
    .top_rst_n  (top_rst_n),
    .lane_data  (lane_dec_data),
    .lane_valid (lane_dec_valid),
    .dec_data   (dec_data),
    .dec_valid  (dec_valid)
  );

  assign phs0_data  = phs_data[0];
  assign phs1_data  = phs_data[1];
  assign phs2_data  = phs_data[2];
  assign phs3_data  = phs_data[3];
  assign phs4_data  = phs_data[4];
  assign phs5_data  = phs_data[5];
  assign phs6_data  = phs_data[6];
  assign phs7_data  = phs_data[7];
  assign phs0_valid = phs_valid[0];
  assign phs1_valid = phs_valid[1];
  assign phs2_valid = phs_valid[2];
  assign phs3_valid = phs_valid[3];
  assign phs4_valid = phs_valid[4];
  assign phs5_valid = phs_valid[5];
  assign phs6_valid = phs_valid[6];
  assign phs7_valid = phs_valid[7];

  assign dec0_data  = dec_data[0];
  assign dec1_data  = dec_data[1];
  assign dec2_data  = dec_data[2];
  assign dec3_data  = dec_data[3];
  assign dec4_data  = dec_data[4];
  assign dec5_data  = dec_data[5];
  assign dec6_data  = dec_data[6];
  assign dec7_data  = dec_data[7];
  assign dec0_valid = dec_valid[0];
  assign dec1_valid = dec_valid[1];
  assign dec2_valid = dec_valid[2];
  assign dec3_valid = dec_valid[3];
  assign dec4_valid = dec_valid[4];
  assign dec5_valid = dec_valid[5];
  assign dec6_valid = dec_valid[6];
  assign dec7_valid = dec_valid[7];

  // ----------------------------------------------------------------------
  // Lanes
  // ----------------------------------------------------------------------

  eq_lane u_lane0 (
    .eq_clk         (eq_clk),
    .eq_rst_n       (lane_rst_n),
    .adc_clk        (adc_clk0),
    .adc_rst_n      (adc_rst0_n),
    .smp_data       (smp0_data),
    .smp_valid      (smp0_valid),
    .smp_first      (smp0_first),
    .smp_phase      (smp0_phase),
    .phs_data       (lane_phs_data[0]),
    .phs_valid      (lane_phs_valid[0]),
    .dec_data       (lane_dec_data[0]),
    .dec_valid      (lane_dec_valid[0]),
    .ld_valid       (ld_valid[0]),
    .ld_record      (ld_record[0]),
    .ld_onu         (ld_onu[0]),
    .ld_rate        (ld_rate[0]),
    .ld_pre         (ld_pre[0]),
    .ld_win         (ld_win[0]),
    .end_valid      (end_valid[0]),
    .end_onu        (end_onu[0]),
    .end_win        (end_win[0]),
    .st_valid       (st_valid[0]),
    .st_record      (st_record[0]),
    .st_onu         (st_onu[0]),
    .cfg_enable     (cfg_enable[0]),
    .cfg_mu_train   (cfg_mu_train[0]),
    .cfg_mu_track   (cfg_mu_track[0]),
    .cfg_amp        (cfg_amp[0]),
    .stat_words     (stat_words[0]),
    .stat_pre_err   (stat_pre_err[0]),
    .stat_no_record (stat_no_record[0]),
    .stat_overflow  (stat_overflow[0]),
    .stat_underflow (stat_underflow[0]),
    .stat_drop      (stat_drop[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0])
  );

  eq_lane u_lane1 (
    .eq_clk         (eq_clk),
    .eq_rst_n       (lane_rst_n),
    .adc_clk        (adc_clk1),
    .adc_rst_n      (adc_rst1_n),
    .smp_data       (smp1_data),
    .smp_valid      (smp1_valid),
    .smp_first      (smp1_first),
    .smp_phase      (smp1_phase),
    .phs_data       (lane_phs_data[1]),
    .phs_valid      (lane_phs_valid[1]),
    .dec_data       (lane_dec_data[1]),
    .dec_valid      (lane_dec_valid[1]),
    .ld_valid       (ld_valid[1]),
    .ld_record      (ld_record[1]),
    .ld_onu         (ld_onu[1]),
    .ld_rate        (ld_rate[1]),
    .ld_pre         (ld_pre[1]),
    .ld_win         (ld_win[1]),
    .end_valid      (end_valid[1]),
    .end_onu        (end_onu[1]),
    .end_win        (end_win[1]),
    .st_valid       (st_valid[1]),
    .st_record      (st_record[1]),
    .st_onu         (st_onu[1]),
    .cfg_enable     (cfg_enable[1]),
    .cfg_mu_train   (cfg_mu_train[1]),
    .cfg_mu_track   (cfg_mu_track[1]),
    .cfg_amp        (cfg_amp[1]),
    .stat_words     (stat_words[1]),
    .stat_pre_err   (stat_pre_err[1]),
    .stat_no_record (stat_no_record[1]),
    .stat_overflow  (stat_overflow[1]),
    .stat_underflow (stat_underflow[1]),
    .stat_drop      (stat_drop[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2])
  );

  eq_lane u_lane2 (
    .eq_clk         (eq_clk),
    .eq_rst_n       (lane_rst_n),
    .adc_clk        (adc_clk2),
    .adc_rst_n      (adc_rst2_n),
    .smp_data       (smp2_data),
    .smp_valid      (smp2_valid),
    .smp_first      (smp2_first),
    .smp_phase      (smp2_phase),
    .phs_data       (lane_phs_data[2]),
    .phs_valid      (lane_phs_valid[2]),
    .dec_data       (lane_dec_data[2]),
    .dec_valid      (lane_dec_valid[2]),
    .ld_valid       (ld_valid[2]),
    .ld_record      (ld_record[2]),
    .ld_onu         (ld_onu[2]),
    .ld_rate        (ld_rate[2]),
    .ld_pre         (ld_pre[2]),
    .ld_win         (ld_win[2]),
    .end_valid      (end_valid[2]),
    .end_onu        (end_onu[2]),
    .end_win        (end_win[2]),
    .st_valid       (st_valid[2]),
    .st_record      (st_record[2]),
    .st_onu         (st_onu[2]),
    .cfg_enable     (cfg_enable[2]),
    .cfg_mu_train   (cfg_mu_train[2]),
    .cfg_mu_track   (cfg_mu_track[2]),
    .cfg_amp        (cfg_amp[2]),
    .stat_words     (stat_words[2]),
    .stat_pre_err   (stat_pre_err[2]),
    .stat_no_record (stat_no_record[2]),
    .stat_overflow  (stat_overflow[2]),
    .stat_underflow (stat_underflow[2]),
    .stat_drop      (stat_drop[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4])
  );

  eq_lane u_lane3 (
    .eq_clk         (eq_clk),
    .eq_rst_n       (lane_rst_n),
    .adc_clk        (adc_clk3),
    .adc_rst_n      (adc_rst3_n),
    .smp_data       (smp3_data),
    .smp_valid      (smp3_valid),
    .smp_first      (smp3_first),
    .smp_phase      (smp3_phase),
    .phs_data       (lane_phs_data[3]),
    .phs_valid      (lane_phs_valid[3]),
    .dec_data       (lane_dec_data[3]),
    .dec_valid      (lane_dec_valid[3]),
    .ld_valid       (ld_valid[3]),
    .ld_record      (ld_record[3]),
    .ld_onu         (ld_onu[3]),
    .ld_rate        (ld_rate[3]),
    .ld_pre         (ld_pre[3]),
    .ld_win         (ld_win[3]),
    .end_valid      (end_valid[3]),
    .end_onu        (end_onu[3]),
    .end_win        (end_win[3]),
    .st_valid       (st_valid[3]),
    .st_record      (st_record[3]),
    .st_onu         (st_onu[3]),
    .cfg_enable     (cfg_enable[3]),
    .cfg_mu_train   (cfg_mu_train[3]),
    .cfg_mu_track   (cfg_mu_track[3]),
    .cfg_amp        (cfg_amp[3]),
    .stat_words     (stat_words[3]),
    .stat_pre_err   (stat_pre_err[3]),
    .stat_no_record (stat_no_record[3]),
    .stat_overflow  (stat_overflow[3]),
    .stat_underflow (stat_underflow[3]),
    .stat_drop      (stat_drop[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6])
  );

  eq_lane u_lane4 (
    .eq_clk         (eq_clk),
    .eq_rst_n       (lane_rst_n),
    .adc_clk        (adc_clk4),
    .adc_rst_n      (adc_rst4_n),
    .smp_data       (smp4_data),
    .smp_valid      (smp4_valid),
    .smp_first      (smp4_first),
    .smp_phase      (smp4_phase),
    .phs_data       (lane_phs_data[4]),
    .phs_valid      (lane_phs_valid[4]),
    .dec_data       (lane_dec_data[4]),
    .dec_valid      (lane_dec_valid[4]),
    .ld_valid       (ld_valid[4]),
    .ld_record      (ld_record[4]),
    .ld_onu         (ld_onu[4]),
    .ld_rate        (ld_rate[4]),
    .ld_pre         (ld_pre[4]),
    .ld_win         (ld_win[4]),
    .end_valid      (end_valid[4]),
    .end_onu        (end_onu[4]),
    .end_win        (end_win[4]),
    .st_valid       (st_valid[4]),
    .st_record      (st_record[4]),
    .st_onu         (st_onu[4]),
    .cfg_enable     (cfg_enable[4]),
    .cfg_mu_train   (cfg_mu_train[4]),
    .cfg_mu_track   (cfg_mu_track[4]),
    .cfg_amp        (cfg_amp[4]),
    .stat_words     (stat_words[4]),
    .stat_pre_err   (stat_pre_err[4]),
    .stat_no_record (stat_no_record[4]),
    .stat_overflow  (stat_overflow[4]),
    .stat_underflow (stat_underflow[4]),
    .stat_drop      (stat_drop[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:8]),
    .scan_out       (scan_out[9:8])
  );

  eq_lane u_lane5 (
    .eq_clk         (eq_clk),
    .eq_rst_n       (lane_rst_n),
    .adc_clk        (adc_clk5),
    .adc_rst_n      (adc_rst5_n),
    .smp_data       (smp5_data),
    .smp_valid      (smp5_valid),
    .smp_first      (smp5_first),
    .smp_phase      (smp5_phase),
    .phs_data       (lane_phs_data[5]),
    .phs_valid      (lane_phs_valid[5]),
    .dec_data       (lane_dec_data[5]),
    .dec_valid      (lane_dec_valid[5]),
    .ld_valid       (ld_valid[5]),
    .ld_record      (ld_record[5]),
    .ld_onu         (ld_onu[5]),
    .ld_rate        (ld_rate[5]),
    .ld_pre         (ld_pre[5]),
    .ld_win         (ld_win[5]),
    .end_valid      (end_valid[5]),
    .end_onu        (end_onu[5]),
    .end_win        (end_win[5]),
    .st_valid       (st_valid[5]),
    .st_record      (st_record[5]),
    .st_onu         (st_onu[5]),
    .cfg_enable     (cfg_enable[5]),
    .cfg_mu_train   (cfg_mu_train[5]),
    .cfg_mu_track   (cfg_mu_track[5]),
    .cfg_amp        (cfg_amp[5]),
    .stat_words     (stat_words[5]),
    .stat_pre_err   (stat_pre_err[5]),
    .stat_no_record (stat_no_record[5]),
    .stat_overflow  (stat_overflow[5]),
    .stat_underflow (stat_underflow[5]),
    .stat_drop      (stat_drop[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:10]),
    .scan_out       (scan_out[11:10])
  );

  eq_lane u_lane6 (
    .eq_clk         (eq_clk),
    .eq_rst_n       (lane_rst_n),
    .adc_clk        (adc_clk6),
    .adc_rst_n      (adc_rst6_n),
    .smp_data       (smp6_data),
    .smp_valid      (smp6_valid),
    .smp_first      (smp6_first),
    .smp_phase      (smp6_phase),
    .phs_data       (lane_phs_data[6]),
    .phs_valid      (lane_phs_valid[6]),
    .dec_data       (lane_dec_data[6]),
    .dec_valid      (lane_dec_valid[6]),
    .ld_valid       (ld_valid[6]),
    .ld_record      (ld_record[6]),
    .ld_onu         (ld_onu[6]),
    .ld_rate        (ld_rate[6]),
    .ld_pre         (ld_pre[6]),
    .ld_win         (ld_win[6]),
    .end_valid      (end_valid[6]),
    .end_onu        (end_onu[6]),
    .end_win        (end_win[6]),
    .st_valid       (st_valid[6]),
    .st_record      (st_record[6]),
    .st_onu         (st_onu[6]),
    .cfg_enable     (cfg_enable[6]),
    .cfg_mu_train   (cfg_mu_train[6]),
    .cfg_mu_track   (cfg_mu_track[6]),
    .cfg_amp        (cfg_amp[6]),
    .stat_words     (stat_words[6]),
    .stat_pre_err   (stat_pre_err[6]),
    .stat_no_record (stat_no_record[6]),
    .stat_overflow  (stat_overflow[6]),
    .stat_underflow (stat_underflow[6]),
    .stat_drop      (stat_drop[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[13:12]),
    .scan_out       (scan_out[13:12])
  );

  eq_lane u_lane7 (
    .eq_clk         (eq_clk),
    .eq_rst_n       (lane_rst_n),
    .adc_clk        (adc_clk7),
    .adc_rst_n      (adc_rst7_n),
    .smp_data       (smp7_data),
    .smp_valid      (smp7_valid),
    .smp_first      (smp7_first),
    .smp_phase      (smp7_phase),
    .phs_data       (lane_phs_data[7]),
    .phs_valid      (lane_phs_valid[7]),
    .dec_data       (lane_dec_data[7]),
    .dec_valid      (lane_dec_valid[7]),
    .ld_valid       (ld_valid[7]),
    .ld_record      (ld_record[7]),
    .ld_onu         (ld_onu[7]),
    .ld_rate        (ld_rate[7]),
    .ld_pre         (ld_pre[7]),
    .ld_win         (ld_win[7]),
    .end_valid      (end_valid[7]),
    .end_onu        (end_onu[7]),
    .end_win        (end_win[7]),
    .st_valid       (st_valid[7]),
    .st_record      (st_record[7]),
    .st_onu         (st_onu[7]),
    .cfg_enable     (cfg_enable[7]),
    .cfg_mu_train   (cfg_mu_train[7]),
    .cfg_mu_track   (cfg_mu_track[7]),
    .cfg_amp        (cfg_amp[7]),
    .stat_words     (stat_words[7]),
    .stat_pre_err   (stat_pre_err[7]),
    .stat_no_record (stat_no_record[7]),
    .stat_overflow  (stat_overflow[7]),
    .stat_underflow (stat_underflow[7]),
    .stat_drop      (stat_drop[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:14]),
    .scan_out       (scan_out[15:14])
  );

endmodule
