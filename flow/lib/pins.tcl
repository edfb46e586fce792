# ----------------------------------------------------------------------
# pins.tcl
# Port ordering and placement along an edge
# ----------------------------------------------------------------------

# Expands entries into port names in order. An entry is a glob, taken
# in name and bit order, or {bus first last} for a run of bits.
proc ordered_ports {entries} {
  set block [ord::get_db_block]
  set names {}
  foreach bterm [$block getBTerms] {
    lappend names [$bterm getName]
  }
  set found {}
  foreach entry $entries {
    if {[llength $entry] == 3} {
      lassign $entry bus first last
      for {set bit $first} {$bit <= $last} {incr bit} {
        lappend found "$bus\[$bit\]"
      }
      continue
    }
    set matches [lsearch -all -inline -glob $names $entry]
    if {![llength $matches]} {
      error "pin entry '$entry' matches no port"
    }
    lappend found {*}[lsort -command compare_bits $matches]
  }
  foreach name $found {
    if {[$block findBTerm $name] eq "NULL"} {
      error "port $name does not exist"
    }
  }
  if {[llength [lsort -unique $found]] != [llength $found]} {
    error "a port is named twice in the pin order"
  }
  return $found
}

proc compare_bits {a b} {
  regexp {^(.*?)(?:\[(\d+)\])?$} $a -> bus_a bit_a
  regexp {^(.*?)(?:\[(\d+)\])?$} $b -> bus_b bit_b
  if {$bus_a ne $bus_b} {
    return [string compare $bus_a $bus_b]
  }
  if {$bit_a eq ""} { set bit_a -1 }
  if {$bit_b eq ""} { set bit_b -1 }
  return [expr {$bit_a - $bit_b}]
}

# Nearest track of a layer in one direction, in um.
proc on_track {value layer axis} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if {$axis eq "x"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set target [expr {round($value * $dbu)}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [expr {double($best) / $dbu}]
}

# Places ports on one edge (north, south, east or west) from one corner
# coordinate to the other, evenly spread, in the order given.
proc place_edge {ports edge from to layer} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count [llength $ports]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north { set location [list [on_track $along $layer x] [expr {[$die yMax] / double($dbu)}]] }
      south { set location [list [on_track $along $layer x] [expr {[$die yMin] / double($dbu)}]] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] [on_track $along $layer y]] }
      west  { set location [list [expr {[$die xMin] / double($dbu)}] [on_track $along $layer y]] }
    }
    if {$edge in {north south}} {
      set size {0.024 0.240}
    } else {
      set size {0.240 0.024}
    }
    place_pin -pin_name $port -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
}
