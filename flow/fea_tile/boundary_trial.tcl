source flow/common/session.tcl
set build $::env(BUILD_DIR)
set out $build/boundary_trial
file mkdir $out

read_db $build/place/fea_tile.odb
read_repair_corners
read_constraints $::env(SDC)
set_layer_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE)

# clock gates with their registers, as in the tree stage
source flow/common/gate_split.tcl
split_clock_gates $::env(TILE_GATE_SPAN_UM) $::env(TILE_GATE_MIN_FLOPS) $::env(TILE_GATE_MAX_FLOPS)
size_clock_gates [list $::env(TILE_GATE_MAX_FLOPS) $::env(TILE_GATE_CELL)]
global_connect
detailed_placement

# boundary registers: the input register and the output register
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set pattern {^(tile_rst_n|beat_valid|beat_end|program_valid|drain_request|beat_hits|beat_codes|program_index|program_word|drain_valid|drain_data)(\\?\[[0-9]+\\?\])?\$_}
set boundary {}
foreach inst [$block getInsts] {
  if {[regexp $pattern [$inst getName]]} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] ne $clock_net} {
      error "[$inst getName] is not clocked straight from clk"
    }
    lappend boundary $inst
  }
}
if {[llength $boundary] != $::env(TILE_BOUNDARY_FLOPS)} {
  error "expected $::env(TILE_BOUNDARY_FLOPS) boundary registers, found [llength $boundary]"
}
foreach inst $boundary {
  [$inst findITerm CLK] disconnect
}
puts "[llength $boundary] boundary registers held off the main tree"

# main tree, as in the tree stage
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) -clk_nets clk \
  -sink_clustering_enable -sink_clustering_size $::env(TILE_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(TILE_CLUSTER_DIAMETER_UM) -repair_clock_nets -dont_use_dummy_load

# boundary branch by hand
# A root buffer at the clk pin drives a few middle buffers, and those one buffer for each group
# of boundary registers in order along x. Each buffer stands at the centroid of what it drives.
set root_master [[ord::get_db] findMaster $::env(CLOCK_ROOT_BUFFER)]
set leaf_master [[ord::get_db] findMaster $::env(TILE_BOUNDARY_LEAF_BUFFER)]
proc clock_buffer {name master x y input} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}
set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set root_net [clock_buffer clk_boundary_root $root_master [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
  [expr {min([$pin_box yMin], [[$block getDieArea] yMax] - 2000)}] $clock_net]
set sinks {}
foreach inst $boundary {
  lassign [[$inst findITerm CLK] getAvgXY] found x y
  lappend sinks [list $x $y [$inst findITerm CLK]]
}
set sinks [lsort -integer -index 0 $sinks]
proc centroid {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
set size $::env(TILE_BOUNDARY_GROUP_SIZE)
set groups {}
for {set first 0} {$first < [llength $sinks]} {incr first $size} {
  set group [lrange $sinks $first [expr {$first + $size - 1}]]
  lappend groups [concat [centroid $group] [list $group]]
}
set mid_size [expr {int(ceil(double([llength $groups]) / $::env(TILE_BOUNDARY_MIDS)))}]
set leaves 0
set mids 0
for {set first 0} {$first < [llength $groups]} {incr first $mid_size} {
  set part [lrange $groups $first [expr {$first + $mid_size - 1}]]
  if {$::env(TILE_BOUNDARY_MIDS) > 1} {
    lassign [centroid $part] x y
    set mid_net [clock_buffer clk_boundary_mid_[incr mids] $root_master $x $y $root_net]
  } else {
    set mid_net $root_net
  }
  foreach group $part {
    lassign $group x y members
    set net [clock_buffer clk_boundary_leaf_[incr leaves] $leaf_master $x $y $mid_net]
    foreach sink $members {
      [lindex $sink 2] connect $net
    }
  }
}
set groups $leaves
puts "boundary branch: root at the clk pin, $mids middle buffers, $leaves leaf buffers of up to $size registers"
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# arrivals, with both corners loaded: max is the slow corner's late arrival, min the fast corner's early one
proc spread {pins kind} {
  set times {}
  foreach pin $pins {
    lappend times [get_property $pin arrival_${kind}_rise]
  }
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [format "%6.1f %6.1f %6.1f" [lindex $times 0] $mean [lindex $times end]]
}
set boundary_pins {}
foreach inst $boundary {
  lappend boundary_pins [get_pins [$inst getName]/CLK]
}
set other_pins {}
foreach pin [get_pins -of_objects [all_registers -cells] -filter "direction == input"] {
  if {[get_property $pin is_clock] && [lsearch -exact $boundary_pins $pin] < 0} {
    lappend other_pins $pin
  }
}
set report [open $out/arrivals.rpt w]
puts $report "clock arrival at the register clock pins in ps (min mean max), placement estimate"
puts $report [format "%-34s %s" "boundary registers, late (SS)" [spread $boundary_pins max]]
puts $report [format "%-34s %s" "other registers, late (SS)" [spread $other_pins max]]
puts $report [format "%-34s %s" "boundary registers, early (FF)" [spread $boundary_pins min]]
puts $report [format "%-34s %s" "other registers, early (FF)" [spread $other_pins min]]
set root_pins [get_pins clk_boundary_root/Y]
set leaf_inputs [get_pins clk_boundary_leaf_*/A]
set mid_outputs [get_pins -quiet clk_boundary_mid_*/Y]
set leaf_outputs [get_pins clk_boundary_leaf_*/Y]
puts $report [format "%-34s %s" "branch root output, late (SS)" [spread $root_pins max]]
if {[llength $mid_outputs]} {
  puts $report [format "%-34s %s" "branch middle outputs, late (SS)" [spread $mid_outputs max]]
}
puts $report [format "%-34s %s" "branch leaf inputs, late (SS)" [spread $leaf_inputs max]]
puts $report [format "%-34s %s" "branch leaf outputs, late (SS)" [spread $leaf_outputs max]]
close $report
puts [exec cat $out/arrivals.rpt]

# repair, as in the tree stage
set ::clock_tree_built 1
read_constraints $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
tee -file $out/timing.rpt {report_worst_slack -max -digits 1}
tee -file $out/timing.rpt -append {report_worst_slack -min -digits 1}
repair_timing -setup -setup_margin $::env(TILE_SETUP_MARGIN_PS) -repair_tns 100
repair_timing -hold -hold_margin $::env(TILE_HOLD_MARGIN_PS)
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
tee -file $out/timing.rpt -append {report_worst_slack -max -digits 1}
tee -file $out/timing.rpt -append {report_worst_slack -min -digits 1}
tee -file $out/timing.rpt -append {report_tns -digits 1}
tee -file $out/timing.rpt -append report_design_area
write_db $out/fea_tile.odb
