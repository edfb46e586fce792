# ----------------------------------------------------------------------
# start_moved_cell.tcl
# Database edit moving one standard cell by a site
# ----------------------------------------------------------------------

# Run as: EDIT_DB=IN.odb EDIT_OUT=OUT.odb openroad -no_init -exit tests/cases/start_moved_cell.tcl

# The first placed standard cell moves one site east, onto its
# neighbour, so the start comparison must find the placement changed
# and nothing else.
read_db $::env(EDIT_DB)

set block [ord::get_db_block]
set site  [[lindex [$block getRows] 0] getSite]

set moved ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
    set moved $inst
    break
  }
}
if {$moved eq ""} {
  error "no placed standard cell to move"
}

lassign [$moved getLocation] x y
$moved setLocation [expr {$x + [$site getWidth]}] $y
puts "moved [$moved getName] ([[$moved getMaster] getName]) from $x $y by [$site getWidth] database units"

write_db $::env(EDIT_OUT)
