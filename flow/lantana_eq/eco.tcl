# ----------------------------------------------------------------------
# eco.tcl
# Top timing repair ahead of legalization
# ----------------------------------------------------------------------

# Buffers and inverters that drive nothing, and the ones that then drive
# nothing in turn. The scan stitch hands the top's scan inputs to new
# neighbours, and the buffers that global placement's repair had put on
# the old connections stay behind: 24 in r011's stitched top (16 BUFx6f,
# 8 BUFx12f), 37 with the buffers behind them, and 12 still in its final
# database, whose nets the parasitics leave out, so that the hand-off
# check of the parasitics failed on it.
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  while 1 {
    set unloaded {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|HB)} $master] || [$inst isDoNotTouch]} continue
      set output [$inst findITerm Y]
      if {$output eq "NULL"} continue
      set net [$output getNet]
      if {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} continue
      lappend unloaded $inst
    }
    if {![llength $unloaded]} break
    foreach inst $unloaded {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend nets $net }
      }
      puts "eco: removing [$inst getName] ([[$inst getMaster] getName]), which drives nothing"
      odb::dbInst_destroy $inst
      incr removed
      foreach net $nets {
        if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
  }
  puts "eco: $removed buffers and inverters that drove nothing removed"
  return $removed
}

remove_unloaded_buffers

# Long wires get repeaters. A lane's input pins carry no slew limit in
# its timing model, so slew repair leaves a wire into them as long as it
# runs: scan_in[7] reached lane 3's scan_in[1], some 400 um east, from
# one BUFx24 with a slew of 1,441 ps at the pin (r013), and timing
# repair, which found that net with one load, added nothing on it, so
# the path stayed 159 ps over its 884 ps bound after the tree. In r013's
# second build this put 109 repeaters on 66 nets, and the path met its
# bound after the tree with the others (setup +10.6 ps, margin 10 ps).
# The resizer warns that a length under 151 um adds wire delay
# (RSZ-0065); 150 um is the length of the trial that led here.
estimate_parasitics -placement
repair_design -max_wire_length 150
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_pin_swap
