# ----------------------------------------------------------------------
# setup.tcl
# Top-level settings by stage
# ----------------------------------------------------------------------

set design_top  lantana_eq
set hard_blocks {eq_lane}

# ---------------------------------------------------------------- synthesis

# The lane is hardened once and placed eight times, so the top sees it
# only through its abstract and timing model.
set rtl_files    [lsort [glob rtl/*.sv]]
set black_boxes  {eq_lane}
set abc_flavours {RVT LVT SLVT}
set abc_delay_ps 884

# flops that drive these RTL wires stay off the scan chains
set sync_stage_wires {*u_*sync*stage*}

# Each port's record controller loads the same delayed message fields,
# so flat synthesis would merge the eight ports' copies into one
# register that drives lanes across the die (r010: end_win[2] fed lanes
# 7 and 3, -7.2 ps at SS). These registers stay one per port, so that
# each is placed by its own lane's inner edge.
set port_register_wires {*u_record_controller.ld_onu *u_record_controller.ld_rate
                         *u_record_controller.ld_pre *u_record_controller.ld_win}

# reset pins bounded by set_max_delay alone, with no input delay
set async_ports {eq_rst_n adc_rst0_n adc_rst1_n adc_rst2_n adc_rst3_n adc_rst4_n adc_rst5_n adc_rst6_n adc_rst7_n mac_rst_n hresetn}

# ---------------------------------------------------------------- floorplan

set sram_halo_um   2.0
set sram_inset_um  2.0     ;# from the column edge to the SRAM's keep-out
set routing_layers {M2 M7}
set clock_layers   {M4 M7}

set macro_orientations {
  fakeram_256x64 {R0 MX MY R180}
  eq_lane        {R0 MX}
}

# Lanes 0 to 3 form the north row, lanes 4 to 7 the south row, each row
# from west to east. A column holds one lane of each row.
set north_ports {0 1 2 3}
set south_ports {4 5 6 7}

# Ports on the west edge run south to north within the spine, those on
# the east edge likewise. Samples and phase sit over their lanes.
set pin_groups {
  southwest {eq_rst_n eq_clk}
  west {
    scan_en {scan_in 0 15} {scan_out 0 15}
    mac_rst_n mac_clk grant_*
    hresetn hclk hsel haddr* htrans* hwrite hsize* hready hwdata* hreadyout hresp hrdata*
  }
  east {dec0_* dec1_* dec2_* dec3_* dec4_* dec5_* dec6_* dec7_*}
}
set side_layers {north M5 south M5 east M4 west M4}

# ---------------------------------------------------------------- scan

# Each top chain runs through its lane chain first, whose last lockup
# is on eq_clk, and then through the top's eq_clk, hclk and mac_clk
# registers, and ends on a top register with no lockup after it.
set scan_chains      16
set scan_clock_order {eq_clk hclk mac_clk}
set scan_end_lockup  0
set scan_own_chains  {hclk mac_clk}     ;# no chain hands over between these
set scan_band_um     5.4
set lane_scan_chains 2

# ---------------------------------------------------------------- placement

set place_density 0.60
