# times in ps, capacitances in fF

# clocks
create_clock -name clk -period 937.5 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their delays take 10% instead of 5% and their setup and
# hold times grow by 10%. The late check factor scales the setup times and the early one the hold times.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late -cell_check 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early -cell_check 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# functional mode holds scan shift off
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# hit interface, decoder adjacent
set_input_delay {*}$core_edge -max 420 [get_ports {hit_valid hit_data[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {hit_valid hit_data[*]}]
set_output_delay {*}$core_edge -max 420 [get_ports hit_ready]
set_output_delay {*}$core_edge -min 0 [get_ports hit_ready]

# feature interface, scorer across the die
set_input_delay {*}$core_edge -max 515 [get_ports feat_ready]
set_input_delay {*}$core_edge -min 0 [get_ports feat_ready]
set_output_delay {*}$core_edge -max 515 [get_ports {feat_valid feat_last feat_data[*] feat_query[*] feat_tag[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {feat_valid feat_last feat_data[*] feat_query[*] feat_tag[*]}]

# configuration ring
set_input_delay {*}$ring_edge -max 5000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_edge -max 5000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# scan ports
# They carry no data in functional mode, so they keep only 100 ps outside the block, which leaves the
# long route from the east tiles' chains to the west edge most of the core period.
# Chains 0 to 20 run on clk. Chain 21 holds the ring_clk registers and is timed on that clock.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 21} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -max 100 [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max 100 [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_edge -max 100 [get_ports {scan_in[21]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[21]}]
set_output_delay {*}$ring_edge -max 100 [get_ports {scan_out[21]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[21]}]

# resets
# Both resets are asserted asynchronously and enter a two-flop synchronizer as data. The route to the
# first flop is bounded to one functional core period, and hold is not checked because the synchronizer resolves
# any arrival time.
set_max_delay 937.5 -ignore_clock_latency -from [get_ports rst_n] ;# asynchronous, bounded route
set_false_path -hold -from [get_ports rst_n] ;# asynchronous, no hold relation
set_max_delay 937.5 -ignore_clock_latency -from [get_ports ring_rst_n] ;# asynchronous, bounded route
set_false_path -hold -from [get_ports ring_rst_n] ;# asynchronous, no hold relation

# clk and ring_clk crossings
# The clocks are asynchronous. Every crossing is a two-phase handshake whose phases and reset
# indications pass a two-flop synchronizer, and whose data stay stable in the sending domain until
# the other side acknowledges them. Each path is bounded to one functional core period, so the data settle before
# the synchronized phase is seen. Hold is not checked because the clocks have no edge relation.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] ;# handshake, bounded route
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk] ;# asynchronous clocks
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] ;# handshake, bounded route
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk] ;# asynchronous clocks
