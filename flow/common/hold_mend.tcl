# hold mending at scan inputs
# repair_timing -hold stops with misses left where the launching register's output also feeds a
# setup-critical path (RSZ-0064). A scan input's own setup is never critical, so each scan input
# that still misses hold gets delay buffers right ahead of it, enough for the margin at the fast
# corner.
proc mend_scan_hold {margin_ps buffer_cell step_ps prefix} {
  set mended 0
  set buffers 0
  set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin_ps]
  foreach end $ends {
    set pin [get_full_name [$end pin]]
    if {![string match */SI $pin]} {
      continue
    }
    set slack_ps [expr {[$end slack] * 1e12}]
    set stages [expr {int(ceil(($margin_ps - $slack_ps) / $step_ps))}]
    set iterm [sta::sta_to_db_pin [$end pin]]
    lassign [$iterm getAvgXY] found x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    for {set stage 0} {$stage < $stages} {incr stage} {
      incr buffers
      insert_buffer -load_pins [list $pin] -buffer_cell $buffer_cell \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${prefix}_$buffers -net_name ${prefix}_$buffers
    }
    incr mended
  }
  puts "hold mending: $buffers buffers ahead of $mended scan inputs"
  return $buffers
}
