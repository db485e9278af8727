source flow/common/session.tcl
set build $::env(BUILD_DIR)

read_db $build/pdn/fea_tile.odb
read_corner SS
read_constraints $::env(SDC)
set_layer_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE)

# ABC's buffers are sized for a wireload guess. The placer's timing mode buffers afresh.
remove_buffers

# port buffers
# Each port gets a buffer of its own next to the pin, so that the tile presents one known load and
# drive to the top. scan_en is under case analysis here and is buffered by the scan stage.
buffer_ports -inputs -outputs
require_constrained

# timing-driven global placement
global_placement -timing_driven -density $::env(TILE_PLACE_DENSITY)
estimate_parasitics -placement
tee -file $build/global_place/timing.rpt {report_worst_slack -max -digits 1}
tee -file $build/global_place/timing.rpt -append {report_tns -digits 1}

# scan chains, stitched by location
source flow/common/scan_stitch.tcl

# legal placement
detailed_placement
check_placement -verbose

write_db $build/global_place/fea_tile.odb
