source flow/common/session.tcl
set build $::env(BUILD_DIR)

# netlist and constraints
read_kit_lefs
foreach lef [concat $::env(ARRAY_SRAM_LEFS) $::env(ARRAY_TILE_LEF)] {
  read_lef $lef
}
source flow/fea_array/libraries.tcl
read_verilog $build/synth/fea_array.v
link_design fea_array

# scan flops in place of the plain ones, so that the floorplan sees their area
source flow/common/scan_replace.tcl

read_constraints $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "no master $name"
  }
  return $found
}

proc instances_of {name} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend names [$inst getName]
    }
  }
  set found {}
  foreach inst_name [lsort -dictionary $names] {
    lappend found [$block findInst $inst_name]
  }
  return $found
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# round up or down to a grid, in database units
proc snap_up {value grid} {
  return [expr {int(ceil(double($value) / $grid)) * $grid}]
}
proc snap_down {value grid} {
  return [expr {int(floor(double($value) / $grid)) * $grid}]
}

# sizes of the placed objects
set tile [master fea_tile]
set program_ram [master fakeram_256x64]
set feature_ram [master fakeram7_64x256]
set tile_width [$tile getWidth]
set tile_height [$tile getHeight]
set program_width [$program_ram getWidth]
set program_height [$program_ram getHeight]
set feature_width [$feature_ram getWidth]
set feature_height [$feature_ram getHeight]

set channel [expr {round($::env(ARRAY_CHANNEL_UM) * $dbu)}]
set pin_channel [expr {round($::env(ARRAY_PIN_CHANNEL_UM) * $dbu)}]
set shared_pin_channel [expr {round($::env(ARRAY_SHARED_PIN_CHANNEL_UM) * $dbu)}]

# Macro origins go on a grid that is common to the cell sites (0.054 x 0.270) and the M4 and M5
# tracks (0.048), so that every SRAM and tile pin lands on a track: 0.432 um in x, 2.160 um in y.
set grid_x 432
set grid_y 2160
set row_height 270

# die width from the spine row
# The row holds four back-to-back program pairs and two feature pairs. Each pair shows one pin edge
# to the west and one to the east, so the two ends get a 10 um pin channel and the five gaps between
# pairs a shared 20 um channel:
#   row = 2 x 10 + 5 x 20 + 8 x 16.72 + 4 x 33.25 = 386.8 um
set program_pair [expr {2 * $program_width}]
set feature_pair [expr {2 * $feature_width}]
set row_length [expr {2 * $pin_channel + 5 * $shared_pin_channel + 4 * $program_pair + 2 * $feature_pair}]

# die height from the tile rows
# The spine holds the SRAMs with a 10 um band above and below for the broadcast and drain registers
# and the M4 buses that pass the SRAMs:
#   spine >= 46.8 + 2 x 10 = 66.8 um, height >= 2h + 66.8 um
set band [expr {10 * $dbu}]
set spine_minimum [expr {$feature_height + 2 * $band}]
set height_minimum [expr {2 * $tile_height + $spine_minimum}]

# The outline is 2:1 and whole rows high, so W = 2H with H the larger of half the row and the tile
# rows plus spine. The tiles then leave a margin e = (W - 4w - 3c) / 2 at each end of the die and
# the spine is S = H - 2h. The frozen tile of 102.600 x 85.860 um sets the height, which gives a
# die of 477.36 x 238.68 um, e = 26.0 um and S = 67.0 um, and leaves the row 90.6 um to spare.
set die_height [snap_up [expr {max($row_length / 2.0, $height_minimum)}] $row_height]
set die_width [expr {2 * $die_height}]
set margin [expr {($die_width - 4 * $tile_width - 3 * $channel) / 2}]
set spine [expr {$die_height - 2 * $tile_height}]
if {$margin < 20 * $dbu} {
  error "margin [um $margin] um leaves no room for the input and output stages"
}
puts [format "die %.3f x %.3f um, margin %.3f um, spine %.3f um, row %.3f um" \
  [um $die_width] [um $die_height] [um $margin] [um $spine] [um $row_length]]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list 0 0 [um $die_width] [um $die_height]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# tiles
# Tile t sits in column t mod 4. The north row (tiles 0 to 3) is placed R0 at the top edge with its
# pins on the south edge, and the south row (tiles 4 to 7) is mirrored (MX) at the bottom edge, so
# both rows face the spine.
set tiles [instances_of fea_tile]
if {[llength $tiles] != 8} {
  error "expected 8 tiles, found [llength $tiles]"
}
set column_x {}
foreach column {0 1 2 3} {
  lappend column_x [snap_down [expr {$margin + $column * ($tile_width + $channel)}] $grid_x]
}
foreach inst $tiles {
  if {![regexp {u_tile_(\d+)$} [$inst getName] -> index]} {
    error "tile [$inst getName] has no index"
  }
  set x [lindex $column_x [expr {$index % 4}]]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -orientation R0 \
      -location [list [um $x] [um [expr {$die_height - $tile_height}]]]
  } else {
    place_macro -macro_name [$inst getName] -orientation MX -location [list [um $x] 0]
  }
}

# spine row
# Every SRAM signal pin is on the west edge of the macro in R0. A pair is one macro in R0 (pins west)
# and one in MY (pins east) back to back, with its pins facing outward. The feature pairs sit at the
# east end next to the output stage. Each program pair then goes as close to the centre of its tile
# column as the row allows, working west from the feature pairs.
set spine_bottom $tile_height
set feature_y [snap_down [expr {$spine_bottom + ($spine - $feature_height) / 2}] $grid_y]
set program_y [snap_down [expr {$spine_bottom + ($spine - $program_height) / 2}] $grid_y]

set feature_rams [instances_of fakeram7_64x256]
set program_rams [instances_of fakeram_256x64]
if {[llength $feature_rams] != 4 || [llength $program_rams] != 8} {
  error "expected 8 program and 4 feature SRAMs, found [llength $program_rams] and [llength $feature_rams]"
}

proc place_pair {west east x y width} {
  place_macro -macro_name [$west getName] -orientation R0 -location [list [um $x] [um $y]]
  place_macro -macro_name [$east getName] -orientation MY -location [list [um [expr {$x + $width}]] [um $y]]
}

set pair_x [snap_down [expr {$die_width - $pin_channel - $feature_pair}] $grid_x]
foreach pair {1 0} {
  set west [lindex $feature_rams [expr {2 * $pair}]]
  set east [lindex $feature_rams [expr {2 * $pair + 1}]]
  place_pair $west $east $pair_x $feature_y $feature_width
  set pair_x [snap_down [expr {$pair_x - $shared_pin_channel - $feature_pair}] $grid_x]
}

# The program SRAM of tile t serves column t mod 4, so pair k holds the SRAMs of tiles k and k + 4.
set program_by_tile {}
foreach inst $program_rams {
  if {![regexp {ram\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "program SRAM [$inst getName] has no tile index"
  }
  dict set program_by_tile $index $inst
}
set pair_x [expr {$pair_x + $feature_pair - $program_pair}]
foreach pair {3 2 1 0} {
  set centre [expr {[lindex $column_x $pair] + $tile_width / 2}]
  set x [snap_down [expr {min($pair_x, $centre - $program_width)}] $grid_x]
  if {$x < $pin_channel} {
    error "the spine row does not fit: program pair $pair at [um $x] um"
  }
  place_pair [dict get $program_by_tile $pair] [dict get $program_by_tile [expr {$pair + 4}]] $x $program_y $program_width
  set pair_x [snap_down [expr {$x - $shared_pin_channel - $program_pair}] $grid_x]
}

foreach inst [concat $tiles $feature_rams $program_rams] {
  $inst setPlacementStatus FIRM
}

# keep-outs
# No rows are left within the halo of any macro, and rows shorter than a tile channel are dropped,
# so no cell goes into the channels between tiles. A hard blockage over each halo records it.
set halo $::env(ARRAY_HALO_UM)
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width [expr {$::env(ARRAY_CHANNEL_UM) + 1}]

# The rows along the top and bottom edges are removed, so that the outermost rails keep their vias
# inside the die.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == 0 || [$box yMax] == $die_height} {
    odb::dbRow_destroy $row
  }
}
foreach inst [concat $tiles $feature_rams $program_rams] {
  set box [$inst getBBox]
  set x1 [expr {max(0.0, [um [$box xMin]] - $halo)}]
  set y1 [expr {max(0.0, [um [$box yMin]] - $halo)}]
  set x2 [expr {min([um $die_width], [um [$box xMax]] + $halo)}]
  set y2 [expr {min([um $die_height], [um [$box yMax]] + $halo)}]
  create_blockage -region [list $x1 $y1 $x2 $y2]
}

# well taps
tapcell -distance $::env(TAP_DISTANCE_UM) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

# pins
# The hit, ring, clock, reset and scan pins are on the west edge on the horizontal layers M4 and M6,
# the feature pins on the east edge on M4 (pins.tcl). Both clocks enter at the spine's centre line,
# where the clock trunk runs. The grid, built next, leaves room around the pins placed here; the
# place stage places all but the clocks again, clear of the grid's M6 straps.
set spine_centre [expr {$spine_bottom + $spine / 2}]
place_pin -pin_name clk -layer M6 -location [list 0 [um $spine_centre]] -pin_size {0.064 0.032} -force_to_die_boundary
place_pin -pin_name ring_clk -layer M6 -location [list 0 [um [expr {$spine_centre + 4 * $dbu}]]] \
  -pin_size {0.064 0.032} -force_to_die_boundary

set pins_before_grid 1
source flow/fea_array/pins.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_db $build/floorplan/fea_array.odb
