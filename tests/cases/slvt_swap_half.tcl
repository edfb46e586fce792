# ----------------------------------------------------------------------
# slvt_swap_half.tcl
# Database edit moving every second cell to SLVT
# ----------------------------------------------------------------------

# Run as: EDIT_DB=IN.odb EDIT_OUT=OUT.odb openroad -no_init -exit tests/cases/slvt_swap_half.tcl

# About half of the cells end up SLVT, against the limit of 35%, so the
# SLVT check must fail on the result.
read_db $::env(EDIT_DB)

set db    [ord::get_db]
set index 0
set moved 0

foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} continue
  incr index
  if {$index % 2} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr moved
  }
}

puts "$moved cells moved to SLVT"
write_db $::env(EDIT_OUT)
