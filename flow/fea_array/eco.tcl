source flow/common/session.tcl
set build $::env(BUILD_DIR)
set out $build/eco
file mkdir $out
read_db $build/route/fea_array.odb
source flow/fea_array/corners.tcl
set top_layer $::env(ARRAY_MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer -clock $::env(MIN_CLOCK_LAYER)-$top_layer
foreach pattern $::env(DONT_USE) {
  set_dont_use [get_lib_cells $pattern]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/fea_array/eco_common.tcl
# An instance name that ends in a bit index, as the scan port buffers have, is read back from
# SPEF as a bus bit and its parasitics are lost, so the index is spelt out.
spell_out_bit_indices $block

# extracted wires of the routed layout, one rule set for both corners
# Extraction runs in a session of its own, since it rewrites the wires that the router then reads.
foreach corner {ss ff} {
  read_spef -corner $corner $build/route/fea_array.spef
}
# The constraints come after the wires, so that the port budgets count from the register that
# at_mean_arrival picks on the extracted clock tree, as at the sign-off.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

set timing $out/timing.rpt
tee -file $timing {report_worst_slack -max -digits 1}
tee -file $timing -append {report_tns -digits 1}
tee -file $timing -append {report_worst_slack -min -digits 1}
tee -file $timing -append {report_check_types -max_slew -max_capacitance -violators}

# Global routing is opened before the edits, so that it later routes only the nets they touch.
foreach {layer adjustment} $::env(ARRAY_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Cells are told new or resized, for placement and routing, by their names and masters before the
# edits.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# clock halves on the extracted wires
# Global routing balanced the halves of the register tree on its estimate, with whole buffers ahead
# of the early half's trunk buffer (clk_half_delay_*). On the extracted wires the halves are
# balanced again: buffers come out of the late half's chain first, and are added ahead of the early
# half if it has none.
source flow/fea_array/clock_halves.tcl
set clock_touched {}
set means [half_means 0]
puts [format "eco: clk_tree halves at SS: west %.1f ps, east %.1f ps" [dict get $means west] [dict get $means east]]
set gap [expr {[dict get $means east] - [dict get $means west]}]
set late [expr {$gap > 0 ? "east" : "west"}]
set early [expr {$gap > 0 ? "west" : "east"}]
set stages [expr {int(round(abs($gap) / $step_estimate))}]
set removed 0
while {$removed < $stages} {
  set pin [[$block findInst clk_tree_$late] findITerm A]
  set delay_net [$pin getNet]
  set driver NULL
  foreach iterm [$delay_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match clk_half_delay_* [$driver getName]]} {
    break
  }
  set feed [[$driver findITerm A] getNet]
  $pin disconnect
  $pin connect $feed
  puts "eco: [$driver getName] removed ahead of clk_tree_$late"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $delay_net
  lappend clock_touched $feed
  incr removed
}
# A new delay buffer goes beside the trunk buffer and is legalized with the other new cells below.
set eco_delays 0
set delay_master [[ord::get_db] findMaster $::env(CLOCK_ROOT_BUFFER)]
for {set stage $removed} {$stage < $stages} {incr stage} {
  incr eco_delays
  set trunk [$block findInst clk_tree_$early]
  set pin [$trunk findITerm A]
  set feed [$pin getNet]
  set delay [odb::dbInst_create $block $delay_master clk_eco_delay_$eco_delays]
  # The net is not named as its buffer: SPEF names both by one table, and the timer then read the
  # net's nodes (clk_eco_delay_1:10) as pins of the buffer and left them out.
  set net [odb::dbNet_create $block clk_eco_delay_${eco_delays}_out]
  $net setSigType CLOCK
  [$delay findITerm A] connect $feed
  $pin disconnect
  $pin connect $net
  [$delay findITerm Y] connect $net
  lassign [$trunk getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  lappend clock_touched $feed $net
}
set means [half_means 0]
puts [format "eco: clk_tree halves at SS after %d removed and %d added buffers: west %.1f ps, east %.1f ps" \
  $removed $eco_delays [dict get $means west] [dict get $means east]]
tee -file $timing -append {report_worst_slack -max -digits 1}
tee -file $timing -append {report_worst_slack -min -digits 1}

# boundary branches on the extracted wires, first pass (see boundary_eco.tcl)
if {$::env(ARRAY_BOUNDARY_BRANCH) && $::env(ARRAY_ECO_BOUNDARY)} {
  source flow/fea_array/boundary_eco.tcl
  tee -file $timing -append {report_worst_slack -max -digits 1}
  tee -file $timing -append {report_worst_slack -min -digits 1}
}

# slew and capacitance
# The routed wires are longer than the global routing estimate: in array-route-3, 90 pins behind
# buffers that drive 60 to 80 loads were over the slew limit on the extracted layout, and one gate
# over its capacitance limit. Global routing now repairs with a margin. repair_design here reads
# its own estimate and changed none of them, so what is left is mended on the extracted wires: a
# buffer or inverter takes the size of at least twice its drive, and any other driver gets a buffer
# of its own behind it.
proc electrical_violators {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}
proc stronger_master {name} {
  if {![regexp {^(BUF|INV)x(\d+)(f?)_ASAP7_75t_(\w+)$} $name -> kind drive fast vt]} {
    return ""
  }
  set sizes [expr {$kind eq "BUF" ? {2 3 4 4f 5 6f 8 10 12 12f 16f 24} : {1 2 3 4 5 6 8 11 13}}]
  foreach size $sizes {
    if {[string trimright $size f] >= 2 * $drive} {
      set master [[ord::get_db] findMaster ${kind}x${size}_ASAP7_75t_$vt]
      if {$master ne "NULL"} {
        return $master
      }
    }
  }
  return ""
}
set drivers [dict create]
foreach name [electrical_violators] {
  set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco: $name is over an electrical limit and on no net"
  }
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      dict set drivers [[$candidate getInst] getName] [$net getName]
    }
  }
}
set upsized 0
set split 0
dict for {driver net_name} $drivers {
  set inst [$block findInst $driver]
  set master [stronger_master [[$inst getMaster] getName]]
  if {$master ne ""} {
    $inst swapMaster $master
    incr upsized
  } else {
    lassign [[lindex [$inst getITerms] 0] getAvgXY] found x y
    incr split
    insert_buffer -net $net_name -buffer_cell $::env(ARRAY_ECO_DRIVE_BUFFER) \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_drive_$split -net_name eco_drive_$split
  }
}
puts "eco: $upsized drivers upsized and $split drivers buffered for slew and capacitance"
tee -file $timing -append {report_check_types -max_slew -max_capacitance -violators}

# hold
# Every endpoint that misses hold by the margin at the fast corner gets delay buffers right ahead of
# its pin, as many as the miss needs, while its setup slack at the slow corner covers them. The
# routed wires stay, so the timing of every other path is the extracted one.
set margin $::env(ARRAY_HOLD_MARGIN_PS)
set step $::env(ARRAY_HOLD_STEP_PS)
set buffer_cell $::env(ARRAY_HOLD_BUFFER)
set step_setup_ps 25.0
set buffers 0
set skipped 0
# Paths across a tile edge take ARRAY_TILE_HOLD_MARGIN_PS more, as at global routing.
source flow/fea_array/tile_edges.tcl
set tile_clocks [tile_edge_clock_pins]
set_clock_uncertainty -hold [expr {8 + $::env(ARRAY_TILE_HOLD_MARGIN_PS)}] $tile_clocks
# Path ends go stale once the timing is queried again, so their pins and slacks are read first.
set misses {}
foreach end [find_timing_paths -path_delay min -corner ff -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $margin] {
  lappend misses [list [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]]
}
foreach miss $misses {
  lassign $miss name slack_ps
  set stages [expr {int(ceil(($margin - $slack_ps) / $step))}]
  set pin [sta::find_pin $name]
  if {[get_property $pin slack_max] < $stages * $step_setup_ps} {
    incr skipped
    continue
  }
  # An output port is a terminal of the block, not a pin of a cell: its buffers go at its pin on
  # the edge, and legalization moves them onto a row.
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin ne "NULL"} {
    lassign [$db_pin getAvgXY] found x y
  } else {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "eco: hold endpoint $name is neither a cell pin nor a port"
    }
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} {
      error "eco: port $name has no pin shape"
    }
  }
  for {set stage 0} {$stage < $stages} {incr stage} {
    incr buffers
    insert_buffer -load_pins [list $name] -buffer_cell $buffer_cell \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_hold_$buffers -net_name eco_hold_$buffers
  }
}
puts "eco: $buffers hold buffers ahead of [expr {[llength $misses] - $skipped}] endpoints, $skipped left for lack of setup slack"
unset_clock_uncertainty -hold $tile_clocks

# The insertion names its cells with a suffix of its own, so the new cells are found by difference,
# and the resized ones by their master.
set added {}
set touched {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend added $inst
    incr resized
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend touched [$iterm getNet]
    }
  }
}
puts "eco: [expr {[llength $added] - $resized}] new cells and $resized resized cells"
if {[llength $added] - $resized < $buffers} {
  error "expected at least $buffers new cells, found [expr {[llength $added] - $resized}]"
}

# placement of the new and resized cells alone
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
foreach inst $added {
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

# new routes for the touched nets
foreach net [lsort -unique [concat $touched $clock_touched]] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt
# The guides are kept in the database, so the router runs in a session of its own
# (eco_route.tcl), which can be started again from here.
write_db $out/placed.odb
