# ----------------------------------------------------------------------
# edge_band.tcl
# Edge band M5 supply pieces kept clear of the lanes' outer pins
# ----------------------------------------------------------------------

# Sourced by pdn.tcl after the grid is built; reads the open block.
set block_db [ord::get_db_block]
set dbu      [[ord::get_db_tech] getDbUnitsPerMicron]
set core     [$block_db getCoreArea]
# A lane's sample and reset pins are M5 stubs on its outer edge. The
# router reaches such a pin through an M4-M5 via on the first M4 track
# outside the lane, whose M5 pad ends 0.143 um past the lane's edge, and
# M5 keeps 0.072 um from a supply strap 0.120 um wide (kit technology
# LEF, M5 spacing table). An M5 supply piece in an edge band must
# therefore end at least 0.215 um from the lane's edge over a pin
# column. The north band's pieces end 0.213 um from it, at the foot of
# the band's M6 VDD strap, and r013 left 13 spacing markers there; the
# south band's end 0.247 um from it and routed clean. Every band piece
# that ends within 0.30 um of a lane's edge and lies within 0.10 um of
# one of its M5 pin columns is moved east, with its vias and their M3
# and M4 pads, by the smallest multiple of the M5 pitch (0.048 um) that
# puts it 0.10 um clear of every pin column on that edge and keeps it
# 0.072 um from every other M5 supply shape. The rails and the band's M6
# straps run east-west, so the moved stack stays on them; each moved via
# is checked to land on its net's M2 rail or M6 strap. A piece that finds
# no such place within 1.0 um is removed as before. Removal alone took 36
# of the 72 VDD pieces in each band, left gaps of up to 32.3 um between
# the band's VDD pieces and read 4.86 % VDD drop in the south band in the
# IR estimate. On the r014 floorplan all 36 move in each band, by 0.048
# to 0.384 um, and no VSS piece is touched. The other pieces stay, one
# pair every 5.40 um. Only the outer edges, within 5 um of the core's
# edge, are treated.
set m5      [[ord::get_db_tech] findLayer M5]
set reach   [expr {round(0.30 * $dbu)}]
set margin  [expr {round(0.10 * $dbu)}]
set band    [expr {round(5.0 * $dbu)}]
set columns {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] ne "eq_lane"} continue
  set box    [$inst getBBox]
  set height [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $m5} continue
        if {[$shape yMax] == $height} {
          set edge [expr {$orient eq "R0" ? [$box yMax] : [$box yMin]}]
        } elseif {[$shape yMin] == 0} {
          set edge [expr {$orient eq "R0" ? [$box yMin] : [$box yMax]}]
        } else {
          continue
        }
        if {$edge - [$core yMin] > $band && [$core yMax] - $edge > $band} continue
        lappend columns [list [expr {[$box xMin] + [$shape xMin] - $margin}] \
                              [expr {[$box xMin] + [$shape xMax] + $margin}] $edge]
      }
    }
  }
}
set pitch   [expr {round(0.048 * $dbu)}]
set shift   [expr {round(1.0 * $dbu)}]
set space   [expr {round(0.072 * $dbu)}]
set tech    [ord::get_db_tech]
set m2      [$tech findLayer M2]
set m6      [$tech findLayer M6]
# The top's M5 supply shapes in the bands, for the spacing check of a
# moved piece, and each net's M2 rails and M6 straps there.
set others {}
set covers [dict create]
foreach name {VDD VSS} {
  dict set covers $name {}
  foreach swire [[$block_db findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      if {[$shape yMin] > [$core yMin] + $band && [$shape yMax] < [$core yMax] - $band} continue
      set layer [$shape getTechLayer]
      if {$layer eq $m5} {
        lappend others [list $shape [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } elseif {$layer eq $m2 || $layer eq $m6} {
        dict lappend covers $name [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}
# Smallest east shift of a piece that clears the given pin columns and
# the other M5 supply shapes, or -1.
proc edge_band_shift {piece near others pitch shift space} {
  for {set dx $pitch} {$dx <= $shift} {incr dx $pitch} {
    set x0 [expr {[$piece xMin] + $dx}]
    set x1 [expr {[$piece xMax] + $dx}]
    set y0 [$piece yMin]
    set y1 [$piece yMax]
    set clear 1
    foreach column $near {
      lassign $column c0 c1
      if {$x1 > $c0 && $x0 < $c1} { set clear 0; break }
    }
    if {!$clear} continue
    foreach other $others {
      lassign $other shape o0 p0 o1 p1
      if {$shape eq $piece} continue
      if {$x0 - $space < $o1 && $x1 + $space > $o0 && $y0 - $space < $p1 && $y1 + $space > $p0} {
        set clear 0
        break
      }
    }
    if {$clear} { return $dx }
  }
  return -1
}
# True if (x0..x1, y0..y1) lies inside one wire of the net on the layer.
proc edge_band_covered {boxes layer x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box l b0 b1 b2 b3
    if {$l eq $layer && $b0 <= $x0 && $b2 >= $x1 && $b1 <= $y0 && $b3 >= $y1} { return 1 }
  }
  return 0
}
set moved   0
set removed 0
set largest 0
set failed  0
foreach name {VDD VSS} {
  set net [$block_db findNet $name]
  foreach swire [$net getSWires] {
    set pieces {}
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $m5} continue
      set near {}
      foreach column $columns {
        lassign $column c0 c1 edge
        if {[$shape yMin] >= $edge && [$shape yMin] - $edge < $reach ||
            [$shape yMax] <= $edge && $edge - [$shape yMax] < $reach} {
          lappend near $column
        }
      }
      foreach column $near {
        lassign $column c0 c1 edge
        if {[$shape xMax] > $c0 && [$shape xMin] < $c1} {
          lappend pieces [list $shape $near]
          break
        }
      }
    }
    foreach entry $pieces {
      lassign $entry piece near
      set stack {}
      foreach shape [$swire getWires] {
        if {$shape eq $piece} continue
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
          if {[[$via getTopLayer] getName] ni {M3 M4 M5 M6}} continue
        } elseif {[[$shape getTechLayer] getName] ni {M3 M4}} {
          continue
        }
        set cx [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set cy [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {$cx > [$piece xMin] && $cx < [$piece xMax] && $cy > [$piece yMin] && $cy < [$piece yMax]} {
          lappend stack $shape
        }
      }
      set dx [edge_band_shift $piece $near $others $pitch $shift $space]
      # A moved via must still land on its net's M2 rail (M2-M3) or lie
      # inside its net's M6 strap (M5-M6).
      if {$dx > 0} {
        foreach shape $stack {
          if {![$shape isVia]} continue
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
          if {[$via getBottomLayer] eq $m2} {
            lassign [$shape getViaXY] vx vy
            set ok [edge_band_covered [dict get $covers $name] $m2 [expr {$vx + $dx}] $vy [expr {$vx + $dx}] $vy]
          } elseif {[$via getTopLayer] eq $m6} {
            set ok [edge_band_covered [dict get $covers $name] $m6 [expr {[$shape xMin] + $dx}] [$shape yMin] \
                                              [expr {[$shape xMax] + $dx}] [$shape yMax]]
          } else {
            continue
          }
          if {!$ok} { set dx -1; incr failed; break }
        }
      }
      if {$dx > 0} {
        foreach shape [concat [list $piece] $stack] {
          set type [$shape getWireShapeType]
          if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
            lassign [$shape getViaXY] vx vy
            odb::dbSBox_destroy $shape
            odb::dbSBox_create $swire $via [expr {$vx + $dx}] $vy $type
          } else {
            set layer [$shape getTechLayer]
            set box [list [expr {[$shape xMin] + $dx}] [$shape yMin] [expr {[$shape xMax] + $dx}] [$shape yMax]]
            set new [odb::dbSBox_create $swire $layer {*}$box $type]
            if {$shape eq $piece} {
              set index [lsearch -index 0 $others $piece]
              set others [lreplace $others $index $index [list $new {*}$box]]
            }
            odb::dbSBox_destroy $shape
          }
        }
        incr moved
        if {$dx > $largest} { set largest $dx }
      } else {
        foreach shape $stack { odb::dbSBox_destroy $shape }
        set index [lsearch -index 0 $others $piece]
        set others [lreplace $others $index $index]
        odb::dbSBox_destroy $piece
        incr removed
      }
    }
  }
}
puts "pdn: [llength $columns] lane M5 pin columns on the lanes' outer edges, $moved edge band M5 pieces over them moved east by up to [format %.3f [expr {double($largest) / $dbu}]] um with their vias, $removed removed ($failed failed the rail or strap check)"
