# clock tree figures of one routed level at one corner: insertion delay and spread at the register
# clock pins, clock and hold buffers, and the power of the clock network at the corner's typical
# activity
source flow/common/session.tcl
set corner $::env(CORNER)
read_db $::env(ODB)
read_corner $corner
foreach lib $::env(EXTRA_LIBS) {
  read_liberty $lib
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
set ::tile_views 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# register clock pins on clk alone, at the late edge without derate
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set block [ord::get_db_block]
set times {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set pin [get_pins -quiet [$inst getName]/CLK]
  if {$pin eq ""} {
    error "[$inst getName]: no CLK pin"
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk"} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  lappend times $arrival
}
set count [llength $times]
if {$count < 100} {
  error "only $count clocked registers found"
}
set times [lsort -real $times]
set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
set low [lindex $times [expr {$count / 100}]]
set high [lindex $times [expr {$count - 1 - $count / 100}]]

# buffers by name
set clock_buffers 0
set hold_buffers 0
set gates 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    incr gates
  } elseif {[regexp {^(clkbuf|delaybuf|clk_)} $name] && [string match BUF* $master]} {
    incr clock_buffers
  } elseif {[string match hold* $name]} {
    incr hold_buffers
  }
}

puts [format "FIGURE registers %d" $count]
puts [format "FIGURE insertion_mean_ps %.1f" $mean]
puts [format "FIGURE insertion_min_ps %.1f" [lindex $times 0]]
puts [format "FIGURE insertion_max_ps %.1f" [lindex $times end]]
puts [format "FIGURE insertion_spread_ps %.1f" [expr {[lindex $times end] - [lindex $times 0]}]]
puts [format "FIGURE insertion_spread_98_ps %.1f" [expr {$high - $low}]]
puts [format "FIGURE clock_buffers %d" $clock_buffers]
puts [format "FIGURE clock_gates %d" $gates]
puts [format "FIGURE hold_buffers %d" $hold_buffers]

# clock network power at the default switching activity
report_power
