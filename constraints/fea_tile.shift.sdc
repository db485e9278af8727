source /opt/signoff/sdc.tcl

# core clock at the scan shift rate
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# scan shift mode
# The shift case is held at the scan flops' SE pins and not at the port, because OpenSTA passes no
# clock edge through a gate whose SE is held at 1. Every clock gate is open in shift. The synthesized
# netlist has no scan flops yet, and there the case stays at the port.
if {[llength [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*" *]]} {
  set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*" *] -filter "name == SE"]
} else {
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
# The timing views are written with ::tile_views set, and then the clock pin has no driving cell,
# because write_timing_model would count it into every arc of the view.
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
if {![info exists ::tile_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 5 $outputs

# broadcast, program and drain ports
# Every input comes from a register of the top in the spine under the column (the column
# register, edge 2) and is captured by the tile input register (edge 3) with no logic in
# between. Every output leaves the tile drain register and is captured by the top's column
# drain register. Both sides of each path hold only a register, a short wire and perhaps a
# repeater, so the period is split evenly.
set outside [at_mean_arrival clk]
set half [expr {0.5 * $period}]
set_input_delay {*}$outside -max $half $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $half $outputs
set_output_delay {*}$outside -min 0 $outputs
