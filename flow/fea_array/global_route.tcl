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
# Both clock trunks split at the die centre into a west and an east buffer (clk_tree_west and
# clk_tree_east for the registers, clk_gate_west and clk_gate_east for the tile gates). The tree
# stage balances them on the placement estimate, and on this routed estimate the east half of the
# register tree came 63 ps after the west half. The early half of each trunk is delayed by whole
# buffers ahead of its trunk buffer until the two halves lie within half a buffer.
source flow/fea_array/clock_halves.tcl

# The legalizer that places each inserted buffer is set up by a first detailed placement, which
# moves nothing here.
detailed_placement
set half_delays 0
foreach trunk {tree gate} tiles {0 1} {
  set means [half_means $tiles]
  puts [format "clk_%s halves at SS before balance: west %.1f ps, east %.1f ps" $trunk \
    [dict get $means west] [dict get $means east]]
  set gap [expr {[dict get $means east] - [dict get $means west]}]
  set early [expr {$gap > 0 ? "west" : "east"}]
  set stages [expr {int(round(abs($gap) / $step_estimate))}]
  set buffer [$block findInst clk_${trunk}_$early]
  if {$buffer eq "NULL"} {
    error "no trunk buffer clk_${trunk}_$early"
  }
  lassign [[$buffer findITerm A] getAvgXY] found x y
  for {set stage 1} {$stage <= $stages} {incr stage} {
    incr half_delays
    insert_buffer -load_pins [list clk_${trunk}_$early/A] -buffer_cell $::env(CLOCK_ROOT_BUFFER) \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clk_half_delay_$half_delays -net_name clk_half_delay_$half_delays
  }
  estimate_parasitics -global_routing
  set means [half_means $tiles]
  puts [format "clk_%s halves at SS after %d buffers ahead of clk_%s_%s: west %.1f ps, east %.1f ps" $trunk \
    $stages $trunk $early [dict get $means west] [dict get $means east]]
}
unset_case_analysis [get_ports scan_en]
# The routed wires came out longer than this estimate: 90 pins behind buffers that drive 60 to 80
# loads were over the slew limit on the extracted layout and none here. Repair aims below the
# limits by ARRAY_SLEW_MARGIN_PCT.
repair_design -slew_margin $::env(ARRAY_SLEW_MARGIN_PCT) -cap_margin $::env(ARRAY_SLEW_MARGIN_PCT)
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_last_gasp -repair_tns 100

# The SRAM clock pins take extra hold uncertainty for the repair alone.
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]
if {[llength $sram_clocks] != 12} {
  error "expected 12 SRAM clock pins, found [llength $sram_clocks]"
}
set_clock_uncertainty -hold [expr {8 + $::env(ARRAY_SRAM_HOLD_MARGIN_PS)}] $sram_clocks
repair_timing -hold -hold_margin $::env(ARRAY_HOLD_MARGIN_PS) -max_buffer_percent 60
mend_scan_hold $::env(ARRAY_HOLD_MARGIN_PS) $::env(ARRAY_HOLD_BUFFER) $::env(ARRAY_HOLD_STEP_PS) hold_scan_route
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt
unset_clock_uncertainty -hold $sram_clocks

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
