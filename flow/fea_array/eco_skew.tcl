# Boundary balance on the extracted wires, second pass
#
# After the first pass (boundary_eco.tcl, in eco.tcl) and the ECO's routing, each leaf of the
# boundary branches lies in a window just ahead of its tiles' boundary registers. Here, on the
# extracted wires of that layout at SS and FF, each leaf is brought nearer them by the threshold
# flavour of its own buffer and of its delay stages, and each region's two tile gates are brought
# together by the flavour of the earlier one. A change of flavour keeps the cell's footprint and
# pins, so that every wire stays and the extracted wires still hold. This session only finds the
# changes and writes them to clock_swaps.txt; eco_setup.tcl makes them ahead of its own repair.
source flow/common/session.tcl
set build $::env(BUILD_DIR)
set out $build/eco_skew
file mkdir $out
read_db $build/eco/fea_array.odb
source flow/fea_array/corners.tcl
set block [ord::get_db_block]

source flow/fea_array/eco_common.tcl
# Names that end in a bit index are spelt out, as extraction did, so that the SPEF reads back.
set renamed [spell_out_bit_indices $block]
foreach corner {ss ff} {
  read_spef -corner $corner $build/eco/fea_array.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# the same cell in another threshold flavour, or NULL
proc es_flavour {master vt} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem]} {
    return NULL
  }
  set other [[ord::get_db] findMaster $stem$vt]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    return NULL
  }
  return $other
}
set flavours {SL L R}
set latency [dict create ss [tile_boundary_latency $::env(ARRAY_TILE_BOUNDARY_SS)] \
  ff [tile_boundary_latency $::env(ARRAY_TILE_BOUNDARY_FF)]]
set swaps [dict create]
proc es_swap {inst master} {
  global swaps
  set name [$inst getName]
  if {![dict exists $swaps $name]} {
    dict set swaps $name [list [[$inst getMaster] getName] ""]
  }
  $inst swapMaster $master
  dict set swaps $name [list [lindex [dict get $swaps $name] 0] [$master getName]]
}

# regions: the tiles below each region root, found from their gates upwards
set regions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fea_tile"} {
    continue
  }
  set gate [[net_driver [[$inst findITerm clk] getNet]] getInst]
  set net [[$gate findITerm CLK] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "eco skew: no region above [$inst getName]"
    }
    set name [[$driver getInst] getName]
    if {[regexp {^clk_tree_region_(\d+)$} $name -> region] || [regexp {^clk_edge_(?:eco_)?common_(\d+)_} $name -> region]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  dict lappend regions $region [list [$inst getName] $gate]
}

set report [open $out/eco_skew.rpt w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}
set targets [dict create]
set allowances [dict create]
dict for {region tiles} $regions {
  if {[llength $tiles] != 2} {
    error "eco skew: region $region has [llength $tiles] tiles"
  }
  # the two gates
  proc tile_pair {tiles} {
    sta::worst_slack_cmd max
    set values {}
    foreach entry $tiles {
      set one [dict create]
      foreach corner {ss ff} {
        dict set one $corner [clk_arrival_at [lindex $entry 0]/clk $corner]
      }
      lappend values $one
    }
    return $values
  }
  proc pair_gap {values} {
    set worst 0.0
    foreach corner {ss ff} {
      set worst [expr {max($worst, abs([dict get [lindex $values 0] $corner] - [dict get [lindex $values 1] $corner]))}]
    }
    return $worst
  }
  set values [tile_pair $tiles]
  set before [pair_gap $values]
  set early [expr {[dict get [lindex $values 0] ss] < [dict get [lindex $values 1] ss] ? 0 : 1}]
  set gate [lindex [lindex $tiles $early] 1]
  set original [$gate getMaster]
  set best [list $original $before]
  foreach vt $flavours {
    set master [es_flavour $original $vt]
    if {$master eq "NULL" || $master eq $original} {
      continue
    }
    $gate swapMaster $master
    set gap [pair_gap [tile_pair $tiles]]
    if {$gap < [lindex $best 1] - 0.5} {
      set best [list $master $gap]
    }
  }
  $gate swapMaster $original
  if {[lindex $best 0] ne $original} {
    es_swap $gate [lindex $best 0]
  }
  set values [tile_pair $tiles]
  set target [dict create]
  foreach corner {ss ff} {
    dict set target $corner [expr {([dict get [lindex $values 0] $corner] + [dict get [lindex $values 1] $corner]) / 2.0 \
      + [dict get $latency $corner]}]
  }
  dict set targets $region $target
  # the derate's share at each corner, as in the first pass: a part of the tile side below the
  # split, where the branch root's clock path leaves the gates'
  set allowance [dict create]
  foreach corner {ss ff} {
    dict set allowance $corner [expr {$::env(ARRAY_ECO_DERATE_GAP) * \
      ([dict get $target $corner] - [clk_arrival_at clk_edge_root_$region/A $corner])}]
  }
  dict set allowances $region $allowance
  say [format "region %s: tiles %s and %s %.1f ps apart before and %.1f after, %s; boundary registers at %.1f ps at SS and\
    %.1f ps at FF" $region [lindex [lindex $tiles 0] 0] [lindex [lindex $tiles 1] 0] $before [pair_gap $values] \
    [[$gate getMaster] getName] [dict get $target ss] [dict get $target ff]]
}

# leaves
set totals [dict create before {} after {}]
foreach inst [$block getInsts] {
  if {![regexp {^clk_edge_leaf_(\d+)_\d+$} [$inst getName] -> region]} {
    continue
  }
  set target [dict get $targets $region]
  set pins {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential]} {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  set stages {}
  set net [[$inst findITerm A] getNet]
  while {1} {
    set driver [net_driver $net]
    set up [$driver getInst]
    if {![regexp {^clk_edge_(eco_)?delay_} [$up getName]] || [llength [$net getITerms]] != 2} {
      break
    }
    lappend stages $up
    set net [[$up findITerm A] getNet]
  }
  set base [clk_mean_arrival $pins]
  # a leaf's distance from its tiles' boundary registers plus the derate's share, at the worse corner
  proc miss {means target allowance} {
    set worst 0.0
    foreach corner {ss ff} {
      set worst [expr {max($worst, abs([dict get $means $corner] - [dict get $target $corner]) + \
        [dict get $allowance $corner])}]
    }
    return $worst
  }
  set allowance [dict get $allowances $region]
  # the effect of each flavour on the leaf buffer, and on one stage, which stands for all stages
  proc effects {cell pins base} {
    global flavours
    set original [$cell getMaster]
    set found [dict create]
    foreach vt $flavours {
      set master [es_flavour $original $vt]
      if {$master eq "NULL"} {
        continue
      }
      $cell swapMaster $master
      set means [clk_mean_arrival $pins]
      $cell swapMaster $original
      dict set found $vt [list $master [dict create ss [expr {[dict get $means ss] - [dict get $base ss]}] \
        ff [expr {[dict get $means ff] - [dict get $base ff]}]]]
    }
    return $found
  }
  set leaf_effects [effects $inst $pins $base]
  set stage_effects [dict create]
  if {[llength $stages]} {
    set stage_effects [effects [lindex $stages 0] $pins $base]
  }
  # every flavour of the leaf, and every count of stages in each flavour, by the sum of the effects
  set best ""
  dict for {leaf_vt leaf_entry} $leaf_effects {
    set choices [list [list]]
    foreach stage $stages {
      set next {}
      foreach choice $choices {
        dict for {vt entry} $stage_effects {
          # stages are taken in order of flavour, so that each count is tried once
          if {[llength $choice] && [lsearch $flavours $vt] < [lsearch $flavours [lindex $choice end]]} {
            continue
          }
          lappend next [concat $choice [list $vt]]
        }
      }
      set choices $next
    }
    foreach choice $choices {
      set means [dict create]
      foreach corner {ss ff} {
        set value [expr {[dict get $base $corner] + [dict get [lindex $leaf_entry 1] $corner]}]
        foreach vt $choice {
          set value [expr {$value + [dict get [lindex [dict get $stage_effects $vt] 1] $corner]}]
        }
        dict set means $corner $value
      }
      set cost [miss $means $target $allowance]
      if {$best eq "" || $cost < [lindex $best 0] - 0.2} {
        set best [list $cost $leaf_vt $choice]
      }
    }
  }
  lassign $best cost leaf_vt choice
  set master [lindex [dict get $leaf_effects $leaf_vt] 0]
  if {$master ne [$inst getMaster]} {
    es_swap $inst $master
  }
  foreach stage $stages vt $choice {
    set master [es_flavour [$stage getMaster] $vt]
    if {$master ne [$stage getMaster]} {
      es_swap $stage $master
    }
  }
  set after [clk_mean_arrival $pins]
  dict lappend totals before [miss $base $target $allowance]
  dict lappend totals after [miss $after $target $allowance]
  say [format "%s: %d stages, %+.1f ps at SS and %+.1f ps at FF from its tiles' boundary registers before, %+.1f and\
    %+.1f after (%s, stages %s)" [$inst getName] [llength $stages] \
    [expr {[dict get $base ss] - [dict get $target ss]}] [expr {[dict get $base ff] - [dict get $target ff]}] \
    [expr {[dict get $after ss] - [dict get $target ss]}] [expr {[dict get $after ff] - [dict get $target ff]}] \
    [[$inst getMaster] getName] [join $choice /]]
}
foreach key {before after} {
  set values [lsort -real [dict get $totals $key]]
  say [format "leaves' distance from their tiles' boundary registers plus the derate's share, worse corner, %s:\
    median %.1f ps, largest %.1f ps" \
    $key [lindex $values [expr {[llength $values] / 2}]] [lindex $values end]]
}
close $report

set file [open $out/clock_swaps.txt w]
dict for {name entry} $swaps {
  lassign $entry before after
  if {$before eq $after} {
    continue
  }
  if {[dict exists $renamed $name]} {
    set name [dict get $renamed $name]
  }
  puts $file [list $name $before $after]
}
close $file
puts "eco skew: [dict size $swaps] cells change flavour"
