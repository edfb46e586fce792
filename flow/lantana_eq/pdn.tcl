# ----------------------------------------------------------------------
# pdn.tcl
# Top power grid over spine, channels, SRAMs and lanes
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid

# Rails and M5/M6 straps serve the top's own rows in the spine and the
# channels. M9 covers the whole die and carries the supply pins, and M7
# is left to signals.
#
# The M9 straps follow the bump grid. Each rail's pads stand on a 50 um
# pitch, VDD at x = 25 + 50i um and VSS at x = 50 + 50i um, so with VDD
# straps at x = 10k um and VSS straps at x = 10k + 5 um every pad lies
# over two straps of its own net, 5 um either side of its centre. The
# offset is counted from the core's west edge to the first VSS strap.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513
add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing 3.400 -pitch 10.00 -offset 4.136

# Edge bands. Between the core's edge and the lanes' outer edges lie
# four rows of port buffers and clock roots. The pair above leaves each
# band one net whole across the lanes, VSS at y 1.449-1.737 um in the
# south and VDD at 217.833-218.121 um in the north. The other net's
# strap is cut near the lanes, and over them the generator's channel
# repair puts only 0.032 um slivers that take no via from M5 (80
# PDN-0110 on each net in r014). The band's rails of that net then
# reach the grid only along 0.018 um M2 rails from the channels: r014
# sign-off read 17.94 % VDD drop in the south band and 16.77 % VSS drop
# in the north band. Each band therefore gets one full-width strap of
# the missing net. The generator removes a strap that comes within
# 0.144 um of the other net's strap (a 0.288 um strap at 0.072 um, the
# M6 spacing, was dropped), so the south strap is 0.160 um wide at
# y 1.089-1.249 um, the widest that fits between the core's edge
# (1.080) and that limit, and the north strap is 0.288 um wide at
# 218.313-218.601 um, below the core's edge at 218.700. The offset
# is counted from the core's lower edge to the strap's centre. The
# generator's offset check counts it to the strap's lower edge instead
# and rejects the north strap (PDN-0185), so that strap is allowed out
# of the core; it still ends 0.099 um inside it.
add_pdn_stripe -grid top -layer M6 -width 0.160 -pitch 5.40 -offset 0.089 -number_of_straps 1 -nets VDD
add_pdn_stripe -grid top -layer M6 -width 0.288 -pitch 5.40 -offset 217.377 -number_of_straps 1 -nets VSS -allow_out_of_core

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# M6 reaches the M9 straps through via stacks. Vias above M6 are spread
# wider than the generator's default, which breaks the cut spacing of
# the V6 and V8 layers. A stack is at most three cuts wide, so that its
# M7 pads stay within the M7 width limit and block fewer M7 tracks.
add_pdn_connect -grid top -layers {M6 M9} -cut_pitch {0.114 0.114} -max_columns 3

# ---------------------------------------------------------------- SRAMs

# M5 straps cross each SRAM's horizontal M4 supply pins and meet the
# spine's M6 straps.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
  -halo [list $sram_halo_um $sram_halo_um $sram_halo_um $sram_halo_um]

add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 1.000

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# ---------------------------------------------------------------- lanes

# A lane's supply pins are its M6 straps. The top's M9 straps cross them
# and drop onto them through via stacks.
define_pdn_grid -name lane -macro -cells eq_lane -voltage_domains CORE

add_pdn_connect -grid lane -layers {M6 M9} -cut_pitch {0.114 0.114} -max_columns 3

pdngen

# ---------------------------------------------------------------- M8

# The generator rejects M8 straps in the same grid as the M6 straps that
# they run parallel to: it reports every area outside the macros as a
# channel that it cannot repair. The M8 straps are therefore drawn here
# and joined to M9 by a second grid built on the shapes that exist.
#
# Every stack from M9 comes down on a pair of M6 straps, VSS and VDD
# 0.096 um apart, a lane's pins or the top's own straps. An M8 strap
# drawn over or near a pair must be cut around the other net's stacks,
# and those cuts cost r010 half a point of static drop or more (r011).
# Each M8 strap therefore lies in the middle of a band between two
# pairs, alternating VSS and VDD, and runs the whole width of a lane
# uncut. Only in the channels, where the top's straps and the lanes'
# pins are out of step, is a strap still cut around the other net's
# stacks, 0.8 um clear of them.
set block_db [ord::get_db_block]
set dbu      [[ord::get_db_tech] getDbUnitsPerMicron]
set m6       [[ord::get_db_tech] findLayer M6]
set m8       [[ord::get_db_tech] findLayer M8]
set core     [$block_db getCoreArea]
set half     [expr {round(0.8 * $dbu)}]
set clear    [expr {round(0.8 * $dbu)}]
set long     [expr {round(20.0 * $dbu)}]
set pair_gap [expr {round(0.2 * $dbu)}]

# Spans in y of the lanes' M6 pins and the top's long M6 straps
set spans {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] ne "eq_lane"} continue
  set box    [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    error "pdn: lane [$inst getName] is placed $orient, the M8 plan knows R0 and MX"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $m6 || [$shape getDX] < $long} continue
        if {$orient eq "R0"} {
          lappend spans [list [expr {[$box yMin] + [$shape yMin]}] [expr {[$box yMin] + [$shape yMax]}]]
        } else {
          lappend spans [list [expr {[$box yMax] - [$shape yMax]}] [expr {[$box yMax] - [$shape yMin]}]]
        }
      }
    }
  }
}
foreach name {VDD VSS} {
  foreach swire [[$block_db findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $m6 || [$shape getDX] < $long} continue
      lappend spans [list [$shape yMin] [$shape yMax]]
    }
  }
}

# Pairs, merged from the spans
set pairs {}
foreach span [lsort -integer -index 0 [lsort -unique $spans]] {
  lassign $span low high
  if {[llength $pairs] && $low <= [lindex $pairs end 1] + $pair_gap} {
    lset pairs end 1 [expr {max([lindex $pairs end 1], $high)}]
  } else {
    lappend pairs [list $low $high]
  }
}

# Strap centres, one in each band wide enough for a strap and its
# clearance on both sides
set edges [list [$core yMin]]
foreach pair $pairs {
  lappend edges {*}$pair
}
lappend edges [$core yMax]
set centres {}
foreach {low high} $edges {
  if {$high - $low >= 2 * ($half + $clear)} {
    lappend centres [expr {($low + $high) / 2}]
  }
}

# Spans in x of the M9 straps, by net
set m9_spans {}
foreach name {VDD VSS} {
  dict set m9_spans $name {}
  foreach swire [[$block_db findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
        dict lappend m9_spans $name [list [$shape xMin] [$shape xMax]]
      }
    }
  }
}

# Boxes of every supply via with a shape on M8, by net
set m8_vias {}
foreach name {VDD VSS} {
  dict set m8_vias $name {}
  foreach swire [[$block_db findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      if {"M8" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
        dict lappend m8_vias $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

set index  0
set cuts   0
set joined 0
set near   [expr {round(0.3 * $dbu)}]
foreach y $centres {
  set name  [lindex {VSS VDD} [expr {$index % 2}]]
  set other [expr {$name eq "VDD" ? "VSS" : "VDD"}]
  set gaps {}
  foreach box [dict get $m8_vias $other] {
    lassign $box x0 y0 x1 y1
    if {$y1 + $clear > $y - $half && $y0 - $clear < $y + $half} {
      lappend gaps [list [expr {$x0 - $clear}] [expr {$x1 + $clear}]]
    }
  }
  set pieces {}
  set x [$core xMin]
  foreach gap [lsort -integer -index 0 $gaps] {
    lassign $gap g0 g1
    if {$g0 > $x} {
      lappend pieces [list $x $g0]
    }
    set x [expr {max($x, $g1)}]
    incr cuts
  }
  if {$x < [$core xMax]} {
    lappend pieces [list $x [$core xMax]]
  }

  # A piece that crosses no M9 strap of its net would hang loose.
  set wire [odb::dbSWire_create [$block_db findNet $name] ROUTED]
  foreach piece $pieces {
    lassign $piece x0 x1
    foreach span [dict get $m9_spans $name] {
      if {[lindex $span 0] >= $x0 && [lindex $span 1] <= $x1} {
        odb::dbSBox_create $wire $m8 $x0 [expr {$y - $half}] $x1 [expr {$y + $half}] STRIPE
        # The M8 pad of a via of the same net that ends a hair short of
        # the strap leaves a gap under the kit's M8 spacing: r014's
        # sign-off DRC marked one at (435.00, 39.53) um, a VSS pad 0.045
        # um below a VSS strap (M8.S.1). Such a gap is filled. The fill
        # covers the box around every M8 pad of the stack, since filling
        # each pad's gap alone left steps of 13 and 33 nm between a
        # one-cut stack's pads of 0.080 and 0.054 um: r016's sign-off DRC
        # marked 12 of them under the M8 minimum length (M8.L.1) at x
        # 215.7 um, where a channel's M6 strap overlaps an M9 strap by
        # 0.08 um.
        set filled {}
        foreach box [dict get $m8_vias $name] {
          lassign $box v0 w0 v1 w1
          if {$v1 <= $x0 || $v0 >= $x1} continue
          set below [expr {$w1 < $y - $half && $y - $half - $w1 < $near}]
          set above [expr {$w0 > $y + $half && $w0 - $y - $half < $near}]
          if {!$below && !$above} continue
          # the box around the pads of the stack that this pad touches
          lassign $box c0 d0 c1 d1
          foreach pad [dict get $m8_vias $name] {
            lassign $pad p0 q0 p1 q1
            if {$p1 < $v0 || $p0 > $v1 || $q1 < $w0 || $q0 > $w1} continue
            set c0 [expr {min($c0, $p0)}]
            set d0 [expr {min($d0, $q0)}]
            set c1 [expr {max($c1, $p1)}]
            set d1 [expr {max($d1, $q1)}]
          }
          set c0 [expr {max($c0, $x0)}]
          set c1 [expr {min($c1, $x1)}]
          if {$below} {
            set fill [list $c0 $d0 $c1 [expr {$y - $half}]]
          } else {
            set fill [list $c0 [expr {$y + $half}] $c1 $d1]
          }
          if {$fill in $filled} continue
          lappend filled $fill
          odb::dbSBox_create $wire $m8 {*}$fill STRIPE
          incr joined
        }
        break
      }
    }
  }
  incr index
}
puts "pdn: [llength $pairs] M6 pairs, $index M8 straps between them, cut around $cuts vias of the other net, $joined gaps to pads of their own net filled"

pdngen -reset
define_pdn_grid -name upper -existing
add_pdn_connect -grid upper -layers {M8 M9} -cut_pitch {0.114 0.114}
pdngen


# ---------------------------------------------------------------- edge bands

source flow/lantana_eq/edge_band.tcl
