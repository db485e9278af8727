# clock pins that check hold across a tile edge: the tiles' clk pins, which check the tile inputs in
# the tile's view, and the registers that a tile output reaches through logic
proc tile_edge_clock_pins {} {
  set block [ord::get_db_block]
  set tiles {}
  set nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fea_tile"} {
      continue
    }
    lappend tiles $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  if {[llength $tiles] != 8} {
    error "expected 8 tiles, found [llength $tiles]"
  }
  set seen [dict create]
  set registers [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        dict set registers [$inst getName] 1
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  set pins {}
  foreach tile $tiles {
    lappend pins [get_pins [$tile getName]/clk]
  }
  foreach name [dict keys $registers] {
    lappend pins [get_pins $name/CLK]
  }
  return $pins
}
