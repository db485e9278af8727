source flow/common/session.tcl
set build $::env(BUILD_DIR)
set out $build/eco
read_db $out/placed.odb
set top_layer $::env(ARRAY_MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer -clock $::env(MIN_CLOCK_LAYER)-$top_layer
set block [ord::get_db_block]

# pins without access point
# The router keeps the wires of the nets that the ECO did not touch. Where such a wire meets a
# pin inside one of the router's boxes while all the pin's access points lie outside it, the
# router stops with DRT-1231 (a pin without access point), in clean-3 on a scan enable pin that
# the ECO had not touched. The stage then starts this session again, with the pin added to
# access_pins.txt: its net loses its wires here and is routed again from its guide.
set file_name $out/access_pins.txt
set cleared 0
if {[file exists $file_name]} {
  set file [open $file_name]
  set pins [split [string trim [read $file]] "\n"]
  close $file
  foreach name $pins {
    if {$name eq ""} {
      continue
    }
    if {[string match PIN/* $name]} {
      set bterm [$block findBTerm [string range $name 4 end]]
      if {$bterm eq "NULL"} {
        error "eco route: no port $name"
      }
      set net [$bterm getNet]
    } else {
      set slash [string last / $name]
      set inst_name [string range $name 0 [expr {$slash - 1}]]
      set term_name [string range $name [expr {$slash + 1}] end]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        # the router prints a name as the database holds it, or without the bus escapes
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "eco route: no instance for pin $name"
      }
      set iterm [$inst findITerm $term_name]
      if {$iterm eq "NULL"} {
        error "eco route: no pin $term_name on [$inst getName]"
      }
      set net [$iterm getNet]
    }
    if {$net eq "NULL"} {
      error "eco route: pin $name is on no net"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    puts "eco route: wires of [$net getName] cleared for pin $name"
  }
}
puts "eco route: $cleared nets cleared for pins without access point"

detailed_route -output_drc $out/drc.rpt -verbose 1 -droute_end_iter $::env(ARRAY_ECO_END_ITER)
# The router's count of what it left, for the log; the final report repeats it and the sign-off's
# routing check judges the layout.
set left 0
set file [open $out/drc.rpt]
while {[gets $file line] >= 0} {
  if {[string match "violation type*" $line]} { incr left }
}
close $file
puts "eco: the router left $left violations"

write_db $out/fea_array.odb
