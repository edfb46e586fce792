# ----------------------------------------------------------------------
# port_buffer_removed.tcl
# Database edit taking out one sample port buffer
# ----------------------------------------------------------------------

# Run as: EDIT_DB=IN.odb EDIT_OUT=OUT.odb openroad -no_init -exit tests/cases/port_buffer_removed.tcl

# smp5_data[7] is wired straight to lane 5's pin again, so the flat
# timing check must report one port without a buffer of its own.
read_db $::env(EDIT_DB)

set block_db [ord::get_db_block]
set buffer   [$block_db findInst port_buffer_smp5_data_7]
set port_net [[$buffer findITerm A] getNet]
set lane_pin [[$block_db findInst u_lane5] findITerm {smp_data[7]}]
set lane_net [$lane_pin getNet]

foreach object [list $port_net $lane_net $buffer] {
  $object setDoNotTouch 0
}
$lane_pin disconnect
odb::dbInst_destroy $buffer
odb::dbNet_destroy $lane_net
$lane_pin connect $port_net

write_db $::env(EDIT_OUT)
