source flow/common/session.tcl
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
set name [string tolower $corner]
set out $build/views

# One corner a session, because with several loaded every view gets the slow clock-to-output.
# The constraints are the plain ones of the functional mode, written without the driving cell on
# clk and ring_clk.
read_db $build/final/fea_array.odb
read_corner $corner
foreach lib $::env(BLOCK_LIBS) {
  read_liberty $lib
}
read_spef $build/final/fea_array.spef
read_constraints $out/fea_array_model_$name.sdc

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name fea_array_model_$name -cell_name fea_array $out/fea_array_model_$name.lib

# abstract
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/fea_array.lef
}
