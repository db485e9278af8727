source flow/common/session.tcl
set build $::env(BUILD_DIR)

# netlist and constraints
read_kit_lefs
read_corner SS
read_verilog $build/synth/fea_tile.v
link_design fea_tile
[[ord::get_db_block] findNet clk] setSigType CLOCK
read_constraints $::env(SDC)
require_constrained

# scan flops
# They replace the plain flops before the outline is sized, because they are larger.
source flow/common/scan_replace.tcl

# outline
# The core is sized from the synthesized cell area at the starting utilization, landscape at the
# aspect limit, and rounded down to whole rows and sites.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_area [expr {$cell_area / $::env(TILE_UTILIZATION)}]
set core_height [expr {floor(sqrt($core_area / $::env(TILE_ASPECT)) / $row_height) * $row_height}]
set core_width [expr {floor($::env(TILE_ASPECT) * $core_height / $site_width) * $site_width}]
set margin $::env(TILE_MARGIN_UM)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set summary [open $build/floorplan/floorplan.rpt w]
puts $summary [format "cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]
close $summary

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# taps
tapcell -distance $::env(TAP_DISTANCE_UM) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

# pins
# Every pin is on the south edge, which faces the spine. North tiles stand R0 and south tiles MX,
# so the order along the edge is the same in both rows. Hits enter the array in the west and
# features leave it in the east, so from west to east the edge carries the broadcast beat, the
# program port, clock and reset in the middle, drain start and scan, and the drain port.
# Pins alternate between M3 and M5, which both run north, and take whole tracks of their layer.
proc bits {pattern} {
  set ports [get_ports $pattern]
  if {![llength $ports]} {
    error "no port matches $pattern"
  }
  return [lsort -dictionary [lmap port $ports {get_full_name $port}]]
}

proc place_group {names x_start x_end} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set step [expr {($x_end - $x_start) / max(1, [llength $names])}]
  set index 0
  foreach name $names {
    set layer [$tech findLayer [expr {$index % 2 ? "M3" : "M5"}]]
    set tracks [[$block findTrackGrid $layer] getGridX]
    set origin [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $origin}]
    set x [expr {$x_start + ($index + 0.5) * $step}]
    set x [expr {($origin + round(($x * $dbu - $origin) / $pitch) * $pitch) / double($dbu)}]
    set width [expr {[$layer getWidth] / double($dbu)}]
    place_pin -pin_name $name -layer [$layer getName] -location [list $x 0] -pin_size [list $width 0.48] \
      -force_to_die_boundary
    incr index
  }
}

set middle [expr {$die_width / 2}]
set west [list {*}[bits bcast_valid] {*}[bits bcast_end] {*}[bits bcast_hits*] \
  {*}[bits prog_valid] {*}[bits prog_index*] {*}[bits prog_word*]]
set east [list {*}[bits drain_start] {*}[bits scan_en] {*}[bits scan_in*] {*}[bits scan_out*] \
  {*}[bits drain_valid] {*}[bits drain_data*]]
place_group $west [expr {$margin + 1.0}] [expr {$middle - 1.0}]
place_group [list {*}[bits clk] {*}[bits rst_n]] [expr {$middle - 0.5}] [expr {$middle + 0.5}]
place_group $east [expr {$middle + 1.0}] [expr {$die_width - $margin - 1.0}]

set placed 0
foreach port [get_ports *] {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
    incr placed
  }
}
if {$placed != [llength [get_ports *]]} {
  error "only $placed of [llength [get_ports *]] ports are placed"
}

tee -file $build/floorplan/floorplan.rpt -append report_design_area
write_db $build/floorplan/fea_tile.odb
