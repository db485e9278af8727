# procedures shared by the ECO stages of the top on its routed database

# An instance name that ends in a bit index, as the scan port buffers have, is read back from SPEF
# as a bus bit and its parasitics are lost, so the index is spelt out. Returns the new names with
# the database's names.
proc spell_out_bit_indices {block} {
  set renamed [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(.*)\[(\d+)\]$} [$inst getName] -> base index]} {
      dict set renamed ${base}_$index [$inst getName]
      $inst rename ${base}_$index
    }
  }
  return $renamed
}

# Changes of master listed in a file, a line {name before after} each, each within the cell's
# footprint so that every wire stays. A name may hold a bit index that the session has spelt out.
# Returns the list of changes made.
proc apply_swaps {block file_name label} {
  set made {}
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    lassign $line name before after
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [regsub {\[(\d+)\]$} $name {_\1}]]
    }
    if {$inst eq "NULL"} {
      error "$label: no cell $name"
    }
    if {[[$inst getMaster] getName] ne $before} {
      error "$label: $name is [[$inst getMaster] getName], not $before"
    }
    set master [[ord::get_db] findMaster $after]
    if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} {
      error "$label: $after is no master of the footprint of $before"
    }
    $inst swapMaster $master
    lappend made [list $name $before $after]
  }
  close $file
  return $made
}

# clock arrival in ps of the clock clk at a pin at one corner, the mean of early and late, once the
# timing is up to date
proc clk_arrival_at {pin corner} {
  set found [sta::find_pin $pin]
  if {$found eq "" || $found eq "NULL"} {
    error "no pin $pin"
  }
  set arrivals [::clock_arrival::at_vertex [lindex [$found vertices] 0] rise]
  if {![dict exists $arrivals clk $corner]} {
    error "no clk arrival at $pin at $corner"
  }
  return [expr {[dict get $arrivals clk $corner] * 1e12}]
}
# mean clock arrival at pins, by corner, after bringing the timing up to date
proc clk_mean_arrival {pins} {
  sta::worst_slack_cmd max
  set means [dict create]
  foreach corner {ss ff} {
    set values [lmap pin $pins {clk_arrival_at $pin $corner}]
    dict set means $corner [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  }
  return $means
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
# the clock arrival of the tile's boundary registers behind its clk pin, from the file that the
# tile's views stage writes
proc tile_boundary_latency {file_name} {
  set file [open $file_name]
  set text [read $file]
  close $file
  if {![regexp {boundary_latency_ps ([0-9.]+)} $text -> value]} {
    error "$file_name: no boundary_latency_ps line"
  }
  return $value
}
