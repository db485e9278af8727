.DEFAULT_GOAL := all
SHELL := /bin/bash

# Each level's file adds its main target to LEVELS and its CI targets to CI_TARGETS.
include flow/common/platform.mk
include flow/common/stages.mk
include flow/fea_tile.mk
-include flow/fea_array.mk
include flow/handoff.mk
include tests/tests.mk
include tests/scan/scan.mk
include scripts/analysis.mk

.PHONY: all ci clean-tile ci-function ci-function-array ci-function-tile ci-model ci-floorplan ci-array-early
all: $(LEVELS)

# the test command: sign-off's function checks (coverage among them), the model, the project's own
# simulations, the tile through global placement, early sign-off of both
# levels and the floorplan targets
CI_BUILD := build/ci
ci: ci-function ci-model latency xcheck tile-ci tile-early ci-array-early ci-floorplan

ci-function: ci-function-array ci-function-tile

ci-function-array:
	signoff lock
	signoff run signoff/fea_array.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/fea_array

ci-function-tile:
	signoff run signoff/fea_tile.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/fea_tile

ci-model:
	$(PYTHON) -m unittest model/test_fea_model.py
	$(PYTHON) model/fea_model.py --self-test --case tests/cases/model_cleanup.json --case tests/cases/model_switch.json
	$(PYTHON) tests/flat_timing/test_parser.py
	$(PYTHON) tests/handoff/test_readback.py

# CI stops the tile before routing, so the top reads views of the tile after its clock tree
CI_TILE_VIEWS := $(CI_BUILD)/tile_views
$(CI_TILE_VIEWS)/fea_tile_%.lib: $(TILE_BUILD)/cts/fea_tile.odb flow/fea_tile/trial_views.tcl $(TILE_SDC)
	$(call openroad,$(CI_TILE_VIEWS)/views_$*.log,flow/fea_tile/trial_views.tcl,$(tile_env) CORNER=$(call upper,$*) VIEWS_DIR=$(CI_TILE_VIEWS))
$(CI_TILE_VIEWS)/fea_tile.lef: $(CI_TILE_VIEWS)/fea_tile_ss.lib
CI_TILE_VIEW_FILES := $(CI_TILE_VIEWS)/fea_tile.lef $(foreach c,ss tt ff,$(CI_TILE_VIEWS)/fea_tile_$(c).lib)

# the top is held to its floorplan before placement, the tile after global placement
ci-floorplan: $(CI_TILE_VIEW_FILES) $(TILE_BUILD)/global_place/fea_tile.odb $(TILE_BUILD)/floorplan/fea_tile.odb
	$(MAKE) ARRAY_TILE_VIEWS=$(CI_TILE_VIEWS) $(ARRAY_BUILD)/pdn/fea_array.odb $(ARRAY_BUILD)/pdn/bumps.check
	$(PYTHON) scripts/check_floorplan.py --top $(ARRAY_BUILD)/pdn/fea_array.odb \
	  --tile $(TILE_BUILD)/global_place/fea_tile.odb --tile-floorplan $(TILE_BUILD)/floorplan/fea_tile.odb \
	  --tile-utilization $(TILE_UTILIZATION) --tile-aspect $(TILE_ASPECT) \
	  --tile-max-layer $(MAX_ROUTING_LAYER) --top-max-layer $(ARRAY_MAX_ROUTING_LAYER) \
	  --top-supply-layer $(ARRAY_MAX_SUPPLY_LAYER) --channel $(ARRAY_CHANNEL_UM) --halo $(ARRAY_HALO_UM)

ci-array-early: $(ARRAY_BUILD)/synth/fea_array.v $(CI_TILE_VIEW_FILES)
	signoff run signoff/fea_array.toml -j $(THREADS) -D tile_views=$(CI_TILE_VIEWS) --early $< --out $(CI_BUILD)/fea_array.early

clean-tile:
	rm -rf $(TILE_BUILD)

# sign-off of both levels from a clean checkout
# The tile is built to GDS with its routed views first, since the top reads them. The sign-off
# command then runs on the tile while the top is built to GDS and the hand-off files of both levels
# are written. Once the top is built, its sign-off and the project's own measurements run side by
# side, SIGNOFF_JOBS steps at a time, on the same databases. Every step runs even when another
# fails (make -k); a step whose inputs failed to build is listed as not run.
# build/signoff/summary.rpt lists each step's outcome, and the target fails at the end if any step
# failed or did not run.
SIGNOFF_DIR := build/signoff
SIGNOFF_STEP_DIR := $(SIGNOFF_DIR)/steps
SIGNOFF_JOBS ?= 4
# the longest steps first, so that they start first
SIGNOFF_STEPS := signoff-tile signoff-array idle-power-gate flat-timing scan-shift-array scan-shift-tile \
  idle-power slvt-final ir-maps latency xcheck array-check handoff-check
# steps that read the top's final database, netlist or hand-off files
SIGNOFF_ARRAY_STEPS := $(filter-out signoff-tile scan-shift-tile latency xcheck,$(SIGNOFF_STEPS))
# the scan shift runs take the final netlists, with their hold buffers, and the stitched chains
SIGNOFF_FINAL_NETLISTS := SCAN_TILE_NETLIST=$(TILE_BUILD)/final/fea_tile.v SCAN_ARRAY_NETLIST=$(ARRAY_BUILD)/final/fea_array.v
SIGNOFF_RESULTS := $(addprefix $(SIGNOFF_STEP_DIR)/,$(addsuffix .result,$(SIGNOFF_STEPS)))
.PHONY: signoff signoff-build signoff-tile signoff-array
signoff-build:
	$(MAKE) tile
	$(MAKE) array-gds array-final-report
	$(MAKE) handoff

# SIGNOFF_RECORD=1 writes each level's main figures into runs/signoff.csv, as the closing run of a
# release does; without it the run compares its figures with that file.
SIGNOFF_RECORD ?=
signoff-tile:
	signoff run signoff/fea_tile.toml -j $(THREADS) $(if $(SIGNOFF_RECORD),--record)

signoff-array:
	signoff run signoff/fea_array.toml -j $(THREADS) $(if $(SIGNOFF_RECORD),--record)

# the top's build, a step of its own: the top's steps wait for it
$(SIGNOFF_STEP_DIR)/array.built:
	@echo "building the top and the hand-off files (log $(SIGNOFF_DIR)/build-array.log)"
	$(MAKE) --no-print-directory array-gds array-final-report handoff > $(SIGNOFF_DIR)/build-array.log 2>&1
	@touch $@

$(addprefix $(SIGNOFF_STEP_DIR)/,$(addsuffix .result,$(SIGNOFF_ARRAY_STEPS))): $(SIGNOFF_STEP_DIR)/array.built
# the top's level check reads the tile's sign-off run, and the IR maps read the ir output of both
$(SIGNOFF_STEP_DIR)/signoff-array.result: $(SIGNOFF_STEP_DIR)/signoff-tile.result
$(SIGNOFF_STEP_DIR)/ir-maps.result: $(SIGNOFF_STEP_DIR)/signoff-tile.result $(SIGNOFF_STEP_DIR)/signoff-array.result

$(SIGNOFF_RESULTS): $(SIGNOFF_STEP_DIR)/%.result:
	@echo "start $* $$(date -u +%H:%M:%S)"
	@if $(MAKE) --no-print-directory $* $(SIGNOFF_FINAL_NETLISTS) > $(SIGNOFF_DIR)/$*.log 2>&1; \
	  then echo pass > $@; else echo FAIL > $@; fi
	@echo "$$(cat $@) $* $$(date -u +%H:%M:%S)"

signoff:
	@rm -rf $(SIGNOFF_STEP_DIR) $(SIGNOFF_DIR)/summary.rpt
	@mkdir -p $(SIGNOFF_STEP_DIR)
	$(MAKE) tile
	-$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) $(SIGNOFF_RESULTS)
	@failed=0; \
	if [ -e $(SIGNOFF_STEP_DIR)/array.built ]; then echo "pass build of the top (log $(SIGNOFF_DIR)/build-array.log)"; \
	else echo "FAIL build of the top (log $(SIGNOFF_DIR)/build-array.log)"; failed=1; fi | tee -a $(SIGNOFF_DIR)/summary.rpt; \
	for step in $(SIGNOFF_STEPS); do \
	  result=$$(cat $(SIGNOFF_STEP_DIR)/$$step.result 2> /dev/null || echo "FAIL (not run)"); \
	  case "$$result" in pass) ;; *) failed=1 ;; esac; \
	  echo "$$result $$step (log $(SIGNOFF_DIR)/$$step.log)" | tee -a $(SIGNOFF_DIR)/summary.rpt; \
	done; \
	grep -h '^SIGNOFF' $(SIGNOFF_DIR)/signoff-tile.log $(SIGNOFF_DIR)/signoff-array.log | tee -a $(SIGNOFF_DIR)/summary.rpt; \
	[ -e $(SIGNOFF_STEP_DIR)/array.built ] || failed=1; \
	exit $$failed
