# Boundary branch of the tile's clock: the input register and the output register on a branch of
# their own from the clk pin, built outside the tree builder's balance (design plan "Plan: early
# boundary registers"). Sourced by the tree stage when TILE_BOUNDARY_BRANCH is 1, and by the trial.

# the boundary registers by name; stops on any other count
proc boundary_register_insts {block count} {
  set pattern {^(tile_rst_n|beat_valid|beat_end|program_valid|drain_request|beat_hits|beat_codes|program_index|program_word|drain_valid|drain_data)(\\?\[[0-9]+\\?\])?\$_}
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    error "expected $count boundary registers, found [llength $found]"
  }
  return $found
}

# the boundary registers, each clocked straight from clk, before the tree
proc boundary_registers {block count} {
  set clock_net [[$block findBTerm clk] getNet]
  set found [boundary_register_insts $block $count]
  foreach inst $found {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] ne $clock_net} {
      error "[$inst getName] is not clocked straight from clk"
    }
  }
  return $found
}

# mean, least and largest clock arrival in ps of the boundary registers, each midway between its
# early and late arrival, in a session with one corner
proc boundary_latency {block count} {
  set times {}
  foreach inst [boundary_register_insts $block $count] {
    set pin [get_pins [$inst getName]/CLK]
    lappend times [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
  set times [lsort -real $times]
  return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times 0] [lindex $times end]]
}

proc boundary_centroid {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc boundary_buffer {block name master x y input} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# The registers, held off the builder's tree, hang on leaf buffers of up to group_size registers in
# order along x, each at the centroid of its registers. With a root cell, a root buffer at the clk
# pin drives the leaves, with mids a level of middle buffers between them; with none, the clk pin
# drives the leaves itself, so that in the array the tile's clock gate is the branch's root.
proc build_boundary_branch {block boundary root_cell leaf_cell group_size mids} {
  set clock_net [[$block findBTerm clk] getNet]
  set leaf_master [[ord::get_db] findMaster $leaf_cell]
  if {$leaf_master eq "NULL"} {
    error "no cell $leaf_cell"
  }
  set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
  if {$root_cell ne ""} {
    set root_master [[ord::get_db] findMaster $root_cell]
    set root_net [boundary_buffer $block clk_boundary_root $root_master \
      [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
      [expr {min([$pin_box yMin], [[$block getDieArea] yMax] - 2000)}] $clock_net]
  } else {
    set root_master $leaf_master
    set root_net $clock_net
    set mids 1
  }
  set sinks {}
  foreach inst $boundary {
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    lappend sinks [list $x $y [$inst findITerm CLK]]
  }
  set sinks [lsort -integer -index 0 $sinks]
  set groups {}
  for {set first 0} {$first < [llength $sinks]} {incr first $group_size} {
    set group [lrange $sinks $first [expr {$first + $group_size - 1}]]
    lappend groups [concat [boundary_centroid $group] [list $group]]
  }
  set mid_size [expr {int(ceil(double([llength $groups]) / $mids))}]
  set leaves 0
  set middles 0
  for {set first 0} {$first < [llength $groups]} {incr first $mid_size} {
    set part [lrange $groups $first [expr {$first + $mid_size - 1}]]
    if {$mids > 1} {
      lassign [boundary_centroid $part] x y
      set mid_net [boundary_buffer $block clk_boundary_mid_[incr middles] $root_master $x $y $root_net]
    } else {
      set mid_net $root_net
    }
    foreach group $part {
      lassign $group x y members
      set net [boundary_buffer $block clk_boundary_leaf_[incr leaves] $leaf_master $x $y $mid_net]
      foreach sink $members {
        [lindex $sink 2] connect $net
      }
    }
  }
  set root [expr {$root_cell eq "" ? "none, the clk pin drives the leaves" : "$root_cell at the clk pin"}]
  puts "boundary branch: root $root, $middles middle buffers, $leaves leaf buffers $leaf_cell of up to\
    $group_size registers"
}

# clock arrival at register clock pins in ps, min mean max, of the late (max) or early (min) side
proc boundary_spread {pins kind} {
  set times {}
  foreach pin $pins {
    lappend times [get_property $pin arrival_${kind}_rise]
  }
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [format "%6.1f %6.1f %6.1f" [lindex $times 0] $mean [lindex $times end]]
}

# With both corners loaded, max is the slow corner's late arrival and min the fast corner's early one.
proc report_boundary_arrivals {boundary file title} {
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
  set report [open $file w]
  puts $report "clock arrival at the register clock pins in ps (min mean max), $title"
  puts $report [format "%-34s %s" "boundary registers, late (SS)" [boundary_spread $boundary_pins max]]
  puts $report [format "%-34s %s" "other registers, late (SS)" [boundary_spread $other_pins max]]
  puts $report [format "%-34s %s" "boundary registers, early (FF)" [boundary_spread $boundary_pins min]]
  puts $report [format "%-34s %s" "other registers, early (FF)" [boundary_spread $other_pins min]]
  set root_pins [get_pins -quiet clk_boundary_root/Y]
  set mid_outputs [get_pins -quiet clk_boundary_mid_*/Y]
  if {[llength $root_pins]} {
    puts $report [format "%-34s %s" "branch root output, late (SS)" [boundary_spread $root_pins max]]
  }
  if {[llength $mid_outputs]} {
    puts $report [format "%-34s %s" "branch middle outputs, late (SS)" [boundary_spread $mid_outputs max]]
  }
  if {[llength [get_pins -quiet clk_boundary_leaf_*/A]]} {
    puts $report [format "%-34s %s" "branch leaf inputs, late (SS)" [boundary_spread [get_pins clk_boundary_leaf_*/A] max]]
    puts $report [format "%-34s %s" "branch leaf outputs, late (SS)" [boundary_spread [get_pins clk_boundary_leaf_*/Y] max]]
  }
  close $report
  puts [exec cat $file]
}
