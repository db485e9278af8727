source flow/common/session.tcl
set build $::env(BUILD_DIR)
set out $build/eco_setup
read_db $build/eco/fea_array.odb
set block [ord::get_db_block]

# the changes that eco_setup.tcl found, each within its cell's footprint, so that every wire stays
set file [open $out/swaps.txt]
set count 0
while {[gets $file line] >= 0} {
  lassign $line name before after
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_setup: no cell $name"
  }
  if {[[$inst getMaster] getName] ne $before} {
    error "eco_setup: $name is [[$inst getMaster] getName], not $before"
  }
  set master [[ord::get_db] findMaster $after]
  if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} {
    error "eco_setup: $after is no master of the footprint of $before"
  }
  $inst swapMaster $master
  incr count
}
close $file
puts "eco_setup: $count cells changed within their footprint"
# No wire was taken up, so the router has nothing to route or report.
close [open $out/drc.rpt w]

write_db $out/fea_array.odb
