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
# Both levels are built to GDS, the tile first, since the top reads its routed views and GDS, and
# the hand-off views of both are written. Then the sign-off command runs on each level, every mode and every check, and the project's
# own measurements run on the same databases. Every step runs even when an earlier one fails, and
# the target fails at the end if any did; build/signoff/summary.rpt lists each step's outcome.
SIGNOFF_STEPS := signoff-tile signoff-array slvt-final idle-power idle-power-gate flat-timing ir-maps \
  scan-shift-tile scan-shift-array latency xcheck array-check handoff-check
# the scan shift runs take the final netlists, with their hold buffers, and the stitched chains
SIGNOFF_FINAL_NETLISTS := SCAN_TILE_NETLIST=$(TILE_BUILD)/final/fea_tile.v SCAN_ARRAY_NETLIST=$(ARRAY_BUILD)/final/fea_array.v
.PHONY: signoff signoff-build signoff-tile signoff-array
signoff-build:
	$(MAKE) tile
	$(MAKE) array-gds array-final-report
	$(MAKE) handoff

signoff-tile:
	signoff run signoff/fea_tile.toml -j $(THREADS)

signoff-array:
	signoff run signoff/fea_array.toml -j $(THREADS)

signoff: signoff-build
	@mkdir -p build/signoff
	@rm -f build/signoff/summary.rpt
	@failed=0; for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step $(SIGNOFF_FINAL_NETLISTS) > build/signoff/$$step.log 2>&1; then result=pass; \
	  else result=FAIL; failed=1; fi; \
	  echo "$$result $$step (log build/signoff/$$step.log)" | tee -a build/signoff/summary.rpt; \
	done; \
	grep -h '^SIGNOFF' build/signoff/signoff-tile.log build/signoff/signoff-array.log | tee -a build/signoff/summary.rpt; \
	exit $$failed
