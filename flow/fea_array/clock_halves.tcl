# Mean clock arrivals at SS on the west and east halves of the die, read by the stages that balance
# the two halves of the clock trunk below clk_tree_west and clk_tree_east. Sourced once the timing
# corners and the parasitics are set up.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
set step_estimate 25.0
proc clk_arrival_ss {pin} {
  set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise]
  if {![dict exists $arrivals clk ss]} {
    return ""
  }
  return [expr {[dict get $arrivals clk ss] * 1e12}]
}
# mean arrival at SS of the register clock pins, or of the tile clk pins, on each side of the centre
proc half_means {tiles} {
  global block die_centre
  sta::worst_slack_cmd max
  set sums [dict create west {} east {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$tiles ? [$master getName] ne "fea_tile" :
        (![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]])} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || !($tiles ? [[$iterm getMTerm] getName] eq "clk" : [$iterm isClocked])} {
        continue
      }
      set time [clk_arrival_ss [$inst getName]/[[$iterm getMTerm] getName]]
      if {$time eq ""} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      dict lappend sums [expr {$x < $die_centre ? "west" : "east"}] $time
    }
  }
  set means [dict create]
  dict for {side times} $sums {
    if {![llength $times]} {
      error "no clk pins on the $side side"
    }
    dict set means $side [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}
