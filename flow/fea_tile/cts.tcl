source flow/common/session.tcl
set build $::env(BUILD_DIR)
set out $build/cts

read_db $build/place/fea_tile.odb
read_repair_corners
read_constraints $::env(SDC)
set_layer_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE)

# clock gates with their registers
# The builder hung a subtree of two or three buffers under every gate and then delayed the free
# registers to match, which put the flops 200 to 250 ps behind the clk pin. Small gates beside
# their registers drive them directly and stand in the tree where a leaf buffer would.
source flow/common/gate_split.tcl
split_clock_gates $::env(TILE_GATE_SPAN_UM) $::env(TILE_GATE_MIN_FLOPS) $::env(TILE_GATE_MAX_FLOPS)
size_clock_gates [list $::env(TILE_GATE_MAX_FLOPS) $::env(TILE_GATE_CELL)]
global_connect
detailed_placement

# boundary registers off the builder's tree
# With TILE_BOUNDARY_BRANCH set to 1, the input and output registers wait for a branch of their own
# (flow/fea_tile/boundary_branch.tcl), so that they lie early behind the clk pin.
set boundary_branch [expr {$::env(TILE_BOUNDARY_BRANCH) == 1}]
if {$boundary_branch} {
  source flow/fea_tile/boundary_branch.tcl
  set block [ord::get_db_block]
  set boundary [boundary_registers $block $::env(TILE_BOUNDARY_FLOPS)]
  foreach inst $boundary {
    [$inst findITerm CLK] disconnect
  }
  puts "[llength $boundary] boundary registers held off the main tree"
}

# clock tree
# Only clk gets a tree, with the gates among its sinks. With two corners loaded the builder finds no
# master for its dummy loads (CTS-0118), so it runs without them.
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) -clk_nets clk \
  -sink_clustering_enable -sink_clustering_size $::env(TILE_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(TILE_CLUSTER_DIAMETER_UM) -repair_clock_nets -dont_use_dummy_load
if {$boundary_branch} {
  build_boundary_branch $block $boundary $::env(TILE_BOUNDARY_ROOT) $::env(TILE_BOUNDARY_LEAF_BUFFER) \
    $::env(TILE_BOUNDARY_GROUP_SIZE) $::env(TILE_BOUNDARY_MIDS)
  detailed_placement
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
tee -file $out/clock.rpt {report_clock_latency -digits 1}
tee -file $out/clock.rpt -append {report_clock_skew -setup -digits 1}
tee -file $out/clock.rpt -append {report_clock_skew -hold -digits 1}
if {$boundary_branch} {
  report_boundary_arrivals $boundary $out/boundary.rpt "placement estimate, before repair"
}

# port budgets against the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
require_constrained
tee -file $out/timing.rpt {report_worst_slack -max -digits 1}
tee -file $out/timing.rpt -append {report_worst_slack -min -digits 1}

# setup, then hold at both corners
# Repair sees scan_en free, so that the shift paths into the scan inputs get their hold buffers
# too. Sign-off holds it in each mode. scan_en itself is static in functional mode and is timed
# at the shift period there, so its own paths are left out of this session.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_timing -setup -setup_margin $::env(TILE_SETUP_MARGIN_PS) -repair_tns 100
repair_timing -hold -hold_margin $::env(TILE_HOLD_MARGIN_PS)
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
tee -file $out/timing.rpt -append {report_worst_slack -max -digits 1}
tee -file $out/timing.rpt -append {report_worst_slack -min -digits 1}
tee -file $out/timing.rpt -append {report_tns -digits 1}
tee -file $out/timing.rpt -append report_design_area

write_db $out/fea_tile.odb
