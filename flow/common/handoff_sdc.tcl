source flow/common/session.tcl
set build $::env(BUILD_DIR)
set design $::env(DESIGN)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT_DIR)
set sdc [file normalize constraints/$design.$mode.sdc]
file mkdir $out

# final layout at one corner, as in every timing session of the flow
read_db $build/final/$design.odb
read_corner $corner
foreach lib $::env(BLOCK_LIBS) {
  read_liberty $lib
}
read_spef $build/final/$design.spef
set ::clock_tree_built 1

# record every constraint that the file sets, with its words substituted and its line
# Only calls made by the file itself count, not those of the procedures that it calls.
set constraint_commands {
  create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_transition
  set_clock_uncertainty set_propagated_clock set_clock_gating_check set_sense set_ideal_network
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  group_path set_data_check set_disable_timing set_case_analysis set_logic_zero set_logic_one
  set_timing_derate set_driving_cell set_drive set_input_transition set_load set_fanout_load
  set_max_transition set_max_capacitance set_max_fanout set_min_pulse_width set_max_time_borrow
  set_operating_conditions set_wire_load_model set_wire_load_mode
}
set calls {}
proc record_call {command op} {
  set frame [info frame [expr {[info frame] - 2}]]
  if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq $::sdc} {
    lappend ::calls [list [dict get $frame line] $command]
  }
}
foreach command $constraint_commands {
  if {[info commands $command] ne ""} {
    trace add execution $command enter record_call
  }
}
tee -variable messages [list source $sdc]
if {[regexp {WARNING STA-\d+} $messages]} {
  error "$sdc: constraint warnings, see above"
}
foreach command $constraint_commands {
  if {[info commands $command] ne ""} {
    trace remove execution $command enter record_call
  }
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# object lists go out as queries by name, bus ports as one pattern where the whole bus is meant
proc port_names {ports} {
  set names {}
  set bits {}
  foreach port $ports {
    set name [get_full_name $port]
    if {[regexp {^(.*)\[\d+\]$} $name -> base]} {
      dict lappend bits $base $name
    } else {
      lappend names $name
    }
  }
  dict for {base members} $bits {
    if {[llength [lsort -unique $members]] == [llength [get_ports -quiet "$base\[*\]"]]} {
      lappend names "$base\[*\]"
    } else {
      lappend names {*}$members
    }
  }
  return $names
}

proc plain_word {word} {
  if {[llength $word] && [sta::is_object [lindex $word 0]]} {
    set type [sta::object_type [lindex $word 0]]
    switch $type {
      Port { return "\[get_ports {[join [port_names $word]]}\]" }
      Clock { set query get_clocks }
      Pin { set query get_pins }
      Instance { set query get_cells }
      Net { set query get_nets }
      LibertyCell {
        set names {}
        foreach cell $word {
          lappend names */[get_name $cell]
        }
        return "\[get_lib_cells {[join $names]}\]"
      }
      default { error "no plain form for a $type in the constraints" }
    }
    set names {}
    foreach object $word {
      lappend names [get_full_name $object]
    }
    return "\[$query {[join $names]}\]"
  }
  if {[regexp {^[-+\w.:/*]+$} $word]} {
    return $word
  }
  return "{$word}"
}

# A port delay with a reference pin counts from the clock arrival at that register pin, which the
# file picks nearest the mean arrival. The timer takes the late arrival for -max and the early one
# for -min, and adds it to an input delay and subtracts it from an output delay, since the outside
# register then captures later. The plain delay does the same with this corner's arrival, so that
# the file reads without the design's pins.
proc reference_arrival {pin clock side} {
  set edge [sta::time_sta_ui [[sta::find_clock $clock] time rise]]
  return [expr {[get_property $pin arrival_${side}_rise] - $edge}]
}

proc port_delay_lines {command words} {
  set delay ""
  set objects ""
  set options {}
  set sides {}
  set reference ""
  set clock ""
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
      -reference_pin { set reference [lindex $words [incr index]] }
      -clock { set clock [lindex $words [incr index]]; lappend options -clock $clock }
      -max - -min { lappend sides [string range $word 1 end] }
      default {
        if {[string index $word 0] eq "-"} {
          lappend options $word
        } elseif {$delay eq ""} {
          set delay $word
        } else {
          set objects $word
        }
      }
    }
  }
  if {$reference eq ""} {
    return [list [join [list $command {*}[lmap word $words {plain_word $word}]]]]
  }
  if {"-clock_fall" in $options} {
    error "$command: a reference pin with -clock_fall has no plain form here"
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  set lines {}
  foreach side $sides {
    set arrival [reference_arrival $reference $clock $side]
    dict set ::references [get_full_name $reference] $side $arrival
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set value [format %.1f [expr {$delay + $sign * $arrival}]]
    lappend lines [join [list $command {*}[lmap word $options {plain_word $word}] -$side $value [plain_word $objects]]]
  }
  return $lines
}

proc plain_lines {call {leave_ports {}}} {
  set command [lindex $call 0]
  set words [lrange $call 1 end]
  if {$command in {set_input_delay set_output_delay}} {
    return [port_delay_lines $command $words]
  }
  if {$command eq "set_driving_cell" && [llength $leave_ports]} {
    set ports [lmap port [lindex $words end] {
      expr {[get_full_name $port] in $leave_ports ? [continue] : $port}
    }]
    if {![llength $ports]} {
      return {}
    }
    set words [lreplace $words end end $ports]
  }
  return [list [join [list $command {*}[lmap word $words {plain_word $word}]]]]
}

# Pins found by a query, such as the scan flops' SE pins, go out as that query, which reads the same
# on the netlist, rather than as thousands of names.
proc pin_query {call line} {
  set objects [lindex $call end]
  return [expr {[llength $objects] && [sta::is_object [lindex $objects 0]]
    && [sta::object_type [lindex $objects 0]] eq "Pin" && [string first {$} $line] < 0
    && [string first {[get_pins} $line] >= 0}]
}

# long lines break between port names
proc wrap {line} {
  set width 100
  if {[string length $line] <= $width} {
    return $line
  }
  set rows {}
  set row ""
  foreach piece [split $line " "] {
    if {$row ne "" && [string length "$row $piece"] > $width - 2} {
      lappend rows "$row \\"
      set row "    $piece"
    } else {
      set row [expr {$row eq "" ? $piece : "$row $piece"}]
    }
  }
  lappend rows $row
  return [join $rows \n]
}

# the source's comments and order, with every constraint in plain form
# The variant for the timing views leaves the driving cell off the clock ports, because
# write_timing_model would count it into every arc of the view.
set file [open $sdc]
set source_lines [split [read $file] \n]
close $file
set by_line {}
foreach call $calls {
  dict lappend by_line [lindex $call 0] [lindex $call 1]
}
set references {}
set variants [list $design.$mode.[string tolower $corner].sdc {}]
if {$mode eq "func"} {
  lappend variants ${design}_model_[string tolower $corner].sdc $clock_ports
}
foreach {file_name leave_ports} $variants {
  set text {}
  set number 0
  foreach line $source_lines {
    incr number
    set trimmed [string trim $line]
    if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
      lappend text $trimmed
      continue
    }
    if {![dict exists $by_line $number]} {
      continue
    }
    set reason ""
    regexp {;\s*(#.*)$} $line -> reason
    foreach call [dict get $by_line $number] {
      if {[pin_query $call $trimmed]} {
        lappend text $trimmed
        continue
      }
      foreach plain [plain_lines $call $leave_ports] {
        lappend text "[wrap $plain][expr {$reason eq "" ? "" : " ;$reason"}]"
      }
    }
  }
  lappend text "" "# clocks of the built tree" "set_propagated_clock [plain_word [all_clocks]]"

  set notes [list "# Written by flow/common/handoff_sdc.tcl from $design.$mode.sdc on the final layout at $corner."]
  dict for {pin sides} $references {
    set times {}
    foreach side {min max} label {early late} {
      if {[dict exists $sides $side]} {
        lappend times [format "%.1f ps %s" [dict get $sides $side] $label]
      }
    }
    lappend notes "# Port delays count from the clock arrival at $pin at $corner, [join $times { and }]."
  }
  lappend notes ""
  set text [regsub -all {\n{3,}} [string trim [join [concat $notes $text] \n]] "\n\n"]
  set channel [open $out/$file_name w]
  puts $channel $text
  close $channel
  puts "wrote $out/$file_name"
}
