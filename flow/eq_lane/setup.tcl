# ----------------------------------------------------------------------
# setup.tcl
# Lane partition settings by stage
# ----------------------------------------------------------------------

set design_top  eq_lane
set hard_blocks {}

# ---------------------------------------------------------------- synthesis

set rtl_files    [lsort [glob rtl/*.sv]]
set black_boxes  {}
set abc_flavours {RVT LVT SLVT}
set abc_delay_ps 884

# flops that drive these RTL wires stay off the scan chains
set sync_stage_wires {*u_*sync*stage*}

# reset pins bounded by set_max_delay alone, with no input delay
set async_ports {adc_rst_n}

# ---------------------------------------------------------------- floorplan

set target_utilization 0.53
set utilization_margin 0.02
set pin_layer          M5
set routing_layers     {M2 M6}
set clock_layers       {M4 M6}

# the lane holds no macro
set macro_orientations {}

# Each group runs west to east along its edge. The outer edge faces the
# front end (north in R0) and the inner edge faces the spine. Samples
# 0 to 10 lie west of the sample clock and 11 to 21 east of it.
set pin_groups {
  outer {
    phs_valid phs_data*
    {smp_data 0 54}
    adc_rst_n adc_clk smp_valid smp_first smp_phase*
    {smp_data 55 109}
  }
  inner {
    scan_en {scan_in 0 0} {scan_out 0 0}
    cfg_* stat_*
    ld_* end_* eq_rst_n eq_clk st_*
    dec_data* dec_valid
    {scan_in 1 1} {scan_out 1 1}
  }
}

# ---------------------------------------------------------------- scan

set scan_chains      2
set scan_clock_order {adc_clk eq_clk}
set scan_band_um     5.4
set lane_scan_chains 0

# ---------------------------------------------------------------- placement

set place_density 0.62

# ---------------------------------------------------------------- pin timing

# The flow times the samples from the adc_clk pin (constraints, adc_clk
# ports), taking the latest from the mean arrival at this corner.
set flow_sample_pins ss
