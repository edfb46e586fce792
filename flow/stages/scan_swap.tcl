# ----------------------------------------------------------------------
# scan_swap.tcl
# Functional flops to scan flops
# ----------------------------------------------------------------------

source flow/lib/open.tcl

open_stage $out_dir/3_pdn.odb

set block_db    [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_cell]

set scan_enable [[$block_db findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block_db scan_en]
  [$block_db findBTerm scan_en] connect $scan_enable
}

# ---------------------------------------------------------------- swap

# SDFHx1 has two more pins than DFFHQNx1, so each flop is rebuilt under
# its own name rather than swapped in place. SI is left open until the
# chains are stitched after global placement.
set flops {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] eq $flop_cell} {
    lappend flops $inst
  }
}

set syncs   [sync_stages]
set swapped 0
set kept    {}
foreach inst $flops {
  set name [$inst getName]
  if {[dict exists $syncs [plain_name $inst]]} {
    lappend kept [plain_name $inst]
    continue
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block_db $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops to $scan_cell, [llength $kept] synchronizer stages kept"
set channel [open $report_dir/scan_swap.rpt w]
puts $channel "swapped  $swapped"
puts $channel "kept     [llength $kept]"
foreach name [lsort $kept] {
  puts $channel "  $name"
}
close $channel

check_supplies
write_db $out_dir/4_scan.odb
