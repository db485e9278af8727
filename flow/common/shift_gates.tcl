# clock gates in scan shift
# OpenSTA passes no edge through an ICG whose SE is held at 1, so in shift every register behind
# a gate would go untimed. The shift case is put on the scan flops' SE pins instead, and the gates'
# SE pins are left free. Every gate is open in shift, so the clocks are the same.
proc hold_shift_at_flops {} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == SE"]
}
