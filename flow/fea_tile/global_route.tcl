source flow/common/session.tcl
set build $::env(BUILD_DIR)
set out $build/global_route

read_db $build/cts/fea_tile.odb
read_repair_corners
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_layer_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE)

# global routing
# global_route stops with an error on overflow that it cannot resolve.
foreach {layer adjustment} $::env(TILE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $out/congestion.rpt -verbose

# slew and capacitance, then timing, with wires from the routes
# As after the tree, repair sees scan_en free for the shift paths, but not the paths of scan_en.
estimate_parasitics -global_routing
tee -file $out/timing.rpt {report_worst_slack -max -digits 1}
tee -file $out/timing.rpt -append {report_worst_slack -min -digits 1}
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(TILE_SETUP_MARGIN_PS) -repair_tns 100
repair_timing -hold -hold_margin $::env(TILE_HOLD_MARGIN_PS)
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repair_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
tee -file $out/timing.rpt -append {report_worst_slack -max -digits 1}
tee -file $out/timing.rpt -append {report_worst_slack -min -digits 1}
tee -file $out/timing.rpt -append {report_tns -digits 1}
tee -file $out/timing.rpt -append report_design_area

write_db $out/fea_tile.odb
