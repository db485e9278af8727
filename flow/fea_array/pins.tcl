# west and east pin edges
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set west_pins {}
set east_pins {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {$name in {clk ring_clk}} {
    continue
  }
  if {[string match feat_* $name]} {
    lappend east_pins $name
  } else {
    lappend west_pins $name
  }
}

# east pins, spread over the whole edge
# Placed by cost, the 545 feature pins crowded into 30 um of the east edge beside the spine, and the
# feature buffer's output stage lay up to 80 um west of them, so its output paths missed by 140 ps.
# The pins now stand at equal steps along the whole edge on M4, which has no supply straps, in bit
# order with the handshake, query and tag pins in the middle. The lanes' output stages can then
# spread into the free corners east of the tiles, beside their pins.
set data_pins {}
set other_pins {}
foreach name $east_pins {
  if {[regexp {^feat_data\[(\d+)\]$} $name -> bit]} {
    lappend data_pins [list $bit $name]
  } else {
    lappend other_pins $name
  }
}
set data_pins [lsort -integer -index 0 $data_pins]
set half [expr {[llength $data_pins] / 2}]
set ordered {}
foreach pin [lrange $data_pins 0 [expr {$half - 1}]] {
  lappend ordered [lindex $pin 1]
}
lappend ordered {*}[lsort -dictionary $other_pins]
foreach pin [lrange $data_pins $half end] {
  lappend ordered [lindex $pin 1]
}
set m4 [[ord::get_db_tech] findLayer M4]
set m4_width [$m4 getWidth]
set m4_grid [$block findTrackGrid $m4]
if {$m4_grid eq "NULL"} {
  error "no M4 tracks"
}
lassign [$m4_grid getGridPatternY 0] m4_offset m4_tracks m4_pitch
set edge_margin [expr {2 * $dbu}]
set step [expr {double([$die dy] - 2 * $edge_margin) / [llength $ordered]}]
if {$step < 2 * $m4_pitch} {
  error "the east edge has no room for [llength $ordered] pins two M4 tracks apart"
}
set index 0
foreach name $ordered {
  set y [expr {[$die yMin] + $edge_margin + ($index + 0.5) * $step}]
  set y [expr {$m4_offset + $m4_pitch * round(($y - $m4_offset) / $m4_pitch)}]
  place_pin -pin_name $name -layer M4 -location [list [expr {double([$die xMax]) / $dbu}] [expr {double($y) / $dbu}]] \
    -pin_size [list [expr {3.5 * $m4_width / $dbu}] [expr {double($m4_width) / $dbu}]] -force_to_die_boundary
  incr index
}
puts [format "%d east pins on M4, %.3f um apart" [llength $ordered] [expr {$step / $dbu}]]
set_io_pin_constraint -pin_names $west_pins -region left:*

# supply straps at the edges
# In the place stage the grid is built before the pins, and its M6 straps run out to both die edges.
# The pin placer does not see them, and put M6 pins on them or beside them, which shorted five pins
# to a supply. Every stretch of the west and east edges that an M6 strap reaches, widened by
# ARRAY_PIN_STRAP_CLEARANCE_UM, is kept free of pins. The floorplan places pins once before the grid,
# which then leaves room around them, and sets pins_before_grid.
set clearance [expr {round($::env(ARRAY_PIN_STRAP_CLEARANCE_UM) * $dbu)}]
set edge_straps {}
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL"} {
    continue
  }
  foreach swire [$supply getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6" &&
          ([$box xMin] <= [$die xMin] || [$box xMax] >= [$die xMax])} {
        lappend edge_straps [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
if {![llength $edge_straps] && !([info exists pins_before_grid] && $pins_before_grid)} {
  error "no M6 supply strap reaches a die edge, although the grid is built"
}
# A pin's slot is its centre, so each stretch is widened by a further M6 pitch.
set m6_pitch [[[ord::get_db_tech] findLayer M6] getPitch]
set exclude_args {}
foreach strap $edge_straps {
  lassign $strap net x1 y1 x2 y2
  set low [format %.3f [expr {double(max([$die yMin], $y1 - $clearance - $m6_pitch)) / $dbu}]]
  set high [format %.3f [expr {double(min([$die yMax], $y2 + $clearance + $m6_pitch)) / $dbu}]]
  if {$x1 <= [$die xMin]} {
    lappend exclude_args -exclude left:$low-$high
  }
  if {$x2 >= [$die xMax]} {
    lappend exclude_args -exclude right:$low-$high
  }
}
puts "[expr {[llength $exclude_args] / 2}] edge stretches under M6 supply straps kept free of pins"
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks {*}$exclude_args

# Each M6 pin is checked against the straps, since a pin on a strap is a short.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if {[[$pin_box getTechLayer] getName] ne "M6"} {
        continue
      }
      foreach strap $edge_straps {
        lassign $strap net x1 y1 x2 y2
        if {[$pin_box xMax] >= $x1 && [$pin_box xMin] <= $x2 &&
            [$pin_box yMax] + $clearance > $y1 && [$pin_box yMin] - $clearance < $y2} {
          error "pin [$bterm getName] lies within [expr {double($clearance) / $dbu}] um of an M6 $net strap"
        }
      }
    }
  }
}
