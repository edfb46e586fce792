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
# one of its M5 pin columns is removed with its vias and their M3 and M4 pads. The band's rows
# keep their rails and the other pieces, one pair every 5.40 um. Only
# the outer edges, within 5 um of the core's edge, are treated.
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
set removed 0
foreach name {VDD VSS} {
  foreach swire [[$block_db findNet $name] getSWires] {
    set pieces {}
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $m5} continue
      foreach column $columns {
        lassign $column c0 c1 edge
        if {[$shape xMax] <= $c0 || [$shape xMin] >= $c1} continue
        if {[$shape yMin] >= $edge && [$shape yMin] - $edge < $reach ||
            [$shape yMax] <= $edge && $edge - [$shape yMax] < $reach} {
          lappend pieces $shape
          break
        }
      }
    }
    foreach piece $pieces {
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
          odb::dbSBox_destroy $shape
        }
      }
      odb::dbSBox_destroy $piece
      incr removed
    }
  }
}
puts "pdn: [llength $columns] lane M5 pin columns on the lanes' outer edges, $removed edge band M5 pieces over them removed with their vias"
