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
