# fea_tile, the hardened tile

TILE_BUILD := build/fea_tile
TILE_RTL := rtl/fea_pkg.sv rtl/fea_machine.sv rtl/fea_tile.sv
TILE_SDC := constraints/fea_tile.func.sdc

# synthesis
# ABC's delay model has no wires and fixed loads. With a target well below the period it keeps
# the fast carries and comparators of the span stages, for under one percent of area.
TILE_ABC_DELAY_PS := 500
MAX_SLVT_PERCENT := 35

# floorplan
TILE_UTILIZATION := 0.56
TILE_ASPECT := 1.2
TILE_MARGIN_UM := 1.08

# scan
# The chains of each clock port are listed by index. The tile's two chains have no length limit.
TILE_SCAN_CHAINS := clk {0 1}
TILE_SCAN_MAX_LENGTH := 0

# placement
TILE_PLACE_DENSITY := 0.68
TILE_SETUP_MARGIN_PS := 0

# clock tree and routing
# Gates are split until each drives at most 16 registers within 25 um (half perimeter), so that a
# gate's delay matches a leaf buffer's. Leaves of up to 30 registers within 20 um suit the
# register density of about 0.6 per um2.
TILE_GATE_SPAN_UM := 25
TILE_GATE_MIN_FLOPS := 2
TILE_GATE_MAX_FLOPS := 16
TILE_GATE_CELL := ICGx4_ASAP7_75t_R
TILE_CLUSTER_SIZE := 30
TILE_CLUSTER_DIAMETER_UM := 20
# Hold inside the tile reads a few picoseconds worse in flat timing of the array than alone, and
# routing and extraction take more: repaired with a margin of 15 ps at global routing, the tile of
# tile-route-3 and of the first clean sign-off run read +8.1 ps at FF in its sign-off (a scan path),
# and flat timing of array-route-5 +8.7 ps inside a tile. A margin of 22 ps aims at +15 ps alone and
# at least +10 ps flat.
TILE_HOLD_MARGIN_PS := 22

# Short nets crowd M2 and M3 while M4 to M6 stay nearly empty, and detailed routing then spends
# its passes on M2 line-end rules. Global routing keeps more of the lower layers free.
TILE_LAYER_ADJUSTMENT := M2 0.6 M3 0.45 M4 0.2 M5 0.15 M6 0.15

# what each stage reads besides its script and checkpoint
TILE_COMMON := flow/common/session.tcl
SESSION_SETTINGS := PLATFORM_DIR LIBS_SS THREADS
SYNTH_SETTINGS := TILE_RTL LIBS_SS SEQ_LIB_SS ABC_LIBS TILE_ABC_DELAY_PS ABC_DRIVER ABC_LOAD_FF DONT_USE \
  CLOCK_GATE_CELL CLOCK_GATE_MIN_FLOPS TIE_HIGH TIE_LOW PORT_BUFFER
FLOORPLAN_SETTINGS := $(SESSION_SETTINGS) TECH_LEF CELL_LEFS SITE TAP_CELL TAP_DISTANCE_UM \
  TILE_UTILIZATION TILE_ASPECT TILE_MARGIN_UM MIN_ROUTING_LAYER MAX_ROUTING_LAYER
PLACE_SETTINGS := $(SESSION_SETTINGS) DONT_USE MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER \
  TILE_PLACE_DENSITY TILE_SETUP_MARGIN_PS TILE_SCAN_CHAINS TILE_SCAN_MAX_LENGTH PORT_BUFFER
export TILE_RTL
export TILE_UTILIZATION TILE_ASPECT TILE_MARGIN_UM TILE_PLACE_DENSITY TILE_SETUP_MARGIN_PS
export TILE_HOLD_MARGIN_PS TILE_LAYER_ADJUSTMENT
export TILE_GATE_SPAN_UM TILE_GATE_MIN_FLOPS TILE_GATE_MAX_FLOPS TILE_GATE_CELL TILE_CLUSTER_SIZE TILE_CLUSTER_DIAMETER_UM

tile_env := BUILD_DIR=$(TILE_BUILD) SDC=$(TILE_SDC) ABC_DELAY_PS=$(TILE_ABC_DELAY_PS) \
  SCAN_CHAINS='$(TILE_SCAN_CHAINS)' SCAN_MAX_LENGTH=$(TILE_SCAN_MAX_LENGTH)

# stages
$(eval $(call content_stamp,$(TILE_BUILD)/synth/inputs.sha,\
  $(TILE_RTL) flow/fea_tile/synth.tcl,$(SYNTH_SETTINGS)))
$(TILE_BUILD)/synth/fea_tile.v: $(TILE_BUILD)/synth/inputs.sha
	$(call yosys,$(TILE_BUILD)/synth/synth.log,flow/fea_tile/synth.tcl,$(tile_env))

$(TILE_BUILD)/synth/vt.rpt: $(TILE_BUILD)/synth/fea_tile.v scripts/report_vt.py
	$(PYTHON) scripts/report_vt.py $< --max-slvt $(MAX_SLVT_PERCENT) > $@ || { cat $@; rm -f $@; exit 1; }
	@cat $@

$(eval $(call content_stamp,$(TILE_BUILD)/floorplan/inputs.sha,\
  $(TILE_BUILD)/synth/fea_tile.v $(TILE_BUILD)/synth/vt.rpt flow/fea_tile/floorplan.tcl $(TILE_SDC) $(TILE_COMMON) \
  flow/common/scan_replace.tcl,\
  $(FLOORPLAN_SETTINGS)))
$(TILE_BUILD)/floorplan/fea_tile.odb: $(TILE_BUILD)/floorplan/inputs.sha
	$(call openroad,$(TILE_BUILD)/floorplan/floorplan.log,flow/fea_tile/floorplan.tcl,$(tile_env))

$(eval $(call content_stamp,$(TILE_BUILD)/pdn/inputs.sha,\
  $(TILE_BUILD)/floorplan/fea_tile.odb flow/fea_tile/pdn.tcl $(TILE_COMMON),$(SESSION_SETTINGS)))
$(TILE_BUILD)/pdn/fea_tile.odb: $(TILE_BUILD)/pdn/inputs.sha
	$(call openroad,$(TILE_BUILD)/pdn/pdn.log,flow/fea_tile/pdn.tcl,$(tile_env))

$(eval $(call content_stamp,$(TILE_BUILD)/global_place/inputs.sha,\
  $(TILE_BUILD)/pdn/fea_tile.odb flow/fea_tile/global_place.tcl $(TILE_SDC) $(TILE_COMMON) \
  flow/common/scan_stitch.tcl,$(PLACE_SETTINGS)))
$(TILE_BUILD)/global_place/fea_tile.odb: $(TILE_BUILD)/global_place/inputs.sha
	$(call openroad,$(TILE_BUILD)/global_place/global_place.log,flow/fea_tile/global_place.tcl,$(tile_env))

$(eval $(call content_stamp,$(TILE_BUILD)/place/inputs.sha,\
  $(TILE_BUILD)/global_place/fea_tile.odb flow/fea_tile/place.tcl $(TILE_SDC) $(TILE_COMMON),$(PLACE_SETTINGS)))
$(TILE_BUILD)/place/fea_tile.odb: $(TILE_BUILD)/place/inputs.sha
	$(call openroad,$(TILE_BUILD)/place/place.log,flow/fea_tile/place.tcl,$(tile_env))

# boundary branch (plan of early boundary registers)
# With TILE_BOUNDARY_BRANCH = 1, the default, the tree stage clocks the 228 input and output registers from a
# branch of their own: a root buffer at the clk pin, TILE_BOUNDARY_MIDS middle buffers and a leaf
# buffer for each TILE_BOUNDARY_GROUP_SIZE registers in order along the spine edge. In the trial
# "trial_root_sl_mid2" of the run record "Tile boundary branch trial" these values clocked them
# 104 to 113 ps after the tile gate's input at SS.
TILE_BOUNDARY_BRANCH := 1
TILE_BOUNDARY_FLOPS := 228
TILE_BOUNDARY_GROUP_SIZE := 16
TILE_BOUNDARY_LEAF_BUFFER := BUFx12f_ASAP7_75t_SL
TILE_BOUNDARY_MIDS := 2
TILE_BOUNDARY_ROOT := BUFx16f_ASAP7_75t_SL
TILE_BOUNDARY_SETTINGS := TILE_BOUNDARY_FLOPS TILE_BOUNDARY_GROUP_SIZE TILE_BOUNDARY_LEAF_BUFFER TILE_BOUNDARY_MIDS \
  TILE_BOUNDARY_ROOT
export TILE_BOUNDARY_BRANCH TILE_BOUNDARY_FLOPS TILE_BOUNDARY_GROUP_SIZE TILE_BOUNDARY_LEAF_BUFFER TILE_BOUNDARY_MIDS \
  TILE_BOUNDARY_ROOT

# clock tree, with setup and hold repair at both corners
CTS_SETTINGS := $(PLACE_SETTINGS) LIBS_FF CLOCK_ROOT_BUFFER CLOCK_BUFFERS TILE_HOLD_MARGIN_PS \
  TILE_GATE_SPAN_UM TILE_GATE_MIN_FLOPS TILE_GATE_MAX_FLOPS TILE_GATE_CELL TILE_CLUSTER_SIZE TILE_CLUSTER_DIAMETER_UM \
  TILE_BOUNDARY_BRANCH $(if $(filter 1,$(TILE_BOUNDARY_BRANCH)),$(TILE_BOUNDARY_SETTINGS))
$(eval $(call content_stamp,$(TILE_BUILD)/cts/inputs.sha,\
  $(TILE_BUILD)/place/fea_tile.odb flow/fea_tile/cts.tcl flow/common/gate_split.tcl \
  $(if $(filter 1,$(TILE_BOUNDARY_BRANCH)),flow/fea_tile/boundary_branch.tcl) $(TILE_SDC) $(TILE_COMMON),\
  $(CTS_SETTINGS)))
$(TILE_BUILD)/cts/fea_tile.odb: $(TILE_BUILD)/cts/inputs.sha
	$(call openroad,$(TILE_BUILD)/cts/cts.log,flow/fea_tile/cts.tcl,$(tile_env))

$(eval $(call content_stamp,$(TILE_BUILD)/global_route/inputs.sha,\
  $(TILE_BUILD)/cts/fea_tile.odb flow/fea_tile/global_route.tcl $(TILE_SDC) $(TILE_COMMON),\
  $(CTS_SETTINGS) TILE_LAYER_ADJUSTMENT))
$(TILE_BUILD)/global_route/fea_tile.odb: $(TILE_BUILD)/global_route/inputs.sha
	$(call openroad,$(TILE_BUILD)/global_route/global_route.log,flow/fea_tile/global_route.tcl,$(tile_env))
	@grep -A 12 'Final congestion report' $(TILE_BUILD)/global_route/global_route.log | tail -n 13 \
	  > $(TILE_BUILD)/global_route/overflow.rpt
	@cat $(TILE_BUILD)/global_route/overflow.rpt

$(eval $(call content_stamp,$(TILE_BUILD)/route/inputs.sha,\
  $(TILE_BUILD)/global_route/fea_tile.odb flow/fea_tile/route.tcl $(TILE_COMMON),$(SESSION_SETTINGS) \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER))
$(TILE_BUILD)/route/fea_tile.odb: $(TILE_BUILD)/route/inputs.sha
	$(call openroad,$(TILE_BUILD)/route/route.log,flow/fea_tile/route.tcl,$(tile_env))
	@grep 'Number of violations' $(TILE_BUILD)/route/route.log | tail -n 1 | grep -q '= 0\.$$' \
	  || { echo "failed: the router's last pass left violations, see $(TILE_BUILD)/route/route.log"; rm -f $@; exit 1; }

# fill, final database, DEF, netlist and extracted parasitics
$(eval $(call content_stamp,$(TILE_BUILD)/final/inputs.sha,\
  $(TILE_BUILD)/route/fea_tile.odb flow/fea_tile/finish.tcl $(TILE_COMMON),$(SESSION_SETTINGS) FILL_CELLS TAP_CELL))
$(TILE_BUILD)/final/fea_tile.odb: $(TILE_BUILD)/final/inputs.sha
	$(call openroad,$(TILE_BUILD)/final/finish.log,flow/fea_tile/finish.tcl,$(tile_env))
$(TILE_BUILD)/final/fea_tile.def $(TILE_BUILD)/final/fea_tile.v $(TILE_BUILD)/final/fea_tile.spef: \
  $(TILE_BUILD)/final/fea_tile.odb

$(TILE_BUILD)/final/fea_tile.gds: $(TILE_BUILD)/final/fea_tile.def $(TILE_BUILD)/final/fea_tile.odb flow/fea_tile/stream.py
	$(PYTHON_KLAYOUT) flow/fea_tile/stream.py $< $@ --top fea_tile --technology $(LAYOUT_TECHNOLOGY) \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS)) $(addprefix --gds ,$(CELL_GDS)) > $(TILE_BUILD)/final/stream.log 2>&1 \
	  || { cat $(TILE_BUILD)/final/stream.log; exit 1; }
	@tail -n 2 $(TILE_BUILD)/final/stream.log

$(TILE_BUILD)/final/fea_tile.png: $(TILE_BUILD)/final/fea_tile.def $(TILE_BUILD)/final/fea_tile.odb scripts/layout_image.py
	$(PYTHON_KLAYOUT) scripts/layout_image.py $< $@ \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS)) $(addprefix --gds ,$(CELL_GDS)) --layers $(LAYER_COLOURS) \
	  --technology $(LAYOUT_TECHNOLOGY) \
	  --show "well drawing" --show "M2 drawing" --show "M3 drawing" --show "M4 drawing" --show "M5 drawing" \
	  --show "M6 drawing"

# timing views and abstract of the routed tile, one session for each corner
$(eval $(call content_stamp,$(TILE_BUILD)/views/inputs.sha,\
  $(TILE_BUILD)/final/fea_tile.odb $(TILE_BUILD)/final/fea_tile.spef flow/fea_tile/views.tcl \
  flow/fea_tile/boundary_branch.tcl $(TILE_SDC) $(TILE_COMMON),$(SESSION_SETTINGS) LIBS_TT LIBS_FF TILE_BOUNDARY_FLOPS))
$(TILE_BUILD)/views/fea_tile_%.lib: $(TILE_BUILD)/views/inputs.sha
	$(call openroad,$(TILE_BUILD)/views/views_$*.log,flow/fea_tile/views.tcl,$(tile_env) CORNER=$(call upper,$*))
$(TILE_BUILD)/views/fea_tile.lef: $(TILE_BUILD)/views/fea_tile_ss.lib
# clock arrival of the boundary registers, for the array's balance
$(TILE_BUILD)/views/fea_tile_boundary_%.rpt: $(TILE_BUILD)/views/fea_tile_%.lib

TILE_VIEWS := $(TILE_BUILD)/views/fea_tile.lef $(foreach c,ss tt ff,$(TILE_BUILD)/views/fea_tile_$(c).lib)

# reports of the routed tile, one session for each mode and corner
TILE_REPORT_RUNS := func_ss func_ff shift_ss shift_ff
$(eval $(call content_stamp,$(TILE_BUILD)/report/inputs.sha,\
  $(TILE_BUILD)/final/fea_tile.odb $(TILE_BUILD)/final/fea_tile.spef flow/fea_tile/report.tcl \
  constraints/fea_tile.func.sdc constraints/fea_tile.shift.sdc $(TILE_COMMON),$(SESSION_SETTINGS) LIBS_FF))
$(TILE_BUILD)/report/%/groups.rpt: $(TILE_BUILD)/report/inputs.sha
	$(call openroad,$(TILE_BUILD)/report/$*.log,flow/fea_tile/report.tcl,\
	  $(tile_env) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(call upper,$(word 2,$(subst _, ,$*))))

$(TILE_BUILD)/report/vt.rpt: $(TILE_BUILD)/final/fea_tile.v scripts/report_vt.py
	$(PYTHON) scripts/report_vt.py $< --max-slvt $(MAX_SLVT_PERCENT) > $@ || { cat $@; rm -f $@; exit 1; }

$(TILE_BUILD)/report/summary.rpt: $(foreach r,$(TILE_REPORT_RUNS),$(TILE_BUILD)/report/$(r)/groups.rpt) \
  $(TILE_BUILD)/report/vt.rpt $(TILE_BUILD)/final/fea_tile.png
	cat $(TILE_BUILD)/global_route/overflow.rpt $(TILE_BUILD)/route/route.rpt $(TILE_BUILD)/final/area.rpt \
	  $(TILE_BUILD)/report/vt.rpt $(TILE_BUILD)/cts/clock.rpt \
	  $(foreach r,$(TILE_REPORT_RUNS),$(TILE_BUILD)/report/$(r)/groups.rpt $(TILE_BUILD)/report/$(r)/summary.rpt) > $@

# targets
.PHONY: tile tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-views tile-handoff tile-report
.PHONY: tile-ci tile-early
tile-synth: $(TILE_BUILD)/synth/fea_tile.v
tile-floorplan: $(TILE_BUILD)/pdn/fea_tile.odb
tile-place: $(TILE_BUILD)/place/fea_tile.odb
tile-cts: $(TILE_BUILD)/cts/fea_tile.odb
tile-route: $(TILE_BUILD)/route/fea_tile.odb
tile-final: $(TILE_BUILD)/final/fea_tile.odb $(TILE_BUILD)/final/fea_tile.gds
tile-views: $(TILE_VIEWS)
tile-handoff: tile-views tile-final $(TILE_HANDOFF_FILES)
tile-report: $(TILE_BUILD)/report/summary.rpt
tile: tile-handoff tile-report

# CI: through global placement, legalized, with every stage's own checks
tile-ci: $(TILE_BUILD)/global_place/fea_tile.odb

tile-early: $(TILE_BUILD)/global_place/fea_tile.odb
	signoff run signoff/fea_tile.toml -j $(THREADS) --early $< --out $(TILE_BUILD)/early

LEVELS += tile
CI_TARGETS += tile-ci tile-early

# trial of a boundary branch from the plan of early boundary registers, outside the flow: the tree
# stage on the placed tile with the input and output registers on a branch of their own. An empty
# TILE_BOUNDARY_ROOT lets the clk pin drive the leaves; TILE_BOUNDARY_CLK_DRIVER drives clk as the
# array's tile gate does; TILE_BOUNDARY_CENSUS counts the hold misses before repair and stops;
# TILE_BOUNDARY_BASELINE leaves the registers on the main tree. Each trial writes to its own folder.
TILE_BOUNDARY_CLK_DRIVER :=
TILE_BOUNDARY_CENSUS :=
TILE_BOUNDARY_BASELINE :=
TILE_BOUNDARY_TRIAL := boundary_trial
.PHONY: tile-boundary-trial
tile-boundary-trial: $(TILE_BUILD)/place/fea_tile.odb
	$(call openroad,$(TILE_BUILD)/$(TILE_BOUNDARY_TRIAL)/trial.log,flow/fea_tile/boundary_trial.tcl,$(tile_env) \
	  TRIAL_OUT=$(TILE_BUILD)/$(TILE_BOUNDARY_TRIAL) \
	  TILE_BOUNDARY_FLOPS=$(TILE_BOUNDARY_FLOPS) TILE_BOUNDARY_GROUP_SIZE=$(TILE_BOUNDARY_GROUP_SIZE) \
	  TILE_BOUNDARY_LEAF_BUFFER=$(TILE_BOUNDARY_LEAF_BUFFER) TILE_BOUNDARY_MIDS=$(TILE_BOUNDARY_MIDS) \
	  TILE_BOUNDARY_ROOT='$(TILE_BOUNDARY_ROOT)' \
	  $(if $(TILE_BOUNDARY_CLK_DRIVER),TRIAL_CLK_DRIVER=$(TILE_BOUNDARY_CLK_DRIVER)) \
	  $(if $(TILE_BOUNDARY_CENSUS),TRIAL_HOLD_CENSUS=1) $(if $(TILE_BOUNDARY_BASELINE),TRIAL_BASELINE=1))
