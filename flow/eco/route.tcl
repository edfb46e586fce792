# ----------------------------------------------------------------------
# route.tcl
# Patch nets routed on the legalized top
# ----------------------------------------------------------------------

# Run as: BLOCK=lantana_eq ECO_INPUT=X.odb ECO_OUTPUT=Y.odb
# ECO_PATCH_CELLS=cells.list ECO_TOUCHED=nets.list. The repair rounds
# that follow time every net on extracted wires, so the patch is routed
# before any repair.

source flow/lib/open.tcl

set output $::env(ECO_OUTPUT)
set stage  [file rootname [file tail $output]]

set unrouted $out_dir/$stage.unrouted.odb
exec env BLOCK=$block THREADS=$::env(THREADS) ECO_INPUT=$::env(ECO_INPUT) ECO_OUTPUT=$unrouted \
  ECO_PATCH_CELLS=$::env(ECO_PATCH_CELLS) ECO_TOUCHED=$::env(ECO_TOUCHED) \
  openroad -no_init -exit flow/eco/unroute.tcl > $log_dir/$stage.unroute.log 2>@1

read_views ss
read_db $unrouted
set_rc
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set block_db [ord::get_db_block]

# ---------------------------------------------------------------- global

# A net without wires is routed only if the incremental session sees it
# change. Taking one pin off and back served for start nets that had
# lost their wires, but not for the patch's new nets, which got no
# guides at all (3,398 of 3,974 in the first trial), so each such net is
# made anew inside the session.
source flow/eco/route_lib.tcl
dict for {name net} [known_stop_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

global_route -start_incremental
set unwired 0
foreach net [$block_db getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] ne "NULL"} continue
  set name   [$net getName]
  set type   [$net getSigType]
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  $net rename "${name}_unrouted"
  set fresh [odb::dbNet_create $block_db $name]
  $fresh setSigType $type
  if {[$net getNonDefaultRule] ne "NULL"} {
    $fresh setNonDefaultRule [$net getNonDefaultRule]
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $fresh
  }
  foreach bterm $bterms {
    $bterm disconnect
    $bterm connect $fresh
  }
  odb::dbNet_destroy $net
  incr unwired
}
global_route -end_incremental -congestion_report_file $report_dir/$stage.congestion.rpt
puts "route: $unwired nets without wires routed globally"
check_placement -verbose
check_supplies 1

# ---------------------------------------------------------------- detailed

set routed $out_dir/$stage.route.odb
write_db $routed
set violations [route_eco $routed $report_dir/$stage.drc.rpt]
if {$violations} {
  puts "route: WARNING $violations routing violations left, listed in $report_dir/$stage.drc.rpt"
}
file rename -force $routed $output
file delete $unrouted $routed.pins $routed.violations
