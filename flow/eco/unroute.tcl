# ----------------------------------------------------------------------
# unroute.tcl
# Wires off every net that the patch changed
# ----------------------------------------------------------------------

# Run as: BLOCK=lantana_eq ECO_INPUT=X.odb ECO_OUTPUT=Y.odb
# ECO_PATCH_CELLS=cells.list ECO_TOUCHED=nets.list (either may be empty)

source flow/lib/open.tcl

read_views ss
read_db $::env(ECO_INPUT)
set block_db [ord::get_db_block]

proc read_lines {path} {
  if {$path eq ""} {
    return {}
  }
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

set nets {}
foreach name [read_lines $::env(ECO_PATCH_CELLS)] {
  set inst [$block_db findInst $name]
  if {$inst eq "NULL"} {
    error "patch cell $name is not in $::env(ECO_INPUT)"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach name [read_lines $::env(ECO_TOUCHED)] {
  set net [$block_db findNet $name]
  if {$net ne "NULL"} {
    dict set nets $name $net
  }
}

set cleared 0
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "unroute: [dict size $nets] nets changed by the patch, $cleared of them lose their wires"
write_db $::env(ECO_OUTPUT)
