# ----------------------------------------------------------------------
# frame.tcl
# Top-level frame that fixes the lane shape
# ----------------------------------------------------------------------

# ---------------------------------------------------------------- top frame

set die_aspect     2.0     ;# die width over height
set channel_um     8.0     ;# between lanes, and at the west and east edges
set edge_band_um   2.16    ;# from a lane's outer edge to the die edge
set spine_plan_um  56.0    ;# SRAM 42, two 2 um keep-outs, 10 um of register rows

# ---------------------------------------------------------------- grids

set site_width_um  0.054
set row_height_um  0.270
set lane_x_step_um 0.432   ;# site and M5 track pitch together
set lane_y_step_um 0.540   ;# two rows, so a mirrored lane keeps its rail order

# Rows stop short of the lane outline, so the outer rails keep their vias.
set lane_margin_x_um 0.864
set lane_margin_y_um 1.080

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
