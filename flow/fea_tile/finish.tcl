source flow/common/session.tcl
set build $::env(BUILD_DIR)
set out $build/final

read_db $build/route/fea_tile.odb

# fill
# Decap cells are left out, because placed after routing they can break spacing to the wires.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# An instance name that ends in a bit index, as the scan port buffers have, is read back from
# SPEF as a bus bit and its parasitics are lost, so the index is spelt out.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(.*)\[(\d+)\]$} [$inst getName] -> base index]} {
    $inst rename ${base}_$index
  }
}

# database and DEF go out ahead of extraction, which drops the router's patches
write_db $out/fea_tile.odb
write_def $out/fea_tile.def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $out/fea_tile.v
tee -file $out/area.rpt report_design_area

# parasitics
# The kit's extraction rules hold one model, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/fea_tile.spef
