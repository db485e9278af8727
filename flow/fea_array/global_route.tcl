source flow/common/session.tcl
set build $::env(BUILD_DIR)
set out $build/global_route
read_db $build/cts/fea_array.odb
source flow/fea_array/corners.tcl
source flow/common/hold_mend.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_layer_parasitics
set top_layer $::env(ARRAY_MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer -clock $::env(MIN_CLOCK_LAYER)-$top_layer
foreach pattern $::env(DONT_USE) {
  set_dont_use [get_lib_cells $pattern]
}

# signals up to M7
# M8 and M9 carry the supply straps alone. The router stops on any overflow that it can't clear.
foreach {layer adjustment} $::env(ARRAY_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
tee -file $out/timing.rpt {report_worst_slack -max -digits 1}
tee -file $out/timing.rpt -append {report_tns -digits 1}
tee -file $out/timing.rpt -append {report_worst_slack -min -digits 1}

# setup and hold repair on the routed estimate
# Resized and new cells are legalized and their nets routed again in the same pass.
global_route -start_incremental

# clock halves
# The clock trunk splits at the die centre into a west and an east buffer (clk_tree_west and
# clk_tree_east), whose regional roots drive the registers and the tile gates of their half. The
# tree stage balances the boundaries on the placement estimate, and on this routed estimate the east
# half of the register tree came 63 ps after the west half. The early half is delayed by whole
# buffers ahead of its trunk buffer until the two halves lie within half a buffer.
source flow/fea_array/clock_halves.tcl

# The legalizer that places each inserted buffer is set up by a first detailed placement, which
# moves nothing here.
detailed_placement
set half_delays 0
set means [half_means 0]
puts [format "clk_tree halves at SS before balance: west %.1f ps, east %.1f ps" \
  [dict get $means west] [dict get $means east]]
set gap [expr {[dict get $means east] - [dict get $means west]}]
set early [expr {$gap > 0 ? "west" : "east"}]
set stages [expr {int(round(abs($gap) / $step_estimate))}]
set buffer [$block findInst clk_tree_$early]
if {$buffer eq "NULL"} {
  error "no trunk buffer clk_tree_$early"
}
lassign [[$buffer findITerm A] getAvgXY] found x y
for {set stage 1} {$stage <= $stages} {incr stage} {
  incr half_delays
  insert_buffer -load_pins [list clk_tree_$early/A] -buffer_cell $::env(CLOCK_ROOT_BUFFER) \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clk_half_delay_$half_delays -net_name clk_half_delay_$half_delays
}
estimate_parasitics -global_routing
set means [half_means 0]
puts [format "clk_tree halves at SS after %d buffers ahead of clk_tree_%s: west %.1f ps, east %.1f ps" \
  $stages $early [dict get $means west] [dict get $means east]]
unset_case_analysis [get_ports scan_en]
# The routed wires came out longer than this estimate: 90 pins behind buffers that drive 60 to 80
# loads were over the slew limit on the extracted layout and none here. Repair aims below the
# limits by ARRAY_SLEW_MARGIN_PCT.
repair_design -slew_margin $::env(ARRAY_SLEW_MARGIN_PCT) -cap_margin $::env(ARRAY_SLEW_MARGIN_PCT)
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(ARRAY_SETUP_MARGIN_PS) -skip_last_gasp -repair_tns 100

# The SRAM clock pins take extra hold uncertainty for the repair alone.
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]
if {[llength $sram_clocks] != 12} {
  error "expected 12 SRAM clock pins, found [llength $sram_clocks]"
}
set_clock_uncertainty -hold [expr {8 + $::env(ARRAY_SRAM_HOLD_MARGIN_PS)}] $sram_clocks
# The tile's view leaves out the derate and gives one clock-to-output delay an arc, so it reads hold
# across a tile edge up to 31 ps better than the tile's netlist (run record "Hand-off views of both
# levels"). Paths across a tile edge are repaired with ARRAY_TILE_HOLD_MARGIN_PS more.
source flow/fea_array/tile_edges.tcl
set tile_clocks [tile_edge_clock_pins]
set_clock_uncertainty -hold [expr {8 + $::env(ARRAY_TILE_HOLD_MARGIN_PS)}] $tile_clocks
repair_timing -hold -hold_margin $::env(ARRAY_HOLD_MARGIN_PS) -max_buffer_percent 60
mend_scan_hold $::env(ARRAY_HOLD_MARGIN_PS) $::env(ARRAY_HOLD_BUFFER) $::env(ARRAY_HOLD_STEP_PS) hold_scan_route
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt
unset_clock_uncertainty -hold $sram_clocks
unset_clock_uncertainty -hold $tile_clocks

estimate_parasitics -global_routing
tee -file $out/timing.rpt -append {report_worst_slack -max -digits 1}
tee -file $out/timing.rpt -append {report_tns -digits 1}
tee -file $out/timing.rpt -append {report_worst_slack -min -digits 1}
tee -file $out/timing.rpt -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
foreach corner {ss ff} {
  tee -file $out/timing.rpt -append "report_checks -path_delay max -corner $corner -group_path_count 3 -digits 1"
  tee -file $out/timing.rpt -append "report_checks -path_delay min -corner $corner -group_path_count 3 -digits 1"
}

write_db $out/fea_array.odb
