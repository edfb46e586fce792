# ----------------------------------------------------------------------
# detail_route.tcl
# Detailed routing on the global routes
# ----------------------------------------------------------------------

source flow/lib/open.tcl

read_views ss
read_db $out_dir/10_shift_hold.odb

# ---------------------------------------------------------------- route

# M1 serves pin access only, and nothing is routed above the block's
# top layer, which the top crosses with M7.
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
detailed_route \
  -output_drc           $report_dir/11_drt.drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1

check_antennas -report_file $report_dir/11_drt.antenna.rpt

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  error "$unrouted nets have no wire after detailed routing"
}

write_db $out_dir/11_drt.odb
