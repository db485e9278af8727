source flow/common/session.tcl
set build $::env(BUILD_DIR)
set out $build/eco_setup
file mkdir $out
read_db $build/eco/fea_array.odb
# One corner, SS, as the sign-off times setup. With the fast corner in the same session the port
# budgets count from another reference register: there the path from hit_data[96] to hit_ready met,
# and the sign-off found it 0.7 ps short.
read_corner SS
foreach lib [concat $::env(ARRAY_SRAM_LIBS) $::env(ARRAY_TILE_LIB_SS)] {
  read_liberty $lib
}
set top_layer $::env(ARRAY_MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer -clock $::env(MIN_CLOCK_LAYER)-$top_layer
foreach pattern $::env(DONT_USE) {
  set_dont_use [get_lib_cells $pattern]
}
set block [ord::get_db_block]

source flow/fea_array/eco_common.tcl
# Names that end in a bit index are spelt out, as extraction did, so that the SPEF reads back.
set renamed [spell_out_bit_indices $block]

# extracted wires of the layout after the hold ECO
read_spef $build/eco/fea_array.spef
# The constraints come after the wires, since the port budgets count from the register nearest the
# mean clock arrival, which at_mean_arrival picks as the constraints are read. Read before the wires,
# it picked another register, and the path to hit_ready read 2.4 ps better than at the sign-off.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# threshold flavours of the boundary branches' clock cells, found by eco_skew.tcl at both corners;
# each keeps its footprint, so the extracted wires still hold
set clock_swaps [apply_swaps $block $build/eco_skew/clock_swaps.txt eco_setup]
puts "eco_setup: [llength $clock_swaps] clock cells change flavour for the boundary balance"

set timing $out/timing.rpt
tee -file $timing {report_worst_slack -max -digits 1}
tee -file $timing -append {report_tns -digits 1}
tee -file $timing -append {report_worst_slack -min -digits 1}

# setup by threshold flavour
# After the hold ECO of array-route-4, nine feature ports and hit_ready missed setup at SS by up to
# 7.9 ps. Repair here may only change cells, not add or remove them or swap their pins, and it aims
# ARRAY_SETUP_ECO_MARGIN_PS above zero. A cell that keeps its footprint, as a change of threshold
# flavour does, keeps its pins, so its routed wires can stay as they are; any other change of size
# is dropped. Repair notifies global routing of each change, which then takes up the wires of every
# net on the cell (191 nets in a first version), so this session only finds the changes and writes
# them to swaps.txt; eco_setup_apply.tcl makes them on the routed database in a session of its own.
# Repair may only swap threshold flavours (-sequence vt_swap). With upsizing allowed as well, on the
# top of the first clean sign-off run it changed the size of seven cells, which were then dropped,
# and the sign-off read +3.5 ps at SS; with swaps alone, the same database reached +15.1 ps
# here, with 97 swaps and none dropped.
# The estimate's wire values are set only because repair needs them for its length limits; the
# timing is the extracted one.
set_layer_parasitics
foreach {layer adjustment} $::env(ARRAY_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
repair_timing -setup -setup_margin $::env(ARRAY_SETUP_ECO_MARGIN_PS) -sequence vt_swap -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_pin_swap -skip_last_gasp
if {[dict size $masters] != [llength [$block getInsts]]} {
  error "eco_setup: repair added or removed cells"
}
set swaps $clock_swaps
set dropped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "eco_setup: $name is a new cell, and repair was to add none"
  }
  set before [dict get $masters $name]
  set after [$inst getMaster]
  if {$before eq $after} {
    continue
  }
  if {[$before getWidth] == [$after getWidth] && [$before getHeight] == [$after getHeight]} {
    lappend swaps [list $name [$before getName] [$after getName]]
  } else {
    $inst swapMaster $before
    incr dropped
  }
}
puts "eco_setup: [llength $swaps] cells to change within their footprint, $dropped changes of size dropped"
tee -file $timing -append {report_worst_slack -max -digits 1}
tee -file $timing -append {report_tns -digits 1}
tee -file $timing -append {report_worst_slack -min -digits 1}

# The extraction spelt out bit indices in instance names; the list gives the database's names.
set file [open $out/swaps.txt w]
foreach swap $swaps {
  lassign $swap name before after
  if {[dict exists $renamed $name]} {
    set name [dict get $renamed $name]
  }
  puts $file [list $name $before $after]
}
close $file
