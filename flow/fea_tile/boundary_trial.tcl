source flow/common/session.tcl
set build $::env(BUILD_DIR)
set out [expr {[info exists ::env(TRIAL_OUT)] ? $::env(TRIAL_OUT) : "$build/boundary_trial"}]
file mkdir $out

read_db $build/place/fea_tile.odb
read_repair_corners
# With TRIAL_CLK_DRIVER set, clk is driven as the array's tile gate drives it, after every reading
# of the constraints.
proc read_trial_constraints {} {
  read_constraints $::env(SDC)
  if {[info exists ::env(TRIAL_CLK_DRIVER)]} {
    set_driving_cell -lib_cell $::env(TRIAL_CLK_DRIVER) -pin GCLK [get_ports clk]
  }
}
read_trial_constraints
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
source flow/fea_tile/boundary_branch.tcl
set block [ord::get_db_block]
set boundary [boundary_registers $block $::env(TILE_BOUNDARY_FLOPS)]
# With TRIAL_BASELINE set, they stay on the main tree, for figures of the present structure.
set baseline [info exists ::env(TRIAL_BASELINE)]
if {!$baseline} {
  foreach inst $boundary {
    [$inst findITerm CLK] disconnect
  }
  puts "[llength $boundary] boundary registers held off the main tree"
}

# main tree, as in the tree stage
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) -clk_nets clk \
  -sink_clustering_enable -sink_clustering_size $::env(TILE_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(TILE_CLUSTER_DIAMETER_UM) -repair_clock_nets -dont_use_dummy_load

# boundary branch by hand
if {!$baseline} {
  build_boundary_branch $block $boundary $::env(TILE_BOUNDARY_ROOT) $::env(TILE_BOUNDARY_LEAF_BUFFER) \
    $::env(TILE_BOUNDARY_GROUP_SIZE) $::env(TILE_BOUNDARY_MIDS)
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_boundary_arrivals $boundary $out/arrivals.rpt "placement estimate"

# with TRIAL_HOLD_CENSUS set, count the hold misses before repair by endpoint pin and stop
if {[info exists ::env(TRIAL_HOLD_CENSUS)]} {
  set ::clock_tree_built 1
  read_trial_constraints
  foreach mode {func shift} {
    if {$mode eq "shift"} {
      unset_case_analysis [get_ports scan_en]
      set_false_path -from [get_ports scan_en]
    }
    set census [dict create]
    foreach path [find_timing_paths -path_delay min -group_path_count 50000 -endpoint_path_count 1 -slack_max 0] {
      set pin [get_full_name [get_property $path endpoint]]
      regexp {/([^/]+)$} $pin -> kind
      if {![regexp {^(SI|D|ENA|SE)$} $kind]} {
        set kind other
      }
      dict lappend census $kind [get_property $path slack]
    }
    set file [open $out/hold_census_$mode.rpt w]
    puts $file "hold misses before repair, $mode (scan_en [expr {$mode eq "func" ? "at 0" : "free"}]), by endpoint pin: count, worst ps"
    dict for {kind slacks} $census {
      puts $file [format "  %-6s %6d %8.1f" $kind [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
    }
    close $file
    puts [exec cat $out/hold_census_$mode.rpt]
  }
  exit
}

# repair, as in the tree stage
set ::clock_tree_built 1
read_trial_constraints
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
