# ----------------------------------------------------------------------
# eq_lane_wrong_side.tcl
# Lane settings with decisions on the wrong edge
# ----------------------------------------------------------------------

source flow/eq_lane/setup.tcl

# The decisions belong on the inner edge. Claiming them for the outer
# edge must make the floorplan check fail.
set inner [dict get $pin_groups inner]
set inner [lsearch -all -inline -not -glob $inner dec_*]
dict set pin_groups inner $inner
dict set pin_groups outer [concat [dict get $pin_groups outer] {dec_data* dec_valid}]
