source flow/common/session.tcl
set build $::env(BUILD_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $build/report/${mode}_[string tolower $corner]
file mkdir $out

# One mode and one corner a session, with the extracted wires, as sign-off times the tile.
read_db $build/final/fea_tile.odb
read_corner $corner
read_spef $build/final/fea_tile.spef
set ::clock_tree_built 1
read_constraints constraints/fea_tile.$mode.sdc
set_propagated_clock [all_clocks]
require_constrained

# path groups by pipeline stage of the capturing register
set stages {
  input {beat_valid beat_end beat_hits beat_codes program_valid program_index program_word config_word drain_request
    rst_n tile_rst_n}
  config {enable ordered term_mask_a term_mask_b field_mask window}
  match {match_a match_b in_a in_b match_latest_a match_latest_b match_position match_difference match_below
    match_above match_end}
  prefix {prefix_span prefix_count prefix_any prefix_first prefix_last prefix_end stored_a_valid stored_b_valid
    stored_a_position stored_b_position}
  candidates {candidate_span candidate_count candidate_any candidate_first candidate_last candidate_end}
  state {count matched first last span}
  shadow {bank bank_0 bank_1}
  drain {drain_data drain_valid drain_select write_bank read_bank end_stage drain_stage}
}
set members [dict create]
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  regexp {([A-Za-z_][A-Za-z0-9_]*)(\[\d+\])*(\$\S*)?$} $name -> base
  set group other
  dict for {stage bases} $stages {
    if {$base in $bases} {
      set group $stage
      break
    }
  }
  dict lappend members $group $cell
}
dict for {group cells} $members {
  group_path -name $group -to $cells
}
group_path -name outputs -to [all_outputs]

# slack per group
# Endpoints that no group takes, the enables of the clock gates, stay in the group of the clock.
proc group_slack {group delay} {
  set ends [find_timing_paths -path_group $group -path_delay $delay -group_path_count 100000 \
    -endpoint_path_count 1]
  set worst ""
  set total 0.0
  set failing 0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list [llength $ends] $worst $total $failing]
}

set table [open $out/groups.rpt w]
puts $table "$mode at $corner, extracted parasitics"
puts $table [format "%-12s %9s %10s %10s %8s %10s %10s %8s" group endpoints setup_wns setup_tns failing \
  hold_wns hold_tns failing]
foreach group [list {*}[dict keys $members] outputs clk] {
  lassign [group_slack $group max] count setup setup_total setup_failing
  lassign [group_slack $group min] - hold hold_total hold_failing
  if {$setup eq ""} {
    puts $table [format "%-12s %9d %10s %10s %8s %10s %10s %8s" $group 0 - - - - - -]
    continue
  }
  puts $table [format "%-12s %9d %10.1f %10.1f %8d %10.1f %10.1f %8d" $group $count $setup $setup_total \
    $setup_failing $hold $hold_total $hold_failing]
}
close $table
puts [exec cat $out/groups.rpt]

# worst paths, clock and electrical checks
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1 > $out/hold.rpt
tee -file $out/summary.rpt {report_worst_slack -max -digits 1}
tee -file $out/summary.rpt -append {report_worst_slack -min -digits 1}
tee -file $out/summary.rpt -append {report_tns -max -digits 1}
tee -file $out/summary.rpt -append {report_tns -min -digits 1}
tee -file $out/clock.rpt {report_clock_latency -digits 1}
tee -file $out/clock.rpt -append {report_clock_skew -setup -digits 1}
tee -file $out/clock.rpt -append {report_clock_skew -hold -digits 1}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
