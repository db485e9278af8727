# The kit's liberty puts a timing group on some output pins, which the reader flags on every load.
suppress_msg 1212

proc require_file {path} {
  if {![file readable $path]} {
    error "missing file $path"
  }
}

proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

# libraries and netlists of one corner
# The tile's netlist stands as a module definition, so every instance links flat.
foreach lib $::env(FLAT_LIBS) {
  require_file $lib
  read_liberty $lib
}
set tile_module $::env(FLAT_TILE_MODULE)
require_file $::env(FLAT_TILE_NETLIST)
require_file $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

# Tap, filler and decap cells have no liberty view and no timing. Any other cell without one is unlinked.
set masters [dict create]
foreach cell [get_cells -hierarchical *] {
  dict lappend masters [get_property $cell ref_name] [get_full_name $cell]
}
set leaves 0
dict for {master cells} $masters {
  if {$master eq $tile_module} {
    continue
  }
  if {[llength [get_lib_cells -quiet */$master]]} {
    incr leaves [llength $cells]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    puts "unlinked [lindex $cells 0] $master ([llength $cells] instances)"
  }
}
set tiles [get_cells -filter "ref_name == $tile_module" *]
puts "linked cells $leaves tiles [llength $tiles]"

# parasitics, one tile file for every instance
require_file $::env(FLAT_TOP_SPEF)
require_file $::env(FLAT_TILE_SPEF)
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}

# A port that drives nothing has no net to annotate.
set annotation [captured {report_parasitic_annotation -report_unannotated}]
foreach line [split $annotation "\n"] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
    continue
  }
  set pins [get_pins -quiet $line]
  if {[llength $pins]} {
    set nets [get_nets -quiet -of_objects $pins]
  } else {
    set nets [get_nets -quiet $line]
  }
  set loads {}
  foreach net $nets {
    set loads [concat $loads [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == false"]]
  }
  if {([llength $pins] || [llength [get_ports -quiet $line]]) && ![llength $loads]} {
    puts "unloaded $line"
  } else {
    puts "unannotated $line"
  }
}

# constraints of the mode
if {$::env(FLAT_PROPAGATED)} {
  set ::clock_tree_built 1
}
require_file $::env(FLAT_SDC)
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}
# With FLAT_NOMINAL set, the on-chip variation derate is taken off, so that the skew of a path is
# that of its clock arrivals alone. Such a run measures; it signs nothing off.
if {[info exists ::env(FLAT_NOMINAL)] && $::env(FLAT_NOMINAL)} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  puts "derate off"
}
puts "clocks [expr {$::env(FLAT_PROPAGATED) ? "propagated" : "ideal"}]"

# OpenSTA passes no rising edge through an ICG whose test enable is held at 1, which would leave
# every register behind the tile gates untimed in scan shift. The test enable is set to 0 on those
# gates alone, so that the clock passes as the enable allows and the timer traces it.
# The pins are found first and set together, since every case setting makes the timer propagate
# the constants again: set one at a time on the 1,576 gates of the split tiles, it took over an hour.
set held [dict create]
set released {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  set pin [get_pins [get_full_name $cell]/SE]
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    lappend released $pin
    dict set held [get_full_name $pin] 1
  }
}
if {[llength $released]} {
  set_case_analysis 0 $released
}
puts "test enable released at [dict size $held] clock gates"

# An endpoint or input that check_setup lists still counts as constrained when set_max_delay bounds
# a path through it, as it does for the asynchronous resets.
set setup [captured {check_setup -verbose -unconstrained_endpoints -no_input_delay -no_clock -loops}]
foreach line [split $setup "\n"] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Warning: There (is|are) \d+ } $line]} {
    continue
  }
  # The timer warns that each gate released above holds 0 against the 1 that scan_en propagates.
  # That warning is expected on those pins alone; on any other pin it is listed below.
  if {[regexp {^Warning 1521: propagated logic value 1 differs from constraint value of 0 on pin (\S+)\.$} \
      $line -> pin] && [dict exists $held $pin]} {
    continue
  }
  set ports [get_ports -quiet $line]
  set pins [get_pins -quiet $line]
  if {[llength $ports]} {
    set paths [find_timing_paths -from $ports -path_delay max]
  } elseif {[llength $pins]} {
    set paths [find_timing_paths -to $pins -path_delay max]
  } else {
    puts "unconstrained $line"
    continue
  }
  set bounded 0
  foreach path $paths {
    if {[get_property $path slack] ne "INF" && [get_property $path slack] < 1e30} {
      set bounded 1
    }
  }
  puts "[expr {$bounded ? "bounded" : "unconstrained"}] $line"
}

# slack of the whole array
puts "=== summary"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# worst paths through the tile ports
set ports {}
foreach tile $tiles {
  set ports [concat $ports [get_pins [get_full_name $tile]/*]]
}
foreach side {max min} {
  puts "=== boundary $side"
  # Up to four paths from distinct startpoints to each endpoint, since a column's drain register
  # takes the drain outputs of both tiles of its column, and the worst of them alone hid the other.
  report_checks -path_delay $side -through $ports -group_path_count $::env(FLAT_PATHS) -endpoint_path_count 4 \
    -unique_paths_to_endpoint -format full_clock -digits 1
}
# the worst path of the whole array on each side
puts "=== worst"
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 1 -endpoint_path_count 1 -format full_clock -digits 1
}
puts "=== end"
