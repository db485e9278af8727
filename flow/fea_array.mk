# fea_array, the top level

ARRAY_BUILD := build/fea_array
ARRAY_DESIGN := designs/fea_array.json
ARRAY_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ARRAY_DESIGN)'))['files']))")
ARRAY_SDC := constraints/fea_array.func.sdc

# The tile is hardened separately and read as its abstract and timing view.
ARRAY_TILE_VIEWS ?= $(TILE_BUILD)/views
ARRAY_TILE_LEF := $(ARRAY_TILE_VIEWS)/fea_tile.lef
ARRAY_TILE_LIB_SS := $(ARRAY_TILE_VIEWS)/fea_tile_ss.lib
ARRAY_TILE_LIB_FF := $(ARRAY_TILE_VIEWS)/fea_tile_ff.lib

ARRAY_SRAMS := fakeram_256x64 fakeram7_64x256
ARRAY_SRAM_LEFS := $(foreach sram,$(ARRAY_SRAMS),$(LEF_DIR)/$(sram).lef)
ARRAY_SRAM_LIBS := $(foreach sram,$(ARRAY_SRAMS),$(LIB_DIR)/$(sram).lib)

# synthesis
ARRAY_BLACKBOXES := fea_tile $(ARRAY_SRAMS)

# floorplan
ARRAY_CHANNEL_UM := 5.0
ARRAY_PIN_CHANNEL_UM := 10.0
ARRAY_SHARED_PIN_CHANNEL_UM := 20.0
ARRAY_HALO_UM := 2.0
# pins keep this far from the M6 supply straps at the die edges
ARRAY_PIN_STRAP_CLEARANCE_UM := 0.2
ARRAY_MAX_ROUTING_LAYER := M7
ARRAY_MAX_SUPPLY_LAYER := M9

# clock tree and repair
# The SLVT gate clocks a tile about 19 ps earlier at SS and 8 ps at FF than the RVT one, which
# leaves the boundary branches less to make up (run record "Boundary branches at both levels").
ARRAY_TILE_GATE_CELL := ICGx4_ASAP7_75t_SL
# The specification asks for 10 ps of setup and hold slack at sign-off. The ECOs of array-route-4
# aimed at 10 ps of hold and 5 ps of setup on the extracted wires, and the sign-off read 8.9 and
# 4.2 ps, so repair and both ECOs aim at 15 ps.
ARRAY_HOLD_MARGIN_PS := 15
ARRAY_SETUP_MARGIN_PS := 15
# more hold margin on paths across a tile edge, which the tile's view reads optimistically
ARRAY_TILE_HOLD_MARGIN_PS := 10
# SRAM data inputs met hold by exactly the margin at global routing and missed it by 25 ps on the
# extracted layout, so their paths are repaired with this much more.
ARRAY_SRAM_HOLD_MARGIN_PS := 40
# share of the slew and capacitance limits that repair at global routing keeps free
ARRAY_SLEW_MARGIN_PCT := 25
# a BUFx2 delays a scan input by about 11 ps at FF
ARRAY_HOLD_BUFFER := BUFx2_ASAP7_75t_R
ARRAY_HOLD_STEP_PS := 10

# global routing
# Share of each layer's tracks that global routing keeps free for the detailed router. Without it
# the spine routed globally with no overflow, and the detailed router still left 16,503 violations
# after its first pass.
ARRAY_LAYER_ADJUSTMENT := M2 0.4 M3 0.3 M4 0.2 M5 0.1 M6 0.1

# detailed routing, index of the router's last pass
# The router stops earlier once it is clean.
ARRAY_ROUTE_END_ITER := 19
# The ECO's router starts from the routed layout and stops once it is clean. Capped at four
# passes, it left one M2 short of a hold buffer in clean-2, which the sign-off's routing and LVS
# checks failed; it now has the routing stage's cap.
ARRAY_ECO_END_ITER := 19
# sessions of the ECO's router, each started again after a pin without access point
ARRAY_ECO_ROUTE_ATTEMPTS := 6
# the setup ECO aims this far above zero on the extracted wires
ARRAY_SETUP_ECO_MARGIN_PS := 15
# drives a long wire in place of a gate that is over its capacitance limit on the routed layout
ARRAY_ECO_DRIVE_BUFFER := BUFx6f_ASAP7_75t_R
ARRAY_GATE_SPAN_UM := 60
ARRAY_SRAM_LEAD_PS := 70
ARRAY_PORT_SKEW_PS := 15
# weaker buffers tried in place of a BUFx12 ahead of the tile gates
ARRAY_CLOCK_TRIM_BUFFERS := BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L
# Branches, leaves and port registers that come early are delayed by chains of this cell. On the
# top of the first clean sign-off run these chains were 1,405 BUFx12 and took 9.6 mW of the 24.4 mW
# of idle cell power; timed with their cells changed to BUFx2 in place, the clock network took
# 8.0 mW less. A BUFx2 stage that drives the next took 17 ps at SS there, against 21 ps for a BUFx12.
ARRAY_CLOCK_DELAY_CELL := BUFx2_ASAP7_75t_L
ARRAY_CLOCK_DELAY_STEP_PS := 18
# boundary branches (plan of early boundary registers): with ARRAY_BOUNDARY_BRANCH = 1, the default,
# each clock region's boundary registers hang on a branch of their own from the regional root,
# balanced against the tile's boundary registers, which the tile then clocks from a branch of its
# own too (TILE_BOUNDARY_BRANCH = 1). With 0 the top builds the structure of clean-5.
ARRAY_BOUNDARY_BRANCH := 1
ARRAY_BRANCH_ROOT := BUFx16f_ASAP7_75t_SL
ARRAY_BRANCH_LEAF := BUFx12f_ASAP7_75t_SL
ARRAY_BRANCH_GROUP := 8
ARRAY_BRANCH_SPAN_UM := 30
ARRAY_BRANCH_MIDS := 4
ARRAY_BRANCH_DEPTH := 6
ARRAY_BRANCH_DELAY_CELL := BUFx2_ASAP7_75t_SL
ARRAY_BRANCH_DELAY_STEP_PS := 10
ARRAY_BRANCH_TRIM_BUFFERS := BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL \
  BUFx12_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R
ARRAY_TILE_BOUNDARY_SS := $(ARRAY_TILE_VIEWS)/fea_tile_boundary_ss.rpt
ARRAY_TILE_BOUNDARY_FF := $(ARRAY_TILE_VIEWS)/fea_tile_boundary_ff.rpt
ARRAY_BRANCH_SETTINGS := ARRAY_BRANCH_ROOT ARRAY_BRANCH_LEAF ARRAY_BRANCH_GROUP ARRAY_BRANCH_SPAN_UM ARRAY_BRANCH_MIDS ARRAY_BRANCH_DEPTH \
  ARRAY_BRANCH_TRIM_BUFFERS ARRAY_BRANCH_DELAY_CELL ARRAY_BRANCH_DELAY_STEP_PS
export ARRAY_BOUNDARY_BRANCH ARRAY_BRANCH_ROOT ARRAY_BRANCH_LEAF ARRAY_BRANCH_GROUP ARRAY_BRANCH_SPAN_UM ARRAY_BRANCH_MIDS ARRAY_BRANCH_DEPTH \
  ARRAY_BRANCH_TRIM_BUFFERS ARRAY_BRANCH_DELAY_CELL ARRAY_BRANCH_DELAY_STEP_PS \
  ARRAY_TILE_BOUNDARY_SS ARRAY_TILE_BOUNDARY_FF
# The ECO balances the branches again on the extracted wires (boundary_eco.tcl, eco_skew.tcl): its
# first pass brings each leaf into a window this far ahead of its tiles' boundary registers, which
# the second pass then closes by threshold flavours alone; common stages ahead of a region's gates
# and branch root are counted at ARRAY_ECO_COMMON_STEP_PS each.
# ARRAY_ECO_BOUNDARY = 1 turns both passes on. It is off by default: its development run on the
# routed layout of clean-6 (run record "Boundary balance on the extracted wires") read more boundary
# skew than clean-6, and no clean run has built it.
ARRAY_ECO_BOUNDARY := 0
ARRAY_ECO_SKEW_WINDOW_SS_PS := 5
ARRAY_ECO_SKEW_WINDOW_FF_PS := 3
ARRAY_ECO_COMMON_STEP_PS := 25
# Both passes judge a leaf by its distance from its tiles' boundary registers plus the derate's
# share: ARRAY_ECO_DERATE_GAP of the tile side below the split, from the gap between hold and setup
# skew of clean-6's pairs (run record "Sixth clean sign-off run"). Leaves whose sum stays over
# ARRAY_ECO_SKEW_GOAL_PS are listed in the log.
ARRAY_ECO_DERATE_GAP := 0.13
ARRAY_ECO_SKEW_GOAL_PS := 25
ARRAY_ECO_SKEW_SETTINGS := ARRAY_ECO_SKEW_WINDOW_SS_PS ARRAY_ECO_SKEW_WINDOW_FF_PS ARRAY_ECO_COMMON_STEP_PS \
  ARRAY_ECO_DERATE_GAP ARRAY_ECO_SKEW_GOAL_PS ARRAY_BRANCH_DELAY_CELL CLOCK_ROOT_BUFFER
export ARRAY_ECO_BOUNDARY ARRAY_ECO_SKEW_WINDOW_SS_PS ARRAY_ECO_SKEW_WINDOW_FF_PS ARRAY_ECO_COMMON_STEP_PS ARRAY_ECO_DERATE_GAP \
  ARRAY_ECO_SKEW_GOAL_PS

# power grid
ARRAY_BUMP_PITCH_UM := 50.0
ARRAY_BUMP_SIZE_UM := 16.0

# placement and scan
ARRAY_PLACE_DENSITY := 0.60
ARRAY_SCAN_CHAINS := clk {16 17 18 19 20} ring_clk {21}
ARRAY_SCAN_MAX_LENGTH := 2000
ARRAY_SCAN_SCRIPTS := flow/common/scan_replace.tcl flow/common/scan_stitch.tcl

ARRAY_SESSION_SETTINGS := PLATFORM_DIR LIBS_SS THREADS ARRAY_TILE_LIB_SS ARRAY_SRAM_LIBS
ARRAY_SYNTH_SETTINGS := ARRAY_RTL ARRAY_BLACKBOXES ARRAY_SRAM_LIBS LIBS_SS SEQ_LIB_SS ABC_LIBS ABC_DELAY_PS \
  ABC_DRIVER ABC_LOAD_FF DONT_USE TIE_HIGH TIE_LOW PORT_BUFFER
ARRAY_FLOORPLAN_SETTINGS := $(ARRAY_SESSION_SETTINGS) TECH_LEF CELL_LEFS ARRAY_SRAM_LEFS ARRAY_TILE_LEF SITE \
  TAP_CELL TAP_DISTANCE_UM ARRAY_CHANNEL_UM ARRAY_PIN_CHANNEL_UM ARRAY_SHARED_PIN_CHANNEL_UM ARRAY_HALO_UM \
  ARRAY_PIN_STRAP_CLEARANCE_UM
ARRAY_PDN_SETTINGS := $(ARRAY_SESSION_SETTINGS) ARRAY_BUMP_PITCH_UM ARRAY_BUMP_SIZE_UM
ARRAY_PLACE_SETTINGS := $(ARRAY_SESSION_SETTINGS) DONT_USE MIN_ROUTING_LAYER ARRAY_MAX_ROUTING_LAYER \
  MIN_CLOCK_LAYER ARRAY_PLACE_DENSITY ARRAY_SCAN_CHAINS ARRAY_SCAN_MAX_LENGTH PORT_BUFFER \
  ARRAY_PIN_STRAP_CLEARANCE_UM
ARRAY_CORNER_SETTINGS := $(ARRAY_SESSION_SETTINGS) LIBS_FF ARRAY_TILE_LIB_FF
ARRAY_ROUTE_SETTINGS := $(ARRAY_CORNER_SETTINGS) DONT_USE MIN_ROUTING_LAYER ARRAY_MAX_ROUTING_LAYER \
  MIN_CLOCK_LAYER ARRAY_HOLD_MARGIN_PS ARRAY_HOLD_BUFFER ARRAY_HOLD_STEP_PS ARRAY_LAYER_ADJUSTMENT \
  ARRAY_SRAM_HOLD_MARGIN_PS ARRAY_SLEW_MARGIN_PCT CLOCK_ROOT_BUFFER ARRAY_SETUP_MARGIN_PS ARRAY_TILE_HOLD_MARGIN_PS
ARRAY_CTS_SETTINGS := $(ARRAY_CORNER_SETTINGS) DONT_USE MIN_ROUTING_LAYER ARRAY_MAX_ROUTING_LAYER MIN_CLOCK_LAYER \
  CLOCK_ROOT_BUFFER CLOCK_BUFFERS CLOCK_GATE_CELL ARRAY_TILE_GATE_CELL ARRAY_HALO_UM \
  ARRAY_HOLD_MARGIN_PS ARRAY_GATE_SPAN_UM ARRAY_SRAM_LEAD_PS ARRAY_PORT_SKEW_PS ARRAY_HOLD_BUFFER ARRAY_HOLD_STEP_PS \
  ARRAY_SETUP_MARGIN_PS ARRAY_CLOCK_TRIM_BUFFERS ARRAY_CLOCK_DELAY_CELL ARRAY_CLOCK_DELAY_STEP_PS \
  ARRAY_BOUNDARY_BRANCH $(if $(filter 1,$(ARRAY_BOUNDARY_BRANCH)),$(ARRAY_BRANCH_SETTINGS))
export ARRAY_RTL ARRAY_TILE_LEF ARRAY_TILE_LIB_SS ARRAY_TILE_LIB_FF ARRAY_SRAM_LEFS ARRAY_SRAM_LIBS ARRAY_BLACKBOXES
export ARRAY_SETUP_MARGIN_PS ARRAY_TILE_HOLD_MARGIN_PS ARRAY_CLOCK_TRIM_BUFFERS ARRAY_CLOCK_DELAY_CELL ARRAY_CLOCK_DELAY_STEP_PS
export ARRAY_CHANNEL_UM ARRAY_PIN_CHANNEL_UM ARRAY_SHARED_PIN_CHANNEL_UM ARRAY_HALO_UM ARRAY_PIN_STRAP_CLEARANCE_UM
export ARRAY_SETUP_ECO_MARGIN_PS ARRAY_SLEW_MARGIN_PCT ARRAY_ROUTE_END_ITER ARRAY_ECO_END_ITER ARRAY_ECO_ROUTE_ATTEMPTS ARRAY_ECO_DRIVE_BUFFER ARRAY_LAYER_ADJUSTMENT ARRAY_SRAM_HOLD_MARGIN_PS ARRAY_TILE_GATE_CELL ARRAY_HOLD_MARGIN_PS ARRAY_HOLD_BUFFER ARRAY_HOLD_STEP_PS ARRAY_GATE_SPAN_UM ARRAY_SRAM_LEAD_PS ARRAY_PORT_SKEW_PS ARRAY_MAX_ROUTING_LAYER ARRAY_MAX_SUPPLY_LAYER ARRAY_BUMP_PITCH_UM ARRAY_BUMP_SIZE_UM ARRAY_PLACE_DENSITY

array_env := BUILD_DIR=$(ARRAY_BUILD) SDC=$(ARRAY_SDC) SCAN_CHAINS='$(ARRAY_SCAN_CHAINS)' \
  SCAN_MAX_LENGTH=$(ARRAY_SCAN_MAX_LENGTH)

# stages
$(eval $(call content_stamp,$(ARRAY_BUILD)/synth/inputs.sha,\
  $(ARRAY_DESIGN) $(ARRAY_RTL) flow/fea_array/synth.tcl,$(ARRAY_SYNTH_SETTINGS)))
$(ARRAY_BUILD)/synth/fea_array.v: $(ARRAY_BUILD)/synth/inputs.sha
	$(call yosys,$(ARRAY_BUILD)/synth/synth.log,flow/fea_array/synth.tcl,$(array_env))

$(eval $(call content_stamp,$(ARRAY_BUILD)/floorplan/inputs.sha,\
  $(ARRAY_BUILD)/synth/fea_array.v $(ARRAY_TILE_LEF) $(ARRAY_TILE_LIB_SS) flow/fea_array/floorplan.tcl \
  flow/fea_array/pins.tcl $(ARRAY_SCAN_SCRIPTS) $(TILE_COMMON),$(ARRAY_FLOORPLAN_SETTINGS)))
$(ARRAY_BUILD)/floorplan/fea_array.odb: $(ARRAY_BUILD)/floorplan/inputs.sha
	$(call openroad,$(ARRAY_BUILD)/floorplan/floorplan.log,flow/fea_array/floorplan.tcl,$(array_env))

$(eval $(call content_stamp,$(ARRAY_BUILD)/pdn/inputs.sha,\
  $(ARRAY_BUILD)/floorplan/fea_array.odb flow/fea_array/pdn.tcl $(TILE_COMMON),$(ARRAY_PDN_SETTINGS)))
$(ARRAY_BUILD)/pdn/fea_array.odb: $(ARRAY_BUILD)/pdn/inputs.sha
	$(call openroad,$(ARRAY_BUILD)/pdn/pdn.log,flow/fea_array/pdn.tcl,$(array_env))
$(ARRAY_BUILD)/pdn/fea_array.bumps.toml: $(ARRAY_BUILD)/pdn/fea_array.odb

# The sign-off configuration includes a committed copy of the bump feed points, which must equal
# the ones that the grid stage writes.
ARRAY_BUMPS := signoff/fea_array.bumps.toml
$(ARRAY_BUILD)/pdn/bumps.check: $(ARRAY_BUILD)/pdn/fea_array.bumps.toml $(ARRAY_BUMPS)
	@cmp -s $^ || { echo "failed: $(ARRAY_BUMPS) differs from $<; run make array-bumps and commit it"; exit 1; }
	@echo "$(ARRAY_BUMPS) equals the grid's bump feeds" | tee $@
.PHONY: array-bumps
array-bumps: $(ARRAY_BUILD)/pdn/fea_array.bumps.toml
	cp $< $(ARRAY_BUMPS)

$(eval $(call content_stamp,$(ARRAY_BUILD)/place/inputs.sha,\
  $(ARRAY_BUILD)/pdn/fea_array.odb flow/fea_array/place.tcl flow/fea_array/pins.tcl $(ARRAY_SDC) \
  $(ARRAY_SCAN_SCRIPTS) $(TILE_COMMON),$(ARRAY_PLACE_SETTINGS)))
$(ARRAY_BUILD)/place/fea_array.odb: $(ARRAY_BUILD)/place/inputs.sha
	$(call openroad,$(ARRAY_BUILD)/place/place.log,flow/fea_array/place.tcl,$(array_env))

$(eval $(call content_stamp,$(ARRAY_BUILD)/report/inputs.sha,\
  $(ARRAY_BUILD)/place/fea_array.odb flow/fea_array/report.tcl $(ARRAY_SDC) $(TILE_COMMON),\
  $(ARRAY_SESSION_SETTINGS)))
$(ARRAY_BUILD)/report/timing.rpt: $(ARRAY_BUILD)/report/inputs.sha
	$(call openroad,$(ARRAY_BUILD)/report/report.log,flow/fea_array/report.tcl,$(array_env))

$(eval $(call content_stamp,$(ARRAY_BUILD)/cts/inputs.sha,\
  $(ARRAY_BUILD)/place/fea_array.odb $(ARRAY_TILE_LIB_FF) flow/fea_array/cts.tcl flow/fea_array/corners.tcl \
  flow/common/hold_mend.tcl \
  $(if $(filter 1,$(ARRAY_BOUNDARY_BRANCH)),$(ARRAY_TILE_BOUNDARY_SS) $(ARRAY_TILE_BOUNDARY_FF)) \
  $(ARRAY_SDC) $(TILE_COMMON),$(ARRAY_CTS_SETTINGS)))
$(ARRAY_BUILD)/cts/fea_array.odb: $(ARRAY_BUILD)/cts/inputs.sha
	$(call openroad,$(ARRAY_BUILD)/cts/cts.log,flow/fea_array/cts.tcl,$(array_env))

$(eval $(call content_stamp,$(ARRAY_BUILD)/global_route/inputs.sha,\
  $(ARRAY_BUILD)/cts/fea_array.odb flow/fea_array/global_route.tcl flow/fea_array/corners.tcl $(ARRAY_SDC) \
  flow/common/hold_mend.tcl flow/fea_array/clock_halves.tcl flow/fea_array/tile_edges.tcl \
  $(TILE_COMMON),$(ARRAY_ROUTE_SETTINGS)))
$(ARRAY_BUILD)/global_route/fea_array.odb: $(ARRAY_BUILD)/global_route/inputs.sha
	$(call openroad,$(ARRAY_BUILD)/global_route/global_route.log,flow/fea_array/global_route.tcl,$(array_env))

$(eval $(call content_stamp,$(ARRAY_BUILD)/route/inputs.sha,\
  $(ARRAY_BUILD)/global_route/fea_array.odb flow/fea_array/route.tcl $(TILE_COMMON),$(ARRAY_ROUTE_SETTINGS) \
  ARRAY_ROUTE_END_ITER))
$(ARRAY_BUILD)/route/fea_array.odb: $(ARRAY_BUILD)/route/inputs.sha
	$(call openroad,$(ARRAY_BUILD)/route/route.log,flow/fea_array/route.tcl,$(array_env))

# ECO on the routed layout: hold buffers from its extracted timing, placed and routed alone
$(ARRAY_BUILD)/route/fea_array.spef: $(ARRAY_BUILD)/route/fea_array.odb flow/fea_array/extract.tcl
	$(call openroad,$(ARRAY_BUILD)/route/extract.log,flow/fea_array/extract.tcl,$(array_env) EXTRACT_STAGE=route)

$(eval $(call content_stamp,$(ARRAY_BUILD)/eco/inputs.sha,\
  $(ARRAY_BUILD)/route/fea_array.odb $(ARRAY_BUILD)/route/fea_array.spef flow/fea_array/eco.tcl \
  flow/fea_array/eco_route.tcl flow/fea_array/eco_common.tcl \
  flow/fea_array/corners.tcl flow/fea_array/clock_halves.tcl flow/fea_array/tile_edges.tcl $(ARRAY_SDC) $(TILE_COMMON) \
  $(if $(filter 11,$(ARRAY_BOUNDARY_BRANCH)$(ARRAY_ECO_BOUNDARY)),flow/fea_array/boundary_eco.tcl $(ARRAY_TILE_BOUNDARY_SS) $(ARRAY_TILE_BOUNDARY_FF)),\
  $(ARRAY_ROUTE_SETTINGS) ARRAY_ECO_END_ITER ARRAY_ECO_DRIVE_BUFFER ARRAY_ECO_ROUTE_ATTEMPTS ARRAY_BOUNDARY_BRANCH \
  ARRAY_ECO_BOUNDARY $(if $(filter 11,$(ARRAY_BOUNDARY_BRANCH)$(ARRAY_ECO_BOUNDARY)),$(ARRAY_ECO_SKEW_SETTINGS))))
# The edits end with global routing (eco/placed.odb, guides included); the router then runs in
# sessions of its own. One that stops on DRT-1231, a pin without access point, is started again
# with that pin listed in eco/access_pins.txt, whose net then loses its wires and is routed anew
# (see eco_route.tcl). Any other failure, a pin seen twice, or running out of attempts fails the
# stage.
$(ARRAY_BUILD)/eco/fea_array.odb: $(ARRAY_BUILD)/eco/inputs.sha
	$(call openroad,$(ARRAY_BUILD)/eco/eco.log,flow/fea_array/eco.tcl,$(array_env))
	@rm -f $(ARRAY_BUILD)/eco/access_pins.txt
	@for attempt in $$(seq 1 $(ARRAY_ECO_ROUTE_ATTEMPTS)); do \
	  log=$(ARRAY_BUILD)/eco/route_$$attempt.log; \
	  echo "openroad flow/fea_array/eco_route.tcl > $$log"; \
	  if env $(array_env) /usr/bin/time -f '%e s, %M kB' -o $$log.time \
	    openroad -no_init -no_splash -exit -threads $(THREADS) flow/fea_array/eco_route.tcl > $$log 2>&1; then \
	    if grep '\[WARNING STA-' $$log; then echo "failed: timer warnings in $$log"; exit 1; fi; \
	    echo "  done in $$(cat $$log.time)"; exit 0; \
	  fi; \
	  pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $$log | head -n 1); \
	  if [ -z "$$pin" ]; then tail -n 30 $$log; echo "failed: flow/fea_array/eco_route.tcl, see $$log"; exit 1; fi; \
	  if [ -f $(ARRAY_BUILD)/eco/access_pins.txt ] && grep -qxF -- "$$pin" $(ARRAY_BUILD)/eco/access_pins.txt; then \
	    echo "failed: pin $$pin has no access point again, see $$log"; exit 1; fi; \
	  printf '%s\n' "$$pin" >> $(ARRAY_BUILD)/eco/access_pins.txt; \
	  echo "  stopped on pin $$pin without access point: its net is routed again"; \
	done; \
	echo "failed: the ECO's router stopped on pins without access point $(ARRAY_ECO_ROUTE_ATTEMPTS) times"; exit 1

# setup ECO on the layout after the hold ECO: cell sizes alone, on its extracted wires
$(ARRAY_BUILD)/eco/fea_array.spef: $(ARRAY_BUILD)/eco/fea_array.odb flow/fea_array/extract.tcl
	$(call openroad,$(ARRAY_BUILD)/eco/extract.log,flow/fea_array/extract.tcl,$(array_env) EXTRACT_STAGE=eco)

# second pass of the boundary balance: threshold flavours of the branch's clock cells, found on the
# extracted wires at both corners and made by eco_setup.tcl; without branches or without
# ARRAY_ECO_BOUNDARY the list is empty
$(eval $(call content_stamp,$(ARRAY_BUILD)/eco_skew/inputs.sha,\
  $(ARRAY_BUILD)/eco/fea_array.odb $(ARRAY_BUILD)/eco/fea_array.spef flow/fea_array/eco_skew.tcl flow/fea_array/eco_common.tcl \
  flow/fea_array/corners.tcl $(ARRAY_SDC) $(TILE_COMMON) \
  $(if $(filter 11,$(ARRAY_BOUNDARY_BRANCH)$(ARRAY_ECO_BOUNDARY)),$(ARRAY_TILE_BOUNDARY_SS) $(ARRAY_TILE_BOUNDARY_FF)),\
  $(ARRAY_ROUTE_SETTINGS) ARRAY_BOUNDARY_BRANCH ARRAY_ECO_BOUNDARY \
  $(if $(filter 11,$(ARRAY_BOUNDARY_BRANCH)$(ARRAY_ECO_BOUNDARY)),$(ARRAY_ECO_SKEW_SETTINGS))))
$(ARRAY_BUILD)/eco_skew/clock_swaps.txt: $(ARRAY_BUILD)/eco_skew/inputs.sha
ifeq ($(ARRAY_BOUNDARY_BRANCH)$(ARRAY_ECO_BOUNDARY),11)
	$(call openroad,$(ARRAY_BUILD)/eco_skew/eco_skew.log,flow/fea_array/eco_skew.tcl,$(array_env))
else
	@mkdir -p $(ARRAY_BUILD)/eco_skew && : > $@
endif

$(eval $(call content_stamp,$(ARRAY_BUILD)/eco_setup/inputs.sha,\
  $(ARRAY_BUILD)/eco/fea_array.odb $(ARRAY_BUILD)/eco/fea_array.spef $(ARRAY_BUILD)/eco_skew/clock_swaps.txt \
  flow/fea_array/eco_setup.tcl flow/fea_array/eco_setup_apply.tcl flow/fea_array/eco_common.tcl \
  flow/fea_array/corners.tcl $(ARRAY_SDC) $(TILE_COMMON),$(ARRAY_ROUTE_SETTINGS) ARRAY_ECO_END_ITER \
  ARRAY_SETUP_ECO_MARGIN_PS))
$(ARRAY_BUILD)/eco_setup/fea_array.odb: $(ARRAY_BUILD)/eco_setup/inputs.sha
	$(call openroad,$(ARRAY_BUILD)/eco_setup/eco_setup.log,flow/fea_array/eco_setup.tcl,$(array_env))
	$(call openroad,$(ARRAY_BUILD)/eco_setup/apply.log,flow/fea_array/eco_setup_apply.tcl,$(array_env))

$(eval $(call content_stamp,$(ARRAY_BUILD)/final/inputs.sha,\
  $(ARRAY_BUILD)/eco_setup/fea_array.odb flow/fea_array/finish.tcl $(TILE_COMMON),$(ARRAY_SESSION_SETTINGS) FILL_CELLS TAP_CELL))
$(ARRAY_BUILD)/final/fea_array.odb: $(ARRAY_BUILD)/final/inputs.sha
	$(call openroad,$(ARRAY_BUILD)/final/finish.log,flow/fea_array/finish.tcl,$(array_env))
$(ARRAY_BUILD)/final/fea_array.def $(ARRAY_BUILD)/final/fea_array.v: $(ARRAY_BUILD)/final/fea_array.odb

# stream, with the tile's own layout and the kit's cells
# The final database is named as well as its DEF: the DEF's rule has no recipe, and a make run that
# rebuilt the database left the GDS of the run before.
# The kit has no layout of either SRAM, so both stay black boxes in the GDS.
ARRAY_TILE_GDS ?= $(TILE_BUILD)/final/fea_tile.gds
$(ARRAY_BUILD)/final/fea_array.gds: $(ARRAY_BUILD)/final/fea_array.def $(ARRAY_BUILD)/final/fea_array.odb $(ARRAY_TILE_GDS) flow/fea_array/stream.py
	$(PYTHON_KLAYOUT) flow/fea_array/stream.py $< $@ --top fea_array --technology $(LAYOUT_TECHNOLOGY) \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(ARRAY_SRAM_LEFS) $(ARRAY_TILE_LEF)) \
	  $(addprefix --gds ,$(CELL_GDS) $(ARRAY_TILE_GDS)) --black-box '$(subst $() ,|,$(ARRAY_SRAMS))' \
	  > $(ARRAY_BUILD)/final/stream.log 2>&1 || { cat $(ARRAY_BUILD)/final/stream.log; exit 1; }
	@tail -n 2 $(ARRAY_BUILD)/final/stream.log

# timing on extracted wires, one session for each mode and corner
$(ARRAY_BUILD)/final/fea_array.spef: $(ARRAY_BUILD)/final/fea_array.odb flow/fea_array/extract.tcl
	$(call openroad,$(ARRAY_BUILD)/final/extract.log,flow/fea_array/extract.tcl,$(array_env))

ARRAY_TIMING_REPORTS := $(foreach mode,func shift,$(foreach corner,ss ff,$(ARRAY_BUILD)/final_report/$(mode)_$(corner)/timing.rpt))
$(ARRAY_BUILD)/final_report/%/timing.rpt: $(ARRAY_BUILD)/final/fea_array.spef flow/fea_array/timing.tcl \
  constraints/fea_array.func.sdc constraints/fea_array.shift.sdc $(TILE_COMMON)
	$(call openroad,$(ARRAY_BUILD)/final_report/$*.log,flow/fea_array/timing.tcl,\
	  $(array_env) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(call upper,$(word 2,$(subst _, ,$*))))

$(ARRAY_BUILD)/final_report/drc.rpt: $(ARRAY_BUILD)/eco_setup/fea_array.odb
	@mkdir -p $(@D)
	@echo "router violations: $$(grep -c '^violation type' $(ARRAY_BUILD)/route/drc.rpt) after routing," \
	  "$$(grep -c '^violation type' $(ARRAY_BUILD)/eco/drc.rpt) after the ECO," \
	  "none routed by the setup ECO, which swaps masters within their footprints" | tee $@

$(ARRAY_BUILD)/final/fea_array.png: $(ARRAY_BUILD)/final/fea_array.def $(ARRAY_BUILD)/final/fea_array.odb scripts/layout_image.py
	$(PYTHON_KLAYOUT) scripts/layout_image.py $< $@ \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(ARRAY_SRAM_LEFS) $(ARRAY_TILE_LEF)) --layers $(LAYER_COLOURS) \
	  --technology $(LAYOUT_TECHNOLOGY) --show "M7 drawing" --show "M8 drawing" --show "M4 pin" --show "M3 pin" \
	  --show "prBoundary"

# floorplan targets of both levels
$(ARRAY_BUILD)/report/floorplan.rpt: $(ARRAY_BUILD)/place/fea_array.odb $(TILE_BUILD)/place/fea_tile.odb \
  $(TILE_BUILD)/floorplan/fea_tile.odb scripts/check_floorplan.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_floorplan.py --top $(ARRAY_BUILD)/place/fea_array.odb \
	  --tile $(TILE_BUILD)/place/fea_tile.odb --tile-floorplan $(TILE_BUILD)/floorplan/fea_tile.odb \
	  --tile-utilization $(TILE_UTILIZATION) --tile-aspect $(TILE_ASPECT) \
	  --tile-max-layer $(MAX_ROUTING_LAYER) --top-max-layer $(ARRAY_MAX_ROUTING_LAYER) \
	  --top-supply-layer $(ARRAY_MAX_SUPPLY_LAYER) --channel $(ARRAY_CHANNEL_UM) --halo $(ARRAY_HALO_UM) \
	  > $@.next || { cat $@.next; rm -f $@.next; exit 1; }
	@mv $@.next $@
	@cat $@

# targets
.PHONY: array array-synth array-floorplan array-place array-report array-check array-ci array-early
.PHONY: array-cts array-global-route array-route array-eco array-eco-setup array-final array-gds array-final-report
array-synth: $(ARRAY_BUILD)/synth/fea_array.v
array-floorplan: $(ARRAY_BUILD)/pdn/fea_array.odb $(ARRAY_BUILD)/pdn/bumps.check
array-place: $(ARRAY_BUILD)/place/fea_array.odb $(ARRAY_BUILD)/pdn/bumps.check
array-report: $(ARRAY_BUILD)/report/timing.rpt
array-cts: $(ARRAY_BUILD)/cts/fea_array.odb
array-global-route: $(ARRAY_BUILD)/global_route/fea_array.odb
array-route: $(ARRAY_BUILD)/route/fea_array.odb
array-eco: $(ARRAY_BUILD)/eco/fea_array.odb
array-eco-setup: $(ARRAY_BUILD)/eco_setup/fea_array.odb
array-final: $(ARRAY_BUILD)/final/fea_array.odb
array-gds: $(ARRAY_BUILD)/final/fea_array.gds $(ARRAY_BUILD)/pdn/bumps.check
array-final-report: $(ARRAY_TIMING_REPORTS) $(ARRAY_BUILD)/final_report/drc.rpt $(ARRAY_BUILD)/final/fea_array.png
array-check: $(ARRAY_BUILD)/report/floorplan.rpt
array: array-report array-check

# CI: through placement of the top, with the floorplan targets of both levels
array-ci: $(ARRAY_BUILD)/report/floorplan.rpt

array-early: $(ARRAY_BUILD)/place/fea_array.odb
	signoff run signoff/fea_array.toml -j $(THREADS) --early $< --out $(ARRAY_BUILD)/early

LEVELS += array
CI_TARGETS += array-ci array-early
