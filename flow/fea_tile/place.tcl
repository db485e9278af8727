source flow/common/session.tcl
set build $::env(BUILD_DIR)

read_db $build/global_place/fea_tile.odb
read_corner SS
read_constraints $::env(SDC)
set_layer_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE)

# ties, slew, capacitance and fanout
set tie_low [lindex [get_lib_cells [lindex $::env(TIE_LOW) 0]] 0]
set tie_high [lindex [get_lib_cells [lindex $::env(TIE_HIGH) 0]] 0]
repair_tie_fanout [get_full_name $tie_low]/[lindex $::env(TIE_LOW) 1]
repair_tie_fanout [get_full_name $tie_high]/[lindex $::env(TIE_HIGH) 1]
estimate_parasitics -placement
# Repair skips a net that case analysis holds constant, so scan_en is set free for it.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement

# setup with ideal clocks
repair_timing -setup -setup_margin $::env(TILE_SETUP_MARGIN_PS) -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
tee -file $build/place/timing.rpt {report_worst_slack -max -digits 1}
tee -file $build/place/timing.rpt -append {report_tns -digits 1}
tee -file $build/place/timing.rpt -append report_design_area

write_db $build/place/fea_tile.odb
