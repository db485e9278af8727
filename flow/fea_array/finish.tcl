source flow/common/session.tcl
set build $::env(BUILD_DIR)
set out $build/final
read_db $build/eco_setup/fea_array.odb

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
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

# Every signal and clock net that joins two pins or more must have its wire: a closed incremental
# global route once took up the wires of 191 nets, which only the sign-off's parasitics check saw.
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets have no wire: [lrange $unrouted 0 4]"
}

# database and DEF go out ahead of extraction, which drops the router's patches
write_db $out/fea_array.odb
write_def $out/fea_array.def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $out/fea_array.v
tee -file $out/area.rpt report_design_area
