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
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_pin_swap
