# Boundary balance on the extracted wires, first pass (sourced by eco.tcl)
#
# The tree stage balances each region's boundary branch against the tiles' boundary registers on
# the placement estimate. It delays every early leaf towards the latest tenth of the region's
# leaves, and where the leaves then come late it delays the region's tile gates as well. On clean-6
# (commit 1573a30) the routed leaves of regions 0 and 3 carried 1 to 4 delay stages each while
# their tile gates carried one more stage; the routed leaves of region 3 came 27 ps later than the
# estimate against the tiles (median); and flat timing read 54.6 ps of boundary skew at SS. A
# delay on either side of the point where the two clock paths part adds to the path that the
# derate sees twice, so each stage there widens the gap between a pair's hold and setup skew.
#
# Here, on the extracted wires at both corners, each region first chooses whether its tile gates
# keep their delay stages. Then each leaf of the branch keeps, loses or gains delay stages so that
# its registers' mean clock arrival comes within a window just ahead of the tiles' boundary
# registers (the clk pin arrival plus the latency that the tile writes beside its views), at SS and
# FF. The window lies ahead, since the second pass (eco_skew.tcl) can only slow a leaf, by the
# threshold flavour of its cells, which keeps every wire. Last, stages ahead of both the gates and
# the branch root bring the branch registers back to where they were, so that the clock arrival of
# the other registers and the port budgets keep their reference; both sides of every boundary path
# share those stages.
#
# Expects: block, dbu, the ss and ff corners with extracted wires, the constraints, propagated
# clocks, the procedures of eco_common.tcl, and clock_touched, to which it adds every clock net whose
# pins change.

proc be_pin {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
proc be_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
# mean clock arrival of the registers that a clock buffer drives, by corner
proc be_sinks {inst} {
  set pins {}
  foreach iterm [net_loads [[$inst findITerm Y] getNet]] {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend pins [be_pin $iterm]
    }
  }
  if {![llength $pins]} {
    error "boundary eco: [$inst getName] drives no register"
  }
  return $pins
}
# A buffer leaves the tree: its loads join its input net, which is then routed again.
proc be_remove_buffer {inst} {
  global clock_touched
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [net_loads $output] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  lappend clock_touched $input
}
# A buffer goes in ahead of the given pins, which must share one net, at a location in um.
proc be_insert_buffer {pins cell name x y} {
  global clock_touched block
  set db_pins [lmap pin $pins {sta::sta_to_db_pin [sta::find_pin $pin]}]
  set input [[lindex $db_pins 0] getNet]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "boundary eco: no cell $cell"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "boundary eco: cannot create $name"
  }
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  foreach iterm $db_pins {
    if {[$iterm getNet] ne $input} {
      error "boundary eco: [be_pin $iterm] is not on [$input getName]"
    }
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm Y] connect $net
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend clock_touched $input $net
  return $inst
}

set be_latency [dict create ss [tile_boundary_latency $::env(ARRAY_TILE_BOUNDARY_SS)] \
  ff [tile_boundary_latency $::env(ARRAY_TILE_BOUNDARY_FF)]]
set be_window [dict create ss $::env(ARRAY_ECO_SKEW_WINDOW_SS_PS) ff $::env(ARRAY_ECO_SKEW_WINDOW_FF_PS)]
set be_delay_cell $::env(ARRAY_BRANCH_DELAY_CELL)
set be_common_cell $::env(CLOCK_ROOT_BUFFER)
puts [format "boundary eco: tile boundary registers %.1f ps at SS and %.1f ps at FF behind the clk pin" \
  [dict get $be_latency ss] [dict get $be_latency ff]]

# regions: each tile's gate and the gate's delay stages, found by walking up from the tile's clk
# pin to its region's root or to one of the region's common stages
set be_regions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fea_tile"} {
    continue
  }
  set iterm [$inst findITerm clk]
  set gate [[net_driver [$iterm getNet]] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "boundary eco: [$inst getName]/clk is not driven by a clock gate"
  }
  set delays {}
  set net [[$gate findITerm CLK] getNet]
  set region ""
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "boundary eco: no region root above [$inst getName]"
    }
    set name [[$driver getInst] getName]
    if {[regexp {^clk_gate_delay_\d+_} $name]} {
      lappend delays [$driver getInst]
      set net [[[$driver getInst] findITerm A] getNet]
      continue
    }
    if {![regexp {^clk_tree_region_(\d+)$} $name -> region] && ![regexp {^clk_edge_common_(\d+)_} $name -> region]} {
      error "boundary eco: $name above the gate of [$inst getName] is neither a gate delay nor a region root"
    }
    break
  }
  dict set be_regions $region tiles [$inst getName] [list $gate $delays]
}

proc be_tile_target {region} {
  global be_regions be_latency
  sta::worst_slack_cmd max
  set target [dict create]
  foreach corner {ss ff} {
    set values {}
    dict for {tile entry} [dict get $be_regions $region tiles] {
      lappend values [clk_arrival_at $tile/clk $corner]
    }
    dict set target $corner [expr {[be_mean $values] + [dict get $be_latency $corner]}]
  }
  return $target
}

# leaves and their delay stages, nearest the leaf last
set be_leaves [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^clk_edge_leaf_(\d+)_\d+$} [$inst getName] -> region]} {
    continue
  }
  set stages {}
  set net [[$inst findITerm A] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "boundary eco: [$inst getName] has no driver"
    }
    set up [$driver getInst]
    if {![string match clk_edge_delay_* [$up getName]] || [llength [net_loads $net]] != 1} {
      break
    }
    set stages [linsert $stages 0 $up]
    set net [[$up findITerm A] getNet]
  }
  dict set be_leaves [$inst getName] [list $region $stages]
}

# what each stage takes from its leaf at each corner, from its input to the next input
proc be_stage_delays {leaf stages} {
  set delays {}
  set pins [lmap stage $stages {be_pin [$stage findITerm A]}]
  lappend pins $leaf/A
  for {set index 0} {$index < [llength $stages]} {incr index} {
    set entry [dict create]
    foreach corner {ss ff} {
      dict set entry $corner [expr {[clk_arrival_at [lindex $pins [expr {$index + 1}]] $corner] - \
        [clk_arrival_at [lindex $pins $index] $corner]}]
    }
    lappend delays $entry
  }
  return $delays
}

sta::worst_slack_cmd max
set be_all_stage [dict create ss {} ff {}]
set be_data [dict create]
dict for {leaf entry} $be_leaves {
  lassign $entry region stages
  set sinks [be_sinks [$block findInst $leaf]]
  set arrival [clk_mean_arrival $sinks]
  set delays [be_stage_delays $leaf $stages]
  foreach delay $delays {
    foreach corner {ss ff} {
      dict lappend be_all_stage $corner [dict get $delay $corner]
    }
  }
  dict set be_data $leaf [list $region $stages $delays $arrival $sinks]
}
# a new stage is counted at the median of the present ones
set be_new_stage [dict create]
foreach corner {ss ff} {
  set sorted [lsort -real [dict get $be_all_stage $corner]]
  if {![llength $sorted]} {
    error "boundary eco: no delay stage ahead of any leaf to measure"
  }
  dict set be_new_stage $corner [lindex $sorted [expr {[llength $sorted] / 2}]]
}
puts [format "boundary eco: %d leaves, %d delay stages, median stage %.1f ps at SS and %.1f ps at FF" \
  [dict size $be_leaves] [llength [dict get $be_all_stage ss]] [dict get $be_new_stage ss] [dict get $be_new_stage ff]]

# The cost of a leaf that keeps `keep` of its stages (or gains stages where keep exceeds them),
# against the target given: at each corner its distance from the middle of its window, plus the
# derate allowance of that corner (half the gap that the derate opens between a pair's hold and
# setup skew, ARRAY_ECO_DERATE_GAP of the unshared path, taken as twice the tile side below the
# split); the larger of the two corners, in ps. The arrival after is returned too.
proc be_leaf_cost {entry keep target allowance} {
  global be_window be_new_stage
  lassign $entry region stages delays arrival
  set worst 0.0
  set after [dict create]
  foreach corner {ss ff} {
    set value [dict get $arrival $corner]
    set count [llength $stages]
    for {set index $keep} {$index < $count} {incr index} {
      set value [expr {$value - [dict get [lindex $delays $index] $corner]}]
    }
    for {set index $count} {$index < $keep} {incr index} {
      set value [expr {$value + [dict get $be_new_stage $corner]}]
    }
    dict set after $corner $value
    set error [expr {$value - [dict get $target $corner] + [dict get $be_window $corner] / 2.0}]
    set worst [expr {max($worst, abs($error) + [dict get $allowance $corner])}]
  }
  return [list $worst $after]
}
# A leaf keeps its first stage: that stage stands on the middle buffer's long net with a small
# input, and without it the leaf's own input loads that net. In the first build of this pass
# (development run eco5 on the routed layout of clean-6), leaves that lost their only stage came
# 30 to 45 ps later than before on the extracted wires, not 19 ps earlier, and slowed the other
# leaves on their net.
proc be_best_keep {entry target allowance} {
  set stages [lindex $entry 1]
  set best ""
  for {set keep [expr {min(1, [llength $stages])}]} {$keep <= [llength $stages] + 3} {incr keep} {
    lassign [be_leaf_cost $entry $keep $target $allowance] cost after
    # fewer stages win a tie, since each stage lengthens the path that the two sides don't share
    if {$best eq "" || $cost < [lindex $best 1] - 0.5} {
      set best [list $keep $cost $after]
    }
  }
  return $best
}

set be_removed_gate 0
set be_removed_stages 0
set be_added_stages 0
set be_common 0
set be_late {}
dict for {region info} $be_regions {
  set tiles [dict get $info tiles]
  set target [be_tile_target $region]
  # the tile side without the gates' delay stages, from the arrival at the first stage's input
  set gate_delay [dict create ss 0.0 ff 0.0]
  set gate_stages {}
  dict for {tile entry} $tiles {
    lassign $entry gate delays
    foreach delay $delays {
      if {[lsearch $gate_stages $delay] < 0} {
        lappend gate_stages $delay
      }
    }
  }
  if {[llength $gate_stages]} {
    set top_stage [lindex $gate_stages end]
    foreach corner {ss ff} {
      set values {}
      dict for {tile entry} $tiles {
        lappend values [clk_arrival_at [be_pin [[lindex $entry 0] findITerm CLK]] $corner]
      }
      dict set gate_delay $corner [expr {[be_mean $values] - [clk_arrival_at [be_pin [$top_stage findITerm A]] $corner]}]
    }
  }
  set options [list [list keep $target]]
  if {[llength $gate_stages]} {
    set without [dict create]
    foreach corner {ss ff} {
      dict set without $corner [expr {[dict get $target $corner] - [dict get $gate_delay $corner]}]
    }
    lappend options [list remove $without]
  }
  # the split: where the branch root's clock path leaves the gates'
  set split [dict create]
  foreach corner {ss ff} {
    dict set split $corner [clk_arrival_at clk_edge_root_$region/A $corner]
  }
  # Each option is judged by its worst leaf.
  set chosen ""
  foreach option $options {
    lassign $option name option_target
    set allowance [dict create]
    foreach corner {ss ff} {
      dict set allowance $corner [expr {$::env(ARRAY_ECO_DERATE_GAP) * \
        ([dict get $option_target $corner] - [dict get $split $corner])}]
    }
    set worst 0.0
    dict for {leaf entry} $be_data {
      if {[lindex $entry 0] ne $region} {
        continue
      }
      set worst [expr {max($worst, [lindex [be_best_keep $entry $option_target $allowance] 1])}]
    }
    puts [format "boundary eco: region %s, gate stages %s: tile side %.1f ps at SS and %.1f ps at FF below the split,\
      derate allowance %.1f and %.1f ps, worst leaf %.1f ps" $region $name \
      [expr {[dict get $option_target ss] - [dict get $split ss]}] [expr {[dict get $option_target ff] - [dict get $split ff]}] \
      [dict get $allowance ss] [dict get $allowance ff] $worst]
    if {$chosen eq "" || $worst < [lindex $chosen 2]} {
      set chosen [list $name $option_target $worst $allowance]
    }
  }
  lassign $chosen choice target worst allowance
  if {$choice eq "remove"} {
    foreach stage $gate_stages {
      puts "boundary eco: [$stage getName] removed ahead of the gates of region $region"
      be_remove_buffer $stage
      incr be_removed_gate
    }
  }
  # leaves
  set shifts {}
  dict for {leaf entry} $be_data {
    if {[lindex $entry 0] ne $region} {
      continue
    }
    lassign [be_best_keep $entry $target $allowance] keep cost after
    lassign $entry region_of stages delays arrival
    lappend shifts [expr {[dict get $arrival ss] - [dict get $after ss]}]
    if {$cost > $::env(ARRAY_ECO_SKEW_GOAL_PS)} {
      lappend be_late [format "%s %.1f" $leaf $cost]
    }
    puts [format "boundary eco: %s keeps %d of %d stages: %+.1f ps at SS and %+.1f ps at FF from its tiles' boundary\
      registers before, %+.1f and %+.1f after on the estimate" $leaf $keep [llength $stages] \
      [expr {[dict get $arrival ss] - [dict get $target ss]}] [expr {[dict get $arrival ff] - [dict get $target ff]}] \
      [expr {[dict get $after ss] - [dict get $target ss]}] [expr {[dict get $after ff] - [dict get $target ff]}]]
    set count [llength $stages]
    for {set index $keep} {$index < $count} {incr index} {
      be_remove_buffer [lindex $stages $index]
      incr be_removed_stages
    }
    set inst [$block findInst $leaf]
    for {set index $count} {$index < $keep} {incr index} {
      lassign [[$inst findITerm A] getAvgXY] found x y
      incr be_added_stages
      be_insert_buffer [list $leaf/A] $be_delay_cell clk_edge_eco_delay_$be_added_stages \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
    }
  }
  # common stages: the branch registers go back to their mean arrival at SS before this pass
  set moved [be_mean $shifts]
  set stages [expr {max(0, int(round($moved / $::env(ARRAY_ECO_COMMON_STEP_PS))))}]
  if {$stages} {
    set root [$block findInst clk_edge_root_$region]
    set split [[$root findITerm A] getNet]
    foreach iterm [net_loads $split] {
      set name [[$iterm getInst] getName]
      if {$name ne [$root getName] && ![string match ICG* [[[$iterm getInst] getMaster] getName]] &&
          ![string match clk_gate_delay_* $name]} {
        error "boundary eco: [be_pin $iterm] on the net ahead of [$root getName] is neither a gate nor a gate delay"
      }
    }
    set driver [net_driver $split]
    lassign [$driver getAvgXY] found x y
    for {set stage 1} {$stage <= $stages} {incr stage} {
      incr be_common
      set pins [lmap iterm [net_loads [[$root findITerm A] getNet]] {be_pin $iterm}]
      be_insert_buffer $pins $be_common_cell clk_edge_eco_common_${region}_$stage \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
    }
  }
  puts [format "boundary eco: region %s: branch registers %.1f ps earlier at SS on the estimate, %d common stages\
    added" $region $moved $stages]
}
puts "boundary eco: $be_removed_gate gate delay stages and $be_removed_stages leaf delay stages removed,\
  $be_added_stages leaf delay stages and $be_common common stages added"
puts "boundary eco: [llength $be_late] leaves over ARRAY_ECO_SKEW_GOAL_PS on the estimate:\
  [join $be_late {, }]"
