foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach lib $::env(LATE_LIBS) {
  read_liberty -max $lib
}
foreach lib $::env(EARLY_LIBS) {
  read_liberty -min $lib
}
if {$::env(DB) ne ""} {
  read_db $::env(DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
}
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}

# The project's constraints count the port budgets from the mean clock arrival at the registers,
# which leaves out the macros only where OpenROAD's database names them, so their session reads the
# final database.
puts "section constraints"
if {$::env(SOURCE_CONSTRAINTS)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$::env(SOURCE_CONSTRAINTS)} {
  set_propagated_clock [all_clocks]
}
puts "end constraints"

# every register clocked and every endpoint constrained
# check_setup also lists an endpoint that only a set_max_delay bounds, as it does the reset
# synchronizers' first flops, so each listed object counts as bounded when a path to it or from
# it has a finite slack.
if {$::env(CHECK_CLOCKING)} {
  with_output_to_variable clocking { check_setup -verbose -no_clock -unconstrained_endpoints }
  puts "section clocking"
  foreach line [split $clocking "\n"] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Warning: There (is|are) \d+ } $name]} {
      continue
    }
    set ports [get_ports -quiet $name]
    set pins [get_pins -quiet $name]
    set paths {}
    if {[llength $ports] && [get_property [lindex $ports 0] direction] eq "input"} {
      set paths [find_timing_paths -from $ports -path_delay max]
    } elseif {[llength $ports] || [llength $pins]} {
      set paths [find_timing_paths -to [concat $ports $pins] -path_delay max]
    }
    set bounded 0
    foreach path $paths {
      set slack [get_property $path slack]
      if {$slack ne "INF" && abs($slack) < 1e30} {
        set bounded 1
      }
    }
    puts "[expr {$bounded ? "bounded" : "unconstrained"}] $name"
  }
  puts "end clocking"
}

# hold requirement at one input of each listed macro, with the derate and without it
if {$::env(HOLD_CELLS) ne ""} {
  proc library_hold {pin} {
    with_output_to_variable text [list report_checks -to $pin -path_delay min -format full -digits 4]
    if {[regexp {(-?[\d.]+)\s+[-\d.]+\s+library hold time} $text -> value]} {
      return $value
    }
    return ""
  }
  puts "section hold"
  foreach name $::env(HOLD_CELLS) {
    set instance [lindex [get_cells -hierarchical -filter "ref_name == $name" *] 0]
    if {$instance eq ""} {
      puts "no instance of $name"
      continue
    }
    set found 0
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} {
        continue
      }
      set derated [library_hold $pin]
      if {$derated eq ""} {
        continue
      }
      set_timing_derate -early -cell_check 1.0 [get_lib_cells */$name]
      set library [library_hold $pin]
      puts "hold $name [get_full_name $pin] derated $derated library $library"
      set found 1
      break
    }
    if {!$found} {
      puts "no hold check at $name"
    }
  }
  puts "end hold"
}
if {!$::env(REPORT_PORTS)} {
  exit
}

# worst setup and hold slack of the paths from each input group and to each output group
puts "section ports"
set groups {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  regsub {\[\d+\]$} $name {} group
  dict lappend groups $group $port
}
foreach group [lsort [dict keys $groups]] {
  set ports [dict get $groups $group]
  set direction [get_property [lindex $ports 0] direction]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set line [format "group %-16s %-6s" $group $direction]
  foreach {check delay} {setup max hold min} {
    set worst ""
    foreach path [find_timing_paths $side $ports -path_delay $delay -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    append line [format " %s %s" $check [expr {$worst eq "" ? "none" : [format %.2f $worst]}]]
  }
  puts $line
}
puts "end ports"
