# The kit's liberty puts a timing group on some output pins, which the reader flags on every load.
suppress_msg 1212

proc require_file {path} {
  if {![file readable $path]} {
    error "missing file $path"
  }
}

# libraries and netlists
foreach lib $::env(POWER_LIBS) {
  require_file $lib
  read_liberty $lib
}
set tile_module $::env(POWER_TILE_MODULE)
require_file $::env(POWER_TILE_NETLIST)
require_file $::env(POWER_TOP_NETLIST)
read_verilog $::env(POWER_TILE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design $::env(POWER_TOP)

set masters [dict create]
foreach cell [get_cells -hierarchical *] {
  dict set masters [get_property $cell ref_name] 1
}
foreach master [dict keys $masters] {
  if {$master ne $tile_module && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]
      && [llength [get_lib_cells -quiet */$master]] == 0} {
    error "no liberty view of $master"
  }
}
set tiles [get_cells -filter "ref_name == $tile_module" *]
if {[llength $tiles] == 0} {
  error "no instance of $tile_module in $::env(POWER_TOP)"
}

# parasitics, one tile file for every instance
require_file $::env(POWER_TOP_SPEF)
require_file $::env(POWER_TILE_SPEF)
read_spef $::env(POWER_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(POWER_TILE_SPEF)
}

require_file $::env(POWER_SDC)
read_sdc $::env(POWER_SDC)

# windows
foreach window [split $::env(POWER_WINDOWS)] {
  set saif $::env(POWER_SAIF_DIR)/$window.saif
  require_file $saif
  read_saif -scope $::env(POWER_SCOPE) $saif
  puts "=== window $window"
  report_activity_annotation
  report_activity_annotation -report_unannotated > $::env(POWER_SAIF_DIR)/$window.unannotated
  report_power -digits 6
}
