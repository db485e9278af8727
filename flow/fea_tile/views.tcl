source flow/common/session.tcl
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
set name [string tolower $corner]
set out $build/views

# One corner a session, because with several loaded every view gets the slow clock-to-output.
# With ::tile_views set the constraints leave the driving cell off clk, which would be counted
# into every arc.
read_db $build/final/fea_tile.odb
read_corner $corner
read_spef $build/final/fea_tile.spef
set ::clock_tree_built 1
set ::tile_views 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set arrival [format "mean clock arrival at %s: %.1f ps" $corner [mean_clock_arrival clk]]
puts $arrival
set summary [open $out/views_$name.rpt w]
puts $summary $arrival
close $summary

# clock arrival of the input and output registers, which the array balances its boundary registers
# against when the tile clocks them from a branch of their own
source flow/fea_tile/boundary_branch.tcl
lassign [boundary_latency [ord::get_db_block] $::env(TILE_BOUNDARY_FLOPS)] mean least largest
set file [open $out/fea_tile_boundary_$name.rpt w]
puts $file [format "boundary_latency_ps %.1f min %.1f max %.1f" $mean $least $largest]
close $file
puts [format "boundary register clock arrival at %s: mean %.1f ps, %.1f to %.1f" $corner $mean $least $largest]

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name fea_tile_$name -cell_name fea_tile $out/fea_tile_$name.lib

# abstract
# South tiles stand MX, so the macro must allow mirroring, which the writer does not state.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/fea_tile.lef.next
  set file [open $out/fea_tile.lef.next]
  set text [read $file]
  close $file
  if {![regsub {(\n  CLASS BLOCK ;\n)} $text "\\1  SYMMETRY X Y ;\n" text]} {
    error "no CLASS line in the abstract"
  }
  set file [open $out/fea_tile.lef w]
  puts -nonewline $file $text
  close $file
  file delete $out/fea_tile.lef.next
}
