source flow/common/session.tcl
set build $::env(BUILD_DIR)
set out $build/cts
read_db $build/place/fea_array.odb
source flow/fea_array/corners.tcl
source flow/common/hold_mend.tcl
read_constraints $::env(SDC)
set_layer_parasitics
set top_layer $::env(ARRAY_MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer -clock $::env(MIN_CLOCK_LAYER)-$top_layer
foreach pattern $::env(DONT_USE) {
  set_dont_use [get_lib_cells $pattern]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_inputs {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# the register that drives a pin, through buffers and inverters only
proc register_behind {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      return NULL
    }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

# the registers that a pin drives, through buffers and inverters only
proc registers_ahead {iterm} {
  set found {}
  set nets [list [$iterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        lappend found $inst
      } elseif {[llength [signal_inputs $inst]] == 1} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc clock_pin_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  error "[$inst getName] has no clock pin"
}

# tiles, their clock gates and boundary registers
# A tile's gate is the ICG whose output reaches the tile's clk pin. The enable register and the
# reset copy are the registers behind the gate's ENA pin and the tile's rst_n pin. Every register
# that drives a tile input, or takes a tile output, is a boundary register of that tile.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fea_tile"} {
    lappend tiles $inst
  }
}
set tiles [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tiles]
if {[llength $tiles] != 8} {
  error "expected 8 tiles, found [llength $tiles]"
}

set gates [dict create]
set boundary [dict create]
foreach tile $tiles {
  set name [$tile getName]
  set clock_driver [driver_of [[$tile findITerm clk] getNet]]
  if {$clock_driver eq "NULL" || [[[$clock_driver getInst] getMaster] getName] ne $::env(CLOCK_GATE_CELL)} {
    error "$name: clk is not driven by a clock gate"
  }
  set gate [$clock_driver getInst]
  set enable [register_behind [$gate findITerm ENA]]
  set reset [register_behind [$tile findITerm rst_n]]
  if {$enable eq "NULL" || $reset eq "NULL"} {
    error "$name: no enable register or reset copy found"
  }
  dict set gates $name [list $gate $enable $reset]

  set registers {}
  foreach iterm [$tile getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "clk" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set register [register_behind $iterm]
      if {$register ne "NULL"} {
        lappend registers $register
      }
    } else {
      lappend registers {*}[registers_ahead $iterm]
    }
  }
  dict set boundary $name [lsort -unique $registers]
  puts [format "%s: gate %s, %d boundary registers" $name [$gate getName] [llength [dict get $boundary $name]]]
}

# gates beside the tile clock pins
# Each gate goes just outside the tile's keep-out, under its clk pin, with its enable register to
# the west and the tile's reset copy to the east, and the legalizer then finds them sites.
set halo [expr {round($::env(ARRAY_HALO_UM) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach tile $tiles {
  lassign [dict get $gates [$tile getName]] gate enable reset
  lassign [[$tile findITerm clk] getAvgXY] found pin_x pin_y
  set box [$tile getBBox]
  if {$pin_y <= [$box yMin] + $row_height} {
    set y [expr {[$box yMin] - $halo - 2 * $row_height}]
  } else {
    set y [expr {[$box yMax] + $halo + $row_height}]
  }
  set offset [expr {2 * $dbu}]
  $gate setLocation [expr {$pin_x - [[$gate getMaster] getWidth] / 2}] $y
  $enable setLocation [expr {$pin_x - $offset - [[$enable getMaster] getWidth]}] $y
  $reset setLocation [expr {$pin_x + $offset}] $y
  foreach inst [list $gate $enable $reset] {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement

# gates split by place
# Synthesis gives one gate to each enable, so one gate clocks the 384 column hit registers of all
# four columns and others span the die as well. Their branches reached 400 um and spread by
# 120 ps inside one branch. Every gate whose registers span more than ARRAY_GATE_SPAN_UM is
# copied, and each copy takes the registers of one stretch of the die along x.
set split_span [expr {round($::env(ARRAY_GATE_SPAN_UM) * $dbu)}]
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set copies 0
foreach gate [$block getInsts] {
  if {[$gate getMaster] ne $gate_master} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
  }
  if {![llength $sinks]} {
    continue
  }
  set sinks [lsort -integer -index 0 $sinks]
  set span [expr {[lindex $sinks end 0] - [lindex $sinks 0 0]}]
  set parts [expr {int(ceil(double($span) / $split_span))}]
  if {$parts < 2} {
    continue
  }
  set size [expr {int(ceil(double([llength $sinks]) / $parts))}]
  for {set part 0} {$part < $parts} {incr part} {
    set group [lrange $sinks [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    if {![llength $group]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 0]
      incr sum_y [lindex $sink 1]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    if {$part == 0} {
      $gate setLocation $x $y
      continue
    }
    set copy [odb::dbInst_create $block $gate_master clk_gate_copy_[incr copies]]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block clk_gate_copy_${copies}_out]
    [$copy findITerm GCLK] connect $net
    foreach sink $group {
      [lindex $sink 2] connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
  }
}
puts "$copies gate copies for registers more than $::env(ARRAY_GATE_SPAN_UM) um apart"
detailed_placement

# macro clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the
# registers, so their clock pins wait until the register tree is built. The tile gates wait too,
# and later hang on the trunk's half buffers.
set clock_net [[$block findBTerm clk] getNet]
set waiting_srams {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend waiting_srams $iterm
  }
}
set waiting_gates {}
dict for {name parts} $gates {
  set pin [[lindex $parts 0] findITerm CLK]
  if {[$pin getNet] ne $clock_net} {
    error "$name: the gate's CLK is not on the clk port net"
  }
  lappend waiting_gates $pin
}
foreach iterm [concat $waiting_srams $waiting_gates] {
  $iterm disconnect
}
puts "[llength $waiting_srams] SRAM clock pins and [llength $waiting_gates] tile gates held off the tree"

# boundary branches (plan of early boundary registers, with ARRAY_BOUNDARY_BRANCH = 1)
# The tile clocks its boundary registers from a branch of its own, early behind its clk pin. Each
# boundary register of the top whose tiles all stand in one clock region, and that hangs on the clk
# port net itself, leaves the region's tree and waits for a branch of its own from the region's
# root, which drives the column's two tile gates too. The two sides then share the clock path down
# to the regional root, and below it each side is a short branch.
set boundary_branch [expr {$::env(ARRAY_BOUNDARY_BRANCH) == 1}]
set branch_pins [dict create]
set branch_registers [dict create]
if {$boundary_branch} {
  set die_box [$block getDieArea]
  proc region_of_x {x} {
    global die_box
    return [expr {min(3, int(double($x - [$die_box xMin]) * 4 / [$die_box dx]))}]
  }
  set tile_region [dict create]
  dict for {name parts} $gates {
    lassign [[[lindex $parts 0] findITerm CLK] getAvgXY] found x y
    dict set tile_region $name [region_of_x $x]
  }
  # The drain registers take the tile outputs through the column's multiplexers, so the registers
  # that a tile output reaches through any logic, up to ARRAY_BRANCH_DEPTH cells, count too.
  proc registers_reached {iterm depth} {
    set found {}
    set nets [list [list [$iterm getNet] 0]]
    set seen [dict create]
    while {[llength $nets]} {
      set nets [lassign $nets entry]
      lassign $entry net level
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master isSequential]} {
          lappend found $inst
        } elseif {$level < $depth} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend nets [list [$output getNet] [expr {$level + 1}]]
            }
          }
        }
      }
    }
    return [lsort -unique $found]
  }
  # Registers that drive tile inputs launch into the tile, and those that take its outputs
  # capture from it; each role gets middle buffers of its own and is balanced on its own.
  set register_role [dict create]
  dict for {name registers} $boundary {
    foreach register $registers {
      dict set register_role [$register getName] in
    }
  }
  foreach tile $tiles {
    set name [$tile getName]
    set registers [dict get $boundary $name]
    foreach iterm [$tile getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
        lappend registers {*}[registers_reached $iterm $::env(ARRAY_BRANCH_DEPTH)]
      }
    }
    foreach register $registers {
      if {![dict exists $register_role [$register getName]]} {
        dict set register_role [$register getName] out
      }
    }
    dict set boundary $name [lsort -unique $registers]
    puts [format "%s: %d boundary registers with those that take its outputs through logic" $name \
      [llength [dict get $boundary $name]]]
  }
  set register_regions [dict create]
  dict for {name registers} $boundary {
    foreach register $registers {
      dict lappend register_regions [$register getName] [dict get $tile_region $name]
    }
  }
  set spanning 0
  set gated 0
  dict for {register regions} $register_regions {
    set regions [lsort -unique $regions]
    if {[llength $regions] != 1} {
      incr spanning
      continue
    }
    set inst [$block findInst $register]
    set pin [clock_pin_of $inst]
    if {[$pin getNet] ne $clock_net} {
      incr gated
      continue
    }
    $pin disconnect
    dict lappend branch_pins [lindex $regions 0] [list $pin [dict get $register_role $register]]
    dict set branch_registers $register [lindex $regions 0]
  }
  for {set region 0} {$region < 4} {incr region} {
    if {![dict exists $branch_pins $region]} {
      error "no boundary register for the branch of clock region $region"
    }
    puts [format "clock region %d: %d boundary registers wait for a branch" $region \
      [llength [dict get $branch_pins $region]]]
  }
  puts "boundary registers left on the region trees: $spanning serve tiles of two regions, $gated sit behind a gate"
}

# clock buffers added by hand
set buffer_master [[ord::get_db] findMaster $::env(CLOCK_ROOT_BUFFER)]
proc clock_buffer {name x y input} {
  global block buffer_master
  set inst [odb::dbInst_create $block $buffer_master $name]
  $inst setLocation [expr {round($x - [$buffer_master getWidth] / 2)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# register tree root at the die centre, and four regional roots
# The clk port is on the west edge. A root buffer and a repeater along the spine centre line carry
# clk to a buffer at the centre of the die. With one tree below that buffer, the builder fed the
# east end, where the feature buffer holds 2,000 registers, through leaf nets of over 120 um from
# branch buffers in the middle of the die. Their extracted delay was 50 ps over the placement
# estimate, so the east end came 70 to 110 ps after the west end on the routed layout, while the
# tree had balanced it. The die is therefore cut into four regions of equal width. Each region's
# registers hang on a root of their own at their centroid, and the tree builder builds one compact
# tree for each. The centre buffer drives one trunk buffer for each half of the die at its quarter
# point, and each of those drives the roots of its two regions.
set port_box [lindex [[$block findBTerm clk] getBPins] 0]
set spine_centre [[lindex [$port_box getBoxes] 0] yMin]
set die [$block getDieArea]
set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
set register_pins {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend register_pins $iterm
  }
}
set net [clock_buffer clk_tree_root [expr {3 * $dbu}] $spine_centre $clock_net]
set net [clock_buffer clk_tree_repeater [expr {$die_centre / 2}] $spine_centre $net]
set centre_net [clock_buffer clk_tree_centre $die_centre $spine_centre $net]

set region_count 4
set region_sinks [dict create]
foreach iterm $register_pins {
  lassign [$iterm getAvgXY] found x y
  set region [expr {min($region_count - 1, int(double($x - [$die xMin]) * $region_count / [$die dx]))}]
  dict lappend region_sinks $region [list $x $y $iterm]
}
if {[dict size $region_sinks] != $region_count} {
  error "expected registers in each of the $region_count clock regions, found [dict size $region_sinks]"
}
set half_nets [dict create]
foreach half {0 1} side {west east} {
  set x [expr {[$die xMin] + (2 * $half + 1) * [$die dx] / 4}]
  dict set half_nets $half [clock_buffer clk_tree_$side $x $spine_centre $centre_net]
}
set region_nets {}
for {set region 0} {$region < $region_count} {incr region} {
  set sinks [dict get $region_sinks $region]
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 0]
    incr sum_y [lindex $sink 1]
  }
  set x [expr {$sum_x / [llength $sinks]}]
  set y [expr {$sum_y / [llength $sinks]}]
  set net [clock_buffer clk_tree_region_$region $x $y [dict get $half_nets [expr {$region / 2}]]]
  foreach sink $sinks {
    [lindex $sink 2] disconnect
    [lindex $sink 2] connect $net
  }
  lappend region_nets [$net getName]
  puts [format "clock region %d: %d registers, root at (%.1f, %.1f) um" $region [llength $sinks] \
    [um $x] [um $y]]
}
detailed_placement
puts "[llength $register_pins] clk registers hang on $region_count regional roots below clk_tree_centre"

# register trees of clk and ring_clk
estimate_parasitics -placement
# Without wire repair one top-level branch drove 300 um of wire and its leaves saw 680 ps edges.
set ring_net [[$block findBTerm ring_clk] getNet]
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -clk_nets [concat $region_nets [list [$ring_net getName]]]
set_propagated_clock [all_clocks]

# whether a net hangs on a port through buffers and inverters only
proc on_clock_port {net port} {
  while {$net ne "NULL"} {
    if {[$net getBTerms] ne "" && [[lindex [$net getBTerms] 0] getName] eq $port} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inputs [signal_inputs [$driver getInst]]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# tile gate trunk
# The gate drives the tile's clock root through the pin, so it is sized up from the x1 of the
# wrapper, which gave the tile a 150 ps edge at SS.
set gate_master [[ord::get_db] findMaster $::env(ARRAY_TILE_GATE_CELL)]
dict for {name parts} $gates {
  [lindex $parts 0] swapMaster $gate_master
}

# The gates share the register trunk down to the regional roots, so that a tile's flops and its
# boundary registers have a long common clock path and the derate on it cancels. On a trunk of its
# own from the port, a tile's flops and its boundary registers parted at the port, and flat timing
# counted the derate on all of about 600 ps on each side. A tile column lies in one region, and the
# region's root drives the column's two gates.
set region_tiles [dict create]
set region_gate_pins [dict create]
set region_gate_place [dict create]
foreach iterm $waiting_gates {
  lassign [$iterm getAvgXY] found x y
  set region [expr {min($region_count - 1, int(double($x - [$die xMin]) * $region_count / [$die dx]))}]
  $iterm connect [$block findNet [lindex $region_nets $region]]
  dict lappend region_gate_pins $region [[$iterm getInst] getName]/CLK
  dict set region_gate_place $region [list $x $y]
  foreach tile $tiles {
    if {[[$tile findITerm clk] getNet] eq [[[$iterm getInst] findITerm GCLK] getNet]} {
      dict lappend region_tiles $region [$tile getName]
    }
  }
}
for {set region 0} {$region < $region_count} {incr region} {
  if {![dict exists $region_tiles $region] || [llength [dict get $region_tiles $region]] != 2} {
    error "expected the two tiles of one column in clock region $region"
  }
}

# clock arrivals
# A tile's flops lie the tile's own insertion delay, the mean of the clock tree path arcs of its
# Liberty view, behind its clk pin.
proc liberty_latency {file} {
  set channel [open $file]
  set values [dict create]
  set type ""
  while {[gets $channel line] >= 0} {
    if {[regexp {timing_type : (min|max)_clock_tree_path} $line -> type]} {
      continue
    }
    if {$type ne "" && [regexp {values\("([0-9.]+)"\)} $line -> value]} {
      dict set values $type $value
      set type ""
    }
  }
  close $channel
  if {[dict size $values] != 2} {
    error "$file: no clock tree path arcs on the clock pin"
  }
  return [expr {([dict get $values min] + [dict get $values max]) / 2.0}]
}
set tile_latency [dict create ss [liberty_latency $::env(ARRAY_TILE_LIB_SS)] \
  ff [liberty_latency $::env(ARRAY_TILE_LIB_FF)]]

# mean clock arrival in ps at pins, by corner
proc arrival {pins} {
  set sums [dict create]
  foreach pin $pins {
    set vertex [lindex [[sta::find_pin $pin] vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
      dict for {corner time} $corners {
        dict lappend sums $corner [expr {$time * 1e12}]
      }
    }
  }
  set means [dict create]
  dict for {corner times} $sums {
    dict set means $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

proc boundary_skews {{names {}}} {
  global tiles boundary tile_latency
  sta::worst_slack_cmd max
  set skews {}
  foreach tile $tiles {
    set name [$tile getName]
    if {[llength $names] && $name ni $names} {
      continue
    }
    set pins {}
    foreach register [dict get $boundary $name] {
      lappend pins [$register getName]/[[[clock_pin_of $register] getMTerm] getName]
    }
    set registers [arrival $pins]
    set tile_pin [arrival [list $name/clk]]
    foreach corner {ss ff} {
      set flops [expr {[dict get $tile_pin $corner] + [dict get $tile_latency $corner]}]
      dict set skews $name $corner [expr {[dict get $registers $corner] - $flops}]
    }
  }
  return $skews
}

proc report_skews {skews} {
  dict for {name corners} $skews {
    puts [format "  %-10s ss %+6.1f ps  ff %+6.1f ps" $name [dict get $corners ss] [dict get $corners ff]]
  }
}

proc mean_skew {skews} {
  set values {}
  dict for {name corners} $skews {
    lappend values {*}[dict values $corners]
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# gated branches
# The tree builder clocks every gate about when it clocks the free registers and then builds the
# branch behind the gate, so a gate's registers come early or late by the size of its branch, over
# 150 ps apart at SS. Each early branch is delayed by whole buffers ahead of its gate until it
# meets the latest branch, gates nearest the root first.
proc gate_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
      return $inst
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      return NULL
    }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

# whether a clock pin hangs on the clk port, through buffers and gates
proc under_clk {iterm} {
  while {[set gate [gate_above $iterm]] ne "NULL"} {
    set iterm [$gate findITerm CLK]
  }
  return [expr {[$iterm getNet] ne "NULL" && [on_clock_port [$iterm getNet] clk]}]
}

proc gate_depth {gate} {
  set depth 0
  while {[set gate [gate_above [$gate findITerm CLK]]] ne "NULL"} {
    incr depth
  }
  return $depth
}

set branches [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set pin [clock_pin_of $inst]
  if {[$pin getNet] eq "NULL" || ![under_clk $pin]} {
    continue
  }
  set gate [gate_above $pin]
  set key [expr {$gate eq "NULL" ? "free" : [$gate getName]}]
  dict lappend branches $key [$inst getName]/[[$pin getMTerm] getName]
}

proc branch_means {} {
  global branches
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set means [dict create]
  dict for {key pins} $branches {
    dict set means $key [dict get [arrival $pins] ss]
  }
  return $means
}

# step_estimate is the delay of one BUFx12 stage, which the region trees and the SRAM clocks take
# below. Branches, leaves and port registers are delayed by chains of ARRAY_CLOCK_DELAY_CELL, whose
# stage takes about ARRAY_CLOCK_DELAY_STEP_PS at SS.
set step_estimate 25.0
set branch_step $::env(ARRAY_CLOCK_DELAY_STEP_PS)
set means [branch_means]
set gate_depths [dict create]
dict for {key pins} $branches {
  if {$key ne "free"} {
    dict set gate_depths $key [gate_depth [$block findInst $key]]
  }
}
set deepest [tcl::mathfunc::max 0 {*}[dict values $gate_depths]]
set branch_stages 0
proc delay_ahead_of {pin x y} {
  global branch_stages
  incr branch_stages
  insert_buffer -load_pins [list $pin] -buffer_cell $::env(ARRAY_CLOCK_DELAY_CELL) -location [list [um $x] [um $y]] \
    -buffer_name clk_branch_delay_$branch_stages -net_name clk_branch_delay_$branch_stages
}
for {set depth 0} {$depth <= $deepest} {incr depth} {
  set target [tcl::mathfunc::max {*}[dict values $means]]
  dict for {key depth_of} $gate_depths {
    if {$depth_of != $depth} {
      continue
    }
    set gate [$block findInst $key]
    lassign [[$gate findITerm CLK] getAvgXY] found x y
    set stages [expr {int(round(($target - [dict get $means $key]) / $branch_step))}]
    for {set stage 1} {$stage <= $stages} {incr stage} {
      delay_ahead_of $key/CLK $x $y
    }
  }
  set means [branch_means]
}

# leaves
# A branch that spans the die still spreads by 100 ps or more between its leaves, and the free
# registers, which hold most port registers, have no gate to delay. Every leaf buffer whose
# registers come early is delayed the same way, up to the latest tenth of the leaves.
set branches [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set pin [clock_pin_of $inst]
  if {[$pin getNet] eq "NULL" || ![under_clk $pin]} {
    continue
  }
  set driver [driver_of [$pin getNet]]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
    continue
  }
  dict lappend branches [[$driver getInst] getName] [$inst getName]/[[$pin getMTerm] getName]
}
set means [branch_means]
set sorted [lsort -real [dict values $means]]
set target [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
dict for {key mean} $means {
  set stages [expr {int(round(($target - $mean) / $branch_step))}]
  if {$stages <= 0} {
    continue
  }
  set leaf [$block findInst $key]
  set input [lindex [signal_inputs $leaf] 0]
  lassign [$input getAvgXY] found x y
  for {set stage 1} {$stage <= $stages} {incr stage} {
    delay_ahead_of $key/[[$input getMTerm] getName] $x $y
  }
}
set means [branch_means]
detailed_placement
set spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
puts [format "%d branch and leaf delay buffers, leaf means now %.1f ps apart at SS" $branch_stages $spread]

# boundary branches, built by hand
# Each region's branch has a root buffer at the centroid of its registers, fed from the regional
# root, ARRAY_BRANCH_MIDS middle buffers and a leaf buffer for each ARRAY_BRANCH_GROUP registers,
# found by halving the registers along the wider side until each part is small enough.
proc bisect {points size {span 0}} {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set wide [expr {$span > 0 && [llength $points] > 1 && \
    max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0]) > $span}]
  if {[llength $points] <= $size && !$wide} {
    return [list $points]
  }
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [bisect [lrange $sorted $half end] $size $span]]
}
proc centroid_of {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
proc branch_buffer {name cell x y input} {
  global block
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "no cell $cell"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}
if {$boundary_branch} {
  set branch_leaves 0
  set role_mid_pins [dict create]
  set region_leaves [dict create]
  for {set region 0} {$region < $region_count} {incr region} {
    set points {}
    set role_points [dict create in {} out {}]
    foreach entry [dict get $branch_pins $region] {
      lassign $entry pin role
      lassign [$pin getAvgXY] found x y
      lappend points [list $x $y $pin]
      dict lappend role_points $role [list $x $y $pin]
    }
    lassign [centroid_of $points] x y
    set root_net [branch_buffer clk_edge_root_$region $::env(ARRAY_BRANCH_ROOT) $x $y \
      [$block findNet [lindex $region_nets $region]]]
    set leaves 0
    set mid 0
    dict for {role members} $role_points {
      if {![llength $members]} {
        error "clock region $region: no boundary register of role $role"
      }
      set count [expr {max(1, $::env(ARRAY_BRANCH_MIDS) / 2)}]
      foreach part [bisect $members [expr {int(ceil(double([llength $members]) / $count))}]] {
        lassign [centroid_of $part] x y
        set name clk_edge_mid_${region}_[incr mid]
        set mid_net [branch_buffer $name $::env(ARRAY_BRANCH_ROOT) $x $y $root_net]
        dict lappend role_mid_pins "$region $role" $name/A
        foreach group [bisect $part $::env(ARRAY_BRANCH_GROUP) [expr {round($::env(ARRAY_BRANCH_SPAN_UM) * $dbu)}]] {
          lassign [centroid_of $group] x y
          set name clk_edge_leaf_${region}_[incr leaves]
          set net [branch_buffer $name $::env(ARRAY_BRANCH_LEAF) $x $y $mid_net]
          set sinks {}
          foreach point $group {
            [lindex $point 2] connect $net
            lappend sinks [[[lindex $point 2] getInst] getName]/[[[lindex $point 2] getMTerm] getName]
          }
          dict set region_leaves $name $sinks
        }
      }
    }
    incr branch_leaves $leaves
    puts [format "clock region %d: branch of %d registers (%d launch into tiles, %d capture from them), %d middle\
      and %d leaf buffers" $region [llength $points] [llength [dict get $role_points in]] \
      [llength [dict get $role_points out]] $mid $leaves]
  }
  detailed_placement
  # Leaves far from their middle buffer or with long nets come late: every leaf that comes early is
  # delayed by ARRAY_BRANCH_DELAY_CELL stages towards the latest tenth of its region's leaves, in
  # rounds, each stage counted at ARRAY_BRANCH_DELAY_STEP_PS, until none is early by more than half
  # a stage.
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set edge_delays 0
  set edge_step $::env(ARRAY_BRANCH_DELAY_STEP_PS)
  set edge_targets [dict create]
  for {set region 0} {$region < $region_count} {incr region} {
    set means {}
    dict for {leaf sinks} $region_leaves {
      if {[string match clk_edge_leaf_${region}_* $leaf]} {
        lappend means [dict get [arrival $sinks] ss]
      }
    }
    set sorted [lsort -real $means]
    dict set edge_targets $region [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
  }
  for {set round 1} {$round <= 6} {incr round} {
    set moved 0
    dict for {leaf sinks} $region_leaves {
      regexp {^clk_edge_leaf_(\d+)_} $leaf -> region
      set early [expr {[dict get $edge_targets $region] - [dict get [arrival $sinks] ss]}]
      if {$early <= 0.5 * $edge_step} {
        continue
      }
      set stages [expr {max(1, int(round($early / $edge_step)))}]
      lassign [[[$block findInst $leaf] findITerm A] getAvgXY] found x y
      for {set stage 1} {$stage <= $stages} {incr stage} {
        incr edge_delays
        insert_buffer -load_pins [list $leaf/A] -buffer_cell $::env(ARRAY_BRANCH_DELAY_CELL) \
          -location [list [um $x] [um $y]] -buffer_name clk_edge_delay_$edge_delays -net_name clk_edge_delay_$edge_delays
      }
      incr moved
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    puts "branch leaves, round $round: $moved leaves delayed"
    if {!$moved} {
      break
    }
  }
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  for {set region 0} {$region < $region_count} {incr region} {
    set means {}
    dict for {leaf sinks} $region_leaves {
      if {[string match clk_edge_leaf_${region}_* $leaf]} {
        lappend means [dict get [arrival $sinks] ss]
      }
    }
    puts [format "clock region %d: branch leaves %.1f to %.1f ps at SS after %d delay stages in all" $region \
      [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $edge_delays]
  }
  # The balance counts the tile's boundary registers, whose clock arrival the tile writes beside
  # its views, and the top's registers on the branches.
  proc boundary_file_latency {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {boundary_latency_ps ([0-9.]+)} $text -> value]} {
      error "$file: no boundary_latency_ps line"
    }
    return $value
  }
  set tile_latency [dict create ss [boundary_file_latency $::env(ARRAY_TILE_BOUNDARY_SS)] \
    ff [boundary_file_latency $::env(ARRAY_TILE_BOUNDARY_FF)]]
  puts [format "tile boundary registers %.1f ps at SS and %.1f ps at FF behind the clk pin" \
    [dict get $tile_latency ss] [dict get $tile_latency ff]]
  dict for {name registers} $boundary {
    set kept {}
    foreach register $registers {
      if {[dict exists $branch_registers [$register getName]]} {
        lappend kept $register
      }
    }
    dict set boundary $name $kept
  }
}

# boundary balance
# The boundary registers of each tile should be clocked with the tile's flops. While the boundary
# registers of any region come early by more than half a buffer, every region's register tree gets
# one more buffer just below its root, so that the regions stay together. Then the gates of each
# region whose registers come late get buffers ahead of them, while that brings the mean boundary
# skew of the column's two tiles over both corners nearer zero.
estimate_parasitics -placement
set skews [boundary_skews]
puts "boundary skew before balance (registers after the tile's flops):"
report_skews $skews
set delay_cell $::env(CLOCK_ROOT_BUFFER)
proc region_skews {} {
  global region_count region_tiles
  set means {}
  for {set region 0} {$region < $region_count} {incr region} {
    lappend means [mean_skew [boundary_skews [dict get $region_tiles $region]]]
  }
  return $means
}
set tree_pins [dict create]
for {set region 0} {$region < $region_count} {incr region} {
  set gate_pins [dict get $region_gate_pins $region]
  foreach iterm [[$block findNet [lindex $region_nets $region]] getITerms] {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni $gate_pins} {
      dict lappend tree_pins $region $pin
    }
  }
}
# A stage ahead of the gates is kept only if it brings the region's mean nearer zero, and then as
# the buffer that brings it nearest, since one BUFx12 there moved a region by up to 40 ps.
set trim_cells [concat [list $delay_cell] $::env(ARRAY_CLOCK_TRIM_BUFFERS)]
proc trial_stage {pins name x y measure} {
  global block trim_cells
  set before [{*}$measure]
  insert_buffer -load_pins $pins -buffer_cell [lindex $trim_cells 0] -location [list [um $x] [um $y]] \
    -buffer_name $name -net_name $name
  # insert_buffer adds a number to the name, so the buffer is found as the new driver of a load
  set driver [driver_of [[sta::sta_to_db_pin [get_pins [lindex $pins 0]]] getNet]]
  if {$driver eq "NULL" || ![string match $name* [[$driver getInst] getName]]} {
    error "insert_buffer made no $name"
  }
  set inst [$driver getInst]
  set best ""
  foreach cell $trim_cells {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set after [{*}$measure]
    if {abs($after) < abs($before) && ($best eq "" || abs($after) < [lindex $best 1])} {
      set best [list $cell $after]
    }
  }
  if {$best eq ""} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    estimate_parasitics -placement
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  estimate_parasitics -placement
  return 1
}
set tree_delays 0
while {!$boundary_branch && [tcl::mathfunc::min {*}[region_skews]] < -0.5 * $step_estimate && $tree_delays < 12} {
  incr tree_delays
  for {set region 0} {$region < $region_count} {incr region} {
    lassign [[[$block findInst clk_tree_region_$region] findITerm Y] getAvgXY] found x y
    set name clk_tree_delay_${region}_$tree_delays
    insert_buffer -load_pins [dict get $tree_pins $region] -buffer_cell $delay_cell \
      -location [list [um $x] [um $y]] -buffer_name $name -net_name $name
  }
  estimate_parasitics -placement
}
set gate_delays {}
for {set region 0} {$region < $region_count} {incr region} {
  set names [dict get $region_tiles $region]
  set pins [dict get $region_gate_pins $region]
  lassign [dict get $region_gate_place $region] x y
  set count 0
  while {[mean_skew [boundary_skews $names]] > 0 && $count < 12} {
    if {![trial_stage $pins clk_gate_delay_${region}_[expr {$count + 1}] $x $y \
      [list apply {{names} {mean_skew [boundary_skews $names]}} $names]]} {
      break
    }
    incr count
  }
  lappend gate_delays $count
}
# With branches, a region whose branch comes early gets stages ahead of its branch root.
# The tile's side holds its gate and reaches further at SS against FF than the branch does, so a
# stage is chosen from cells of two threshold voltages, the one that brings the worse corner's mean
# nearest zero.
proc worst_corner_skew {skews} {
  set worst 0.0
  foreach corner {ss ff} {
    set values {}
    dict for {name corners} $skews {
      lappend values [dict get $corners $corner]
    }
    set worst [expr {max($worst, abs([tcl::mathop::+ {*}$values] / [llength $values]))}]
  }
  return $worst
}
set root_delays {}
set gate_trim_cells $trim_cells
if {$boundary_branch} {
  set trim_cells $::env(ARRAY_BRANCH_TRIM_BUFFERS)
  set all_boundary $boundary
  proc role_boundary {role} {
    global all_boundary register_role
    set found [dict create]
    dict for {name registers} $all_boundary {
      set kept {}
      foreach register $registers {
        if {[dict get $register_role [$register getName]] eq $role} {
          lappend kept $register
        }
      }
      dict set found $name $kept
    }
    return $found
  }
  proc role_worst {names role} {
    global boundary all_boundary
    set boundary [role_boundary $role]
    set worst [worst_corner_skew [boundary_skews $names]]
    set boundary $all_boundary
    return $worst
  }
  proc role_mean {names role} {
    global boundary all_boundary
    set boundary [role_boundary $role]
    set mean [mean_skew [boundary_skews $names]]
    set boundary $all_boundary
    return $mean
  }
}
for {set region 0} {$region < $region_count} {incr region} {
  set count 0
  if {$boundary_branch} {
    set names [dict get $region_tiles $region]
    foreach role {in out} {
      set pins [dict get $role_mid_pins "$region $role"]
      lassign [[[$block findInst [lindex [split [lindex $pins 0] /] 0]] findITerm A] getAvgXY] found x y
      set stages 0
      while {[role_mean $names $role] < 0 && $stages < 12} {
        if {![trial_stage $pins clk_edge_trim_${region}_${role}_[expr {$stages + 1}] $x $y \
          [list apply {{names role} {role_worst $names $role}} $names $role]]} {
          break
        }
        incr stages
      }
      puts [format "clock region %d: %d trim stages ahead of the %s registers, mean skew %+.1f ps" $region $stages \
        [expr {$role eq "in" ? "launching" : "capturing"}] [role_mean $names $role]]
      incr count $stages
    }
  }
  lappend root_delays $count
}
set trim_cells $gate_trim_cells
# common stages
# The branch registers lie well ahead of the registers on the region trees, and would pull the mean
# clock arrival, from which the port budgets count, away from the port registers. Each region's
# gates and branch root therefore get stages of their own, ahead of both, until the branch
# registers' mean comes within half a stage of the mean of the others. Both sides of every boundary
# path share these stages, so the boundary balance holds.
set common_delays {}
if {$boundary_branch} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set tree_pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]] ||
        [dict exists $branch_registers [$inst getName]]} {
      continue
    }
    set pin [clock_pin_of $inst]
    if {[$pin getNet] ne "NULL" && [under_clk $pin]} {
      lappend tree_pins [$inst getName]/[[$pin getMTerm] getName]
    }
  }
  set tree_mean [dict get [arrival $tree_pins] ss]
  for {set region 0} {$region < $region_count} {incr region} {
    set pins {}
    foreach entry [dict get $branch_pins $region] {
      set pin [lindex $entry 0]
      lappend pins [[$pin getInst] getName]/[[$pin getMTerm] getName]
    }
    set branch_mean [dict get [arrival $pins] ss]
    set stages [expr {max(0, int(round(($tree_mean - $branch_mean) / $step_estimate)))}]
    # the loads of the regional root that lead to the gates and to the branch root
    set region_net [$block findNet [lindex $region_nets $region]]
    set loads {}
    foreach name [concat [dict get $region_gate_pins $region] [list clk_edge_root_$region/A]] {
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      while {[$iterm getNet] ne $region_net} {
        set driver [driver_of [$iterm getNet]]
        if {$driver eq "NULL"} {
          error "$name does not hang on [$region_net getName]"
        }
        set iterm [lindex [signal_inputs [$driver getInst]] 0]
      }
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set loads [lsort -unique $loads]
    lassign [[[$block findInst clk_tree_region_$region] findITerm Y] getAvgXY] found x y
    for {set stage 1} {$stage <= $stages} {incr stage} {
      insert_buffer -load_pins $loads -buffer_cell $::env(CLOCK_ROOT_BUFFER) -location [list [um $x] [um $y]] \
        -buffer_name clk_edge_common_${region}_$stage -net_name clk_edge_common_${region}_$stage
    }
    lappend common_delays $stages
    puts [format "clock region %d: branch registers %.1f ps against %.1f ps for the tree registers at SS, %d common\
      stages" $region $branch_mean $tree_mean $stages]
  }
  estimate_parasitics -placement
}
detailed_placement
set skews [boundary_skews]
puts "boundary skew after $tree_delays delay stages at each register tree, [join $gate_delays +] at the\
  gates and [join $root_delays +] at the branch roots, regions 0 to 3:"
report_skews $skews

proc pin_arrival_ss {iterm} {
  return [dict get [arrival [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]] ss]
}

# port registers
# Port budgets count from the mean clock arrival, and the registers at the ports must lie near it.
# A leaf whose port registers come more than ARRAY_PORT_SKEW_PS before the mean is delayed by whole
# buffers. Late leaves are only reported: feeding them from higher up the tree through buffers of
# their own loaded the upper nets with long wires and made them later still.
proc port_registers {} {
  global block
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {clk ring_clk scan_en} || [$bterm getNet] eq "NULL"} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master isSequential]} {
          lappend found $inst
          continue
        }
        foreach other [$inst getITerms] {
          if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc port_leaves {registers} {
  set leaves [dict create]
  foreach inst $registers {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [clock_pin_of $inst]
    if {[$pin getNet] eq "NULL" || ![on_clock_port [$pin getNet] clk]} {
      continue
    }
    set driver [driver_of [$pin getNet]]
    if {$driver ne "NULL" && ![string match clk_edge_* [[$driver getInst] getName]]} {
      dict lappend leaves [[$driver getInst] getName] [$inst getName]/[[$pin getMTerm] getName]
    }
  }
  return $leaves
}

set port_leaf_map [port_leaves [port_registers]]
set port_limit $::env(ARRAY_PORT_SKEW_PS)
set port_delays 0
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set mean [mean_clock_arrival clk ss]
  set early {}
  dict for {key pins} $port_leaf_map {
    set late [expr {[dict get [arrival $pins] ss] - $mean}]
    if {$late < -$port_limit} {
      lappend early [list $key $late]
    }
  }
  set moved 0
  foreach entry $early {
    lassign $entry key late
    set input [lindex [signal_inputs [$block findInst $key]] 0]
    lassign [$input getAvgXY] found x y
    set stages [expr {max(1, int(round(-$late / $branch_step)))}]
    for {set stage 1} {$stage <= $stages} {incr stage} {
      incr port_delays
      insert_buffer -load_pins [list $key/[[$input getMTerm] getName]] -buffer_cell $::env(ARRAY_CLOCK_DELAY_CELL) \
        -location [list [um $x] [um $y]] -buffer_name clk_port_delay_$port_delays -net_name clk_port_delay_$port_delays
    }
    incr moved
  }
  puts [format "port registers, round %d: %d leaves moved, mean arrival %.1f ps at SS" $round $moved $mean]
  if {!$moved} {
    break
  }
}
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max
set mean [mean_clock_arrival clk ss]
set offsets {}
dict for {key pins} $port_leaf_map {
  foreach pin $pins {
    lappend offsets [expr {[dict get [arrival [list $pin]] ss] - $mean}]
  }
}
puts [format "%d port registers from %+.1f to %+.1f ps of the mean at SS, %d delay buffers" \
  [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $port_delays]

# SRAMs on the register tree
# Each SRAM clock pin gets a buffer of its own near the pin, fed from the ungated clk tree above the
# nearest register at the level that clocks the SRAM ARRAY_SRAM_LEAD_PS ahead of the earliest
# register that drives its inputs. The SRAM inputs need 50 ps of hold and its outputs change 200 ps
# after the edge, so the early clock saves several hold buffers on every input and costs the read
# paths nothing. An SRAM clock pin is a large load, and two of them on one leaf slowed its edge to
# 640 ps.
set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set pin [clock_pin_of $inst]
  if {[dict exists $branch_registers [$inst getName]]} {
    continue
  }
  if {[$pin getNet] ne "NULL" && [on_clock_port [$pin getNet] clk]} {
    lassign [$pin getAvgXY] found x y
    lappend leaves [list $x $y $pin]
  }
}
estimate_parasitics -placement
sta::worst_slack_cmd max
set sram_lead $::env(ARRAY_SRAM_LEAD_PS)
set sram_index 0
foreach iterm $waiting_srams {
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y pin
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $pin]
    }
  }
  set register_pin [lindex $best 1]
  set earliest [pin_arrival_ss $register_pin]
  foreach input [signal_inputs [$iterm getInst]] {
    set register [register_behind $input]
    if {$register ne "NULL"} {
      set earliest [expr {min($earliest, [pin_arrival_ss [clock_pin_of $register]])}]
    }
  }
  set target [expr {$earliest - $sram_lead - $step_estimate}]
  set feed [$register_pin getNet]
  set levels 0
  while {[set driver [driver_of $feed]] ne "NULL"} {
    set input [lindex [signal_inputs [$driver getInst]] 0]
    set feed [$input getNet]
    incr levels
    if {[pin_arrival_ss $input] <= $target} {
      break
    }
  }
  set sram [[$iterm getInst] getName]
  set box [[$iterm getInst] getBBox]
  set outside [expr {$halo + [$buffer_master getWidth]}]
  set x [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $outside : [$box xMax] + $outside}]
  set net [clock_buffer clk_sram_[incr sram_index] $x $y $feed]
  $iterm connect $net
  puts [format "%s/clk buffered from %s, %d levels above %s, for %.1f ps at SS" $sram [$feed getName] $levels \
    [[$register_pin getInst] getName] $target]
}
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach iterm $waiting_srams {
  puts [format "%s/clk at %.1f ps at SS" [[$iterm getInst] getName] [pin_arrival_ss $iterm]]
}

# timing with the built tree
# The constraints are read again so that the port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair skips a net that case analysis holds constant, so scan_en is set free for it.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(ARRAY_SETUP_MARGIN_PS) -skip_last_gasp -repair_tns 100
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(ARRAY_HOLD_MARGIN_PS) -max_buffer_percent 60
estimate_parasitics -placement
mend_scan_hold $::env(ARRAY_HOLD_MARGIN_PS) $::env(ARRAY_HOLD_BUFFER) $::env(ARRAY_HOLD_STEP_PS) hold_scan_tree
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
set rpt $out/clock.rpt
tee -file $rpt {report_clock_skew -digits 1}
tee -file $rpt -append {report_clock_latency -digits 1}
set report [open $rpt a]
puts $report "\nboundary skew, mean boundary register arrival against the tile's flops"
dict for {name corners} [boundary_skews] {
  puts $report [format "  %-10s ss %+6.1f ps  ff %+6.1f ps" $name [dict get $corners ss] [dict get $corners ff]]
}
puts $report "register trees delayed by $tree_delays and gates by [join $gate_delays +] x $delay_cell,\
  branch roots by [join $root_delays +] stages, regions 0 to 3"
close $report
tee -file $out/timing.rpt {report_worst_slack -max -digits 1}
tee -file $out/timing.rpt -append {report_tns -digits 1}
tee -file $out/timing.rpt -append {report_worst_slack -min -digits 1}
tee -file $out/timing.rpt -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
foreach corner {ss ff} {
  tee -file $out/timing.rpt -append "report_checks -path_delay max -corner $corner -group_path_count 3 -digits 1"
  tee -file $out/timing.rpt -append "report_checks -path_delay min -corner $corner -group_path_count 3 -digits 1"
}

write_db $out/fea_array.odb
