# clock gates beside their registers
# Synthesis gives one gate to each enable, however far its registers lie apart, and the tree
# builder then hangs a whole subtree under the gate. A gate whose registers span more than
# GATE_SPAN_UM (half perimeter) is split by location into copies on the same enable, each
# with at least GATE_MIN_FLOPS registers, and every gate stands at the centre of its own.

proc gate_loads {gate} {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc load_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc span_of {loads} {
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [load_point $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

# halves along the longer side until each group is small enough
proc split_loads {loads max_span min_loads max_loads} {
  lassign [span_of $loads] width height
  if {($width + $height <= $max_span && [llength $loads] <= $max_loads) || [llength $loads] < 2 * $min_loads} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $loads {
    lappend keyed [list [lindex [load_point $iterm] $axis] [[$iterm getInst] getName] $iterm]
  }
  set keyed [lsort -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set first {}
  set second {}
  foreach item [lrange $keyed 0 [expr {$half - 1}]] {
    lappend first [lindex $item 2]
  }
  foreach item [lrange $keyed $half end] {
    lappend second [lindex $item 2]
  }
  return [concat [split_loads $first $max_span $min_loads $max_loads] \
    [split_loads $second $max_span $min_loads $max_loads]]
}

proc place_at_centre {inst loads} {
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [load_point $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $loads]
  set master [$inst getMaster]
  $inst setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] \
    [expr {$sum_y / $count - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc split_clock_gates {max_span_um min_loads max_loads} {
  set block [ord::get_db_block]
  set max_span [expr {round($max_span_um * [$block getDbUnitsPerMicron])}]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
  set copies 0
  foreach gate $gates {
    set groups [split_loads [gate_loads $gate] $max_span $min_loads $max_loads]
    place_at_centre $gate [lindex $groups 0]
    set part 0
    foreach group [lrange $groups 1 end] {
      incr part
      set name "[$gate getName]_part$part"
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      set net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_part$part"]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      place_at_centre $copy $group
      incr copies
    }
  }
  puts [format "split_clock_gates: %d gates, %d copies added" [llength $gates] $copies]
}

# gate drive by load count
# sizes holds pairs of the most registers a master drives and the master, smallest first.
proc size_clock_gates {sizes} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set count [llength [gate_loads $inst]]
    foreach {most name} $sizes {
      if {$count <= $most} {
        $inst swapMaster [[ord::get_db] findMaster $name]
        break
      }
    }
  }
}
