source flow/common/session.tcl
set build $::env(BUILD_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $build/final_report/${mode}_[string tolower $corner]
file mkdir $out

# One mode and one corner a session, on the extracted wires, with the tiles by their Liberty.
read_db $build/final/fea_array.odb
read_corner $corner
foreach lib [concat $::env(ARRAY_SRAM_LIBS) $::env(ARRAY_TILE_LIB_$corner)] {
  read_liberty $lib
}
read_spef $build/final/fea_array.spef
set ::clock_tree_built 1
read_constraints constraints/fea_array.$mode.sdc
set_propagated_clock [all_clocks]

set timing $out/timing.rpt
tee -file $timing {report_worst_slack -max -digits 1}
tee -file $timing -append {report_tns -digits 1}
tee -file $timing -append {report_worst_slack -min -digits 1}
tee -file $timing -append {report_tns -min -digits 1}
tee -file $timing -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $timing -append {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1}
tee -file $timing -append {report_checks -path_delay min -group_path_count 5 -digits 1}

# port budgets, the worst path of every port group
# tee runs its command without substitution, so the ports are found first and passed as a list.
set ports $out/ports.rpt
close [open $ports w]
foreach group {hit_data* hit_valid feat_ready ring_in* scan_in*} {
  tee -file $ports -append [list report_checks -path_delay max -from [get_ports $group] -format end -digits 1]
  tee -file $ports -append [list report_checks -path_delay min -from [get_ports $group] -format end -digits 1]
}
foreach group {hit_ready feat_valid feat_last feat_data* feat_query* feat_tag* ring_out* scan_out*} {
  tee -file $ports -append [list report_checks -path_delay max -to [get_ports $group] -format end -digits 1]
  tee -file $ports -append [list report_checks -path_delay min -to [get_ports $group] -format end -digits 1]
}

# clocks
set clocks $out/clock.rpt
tee -file $clocks {report_clock_skew -digits 1}
tee -file $clocks -append {report_clock_latency -digits 1}
foreach clock {clk ring_clk} {
  set channel [open $clocks a]
  puts $channel [format "mean arrival of %s: %.1f ps" $clock [mean_clock_arrival $clock]]
  close $channel
}
