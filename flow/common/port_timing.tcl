suppress_msg 1212

foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach lib $::env(LATE_LIBS) {
  read_liberty -max $lib
}
foreach lib $::env(EARLY_LIBS) {
  read_liberty -min $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}
puts "section constraints"
read_sdc $::env(SDC)
puts "end constraints"

# clock of each clock port
set out [open $::env(OUT) w]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    puts $out "clock [get_full_name $source] [get_name $clock]"
  }
}

# worst slack of each port bit by transition and clock
# Input paths are told apart by the clock that captures them, output paths by the clock that
# launches them. A path between two ports has no such clock on one side, so it is written as
# through and left to the caller.
proc clock_name {clock} {
  return [expr {$clock eq "" ? "none" : [get_name $clock]}]
}

proc port_lines {port side} {
  set name [get_full_name $port]
  set worst {}
  foreach transition {rise fall} {
    set option [expr {$side eq "input" ? "-${transition}_from" : "-${transition}_to"}]
    foreach path [find_timing_paths $option $port -path_delay min_max -group_path_count 1] {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      if {$side eq "input"} {
        set clock [expr {[$end is_top_level_port] ? "through" : [clock_name [get_property $path endpoint_clock]]}]
      } else {
        set clock [expr {[$start is_top_level_port] ? "through" : [clock_name [get_property $path startpoint_clock]]}]
      }
      set check [expr {[$path min_max] eq "max" ? "setup" : "hold"}]
      set key [list $side $name $check $transition $clock]
      set slack [get_property $path slack]
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
      }
    }
  }
  set lines {}
  dict for {key slack} $worst {
    lappend lines [format "%s %.4f" [join $key] $slack]
  }
  return $lines
}

foreach port [all_inputs -no_clocks] {
  foreach line [port_lines $port input] {
    puts $out $line
  }
}
foreach port [all_outputs] {
  foreach line [port_lines $port output] {
    puts $out $line
  }
  foreach side {max min} {
    foreach transition {rise fall} {
      puts $out [format "slew %s %s %s %.4f" [get_full_name $port] $side $transition \
        [get_property $port slew_${side}_${transition}]]
    }
  }
}
close $out
