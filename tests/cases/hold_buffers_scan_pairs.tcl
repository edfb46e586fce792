# ----------------------------------------------------------------------
# hold_buffers_scan_pairs.tcl
# Database edit with two hold buffers per scan input
# ----------------------------------------------------------------------

# Run as: EDIT_DB=IN.odb EDIT_OUT=OUT.odb openroad -no_init -exit tests/cases/hold_buffers_scan_pairs.tcl

# Two buffers on every scan input of the lane, named as the flow's
# shift-mode repair names them, come to about 13% of its cell area, so
# the hold-buffer check must fail on the result.
read_db $::env(EDIT_DB)

set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set count  0
set number 900000

foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set scan_input [$inst findITerm SI]
  set net [$scan_input getNet]
  if {$net eq "NULL"} continue
  foreach step {a b} {
    incr number
    set hold [odb::dbInst_create $block $buffer "shift_hold$number"]
    set next [odb::dbNet_create $block "shift_hold_net$number"]
    [$hold findITerm A] connect $net
    [$hold findITerm Y] connect $next
    set net $next
  }
  $scan_input disconnect
  $scan_input connect $net
  incr count
}

puts "hold buffers added on $count scan inputs"
write_db $::env(EDIT_OUT)
