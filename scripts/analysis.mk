# project measurements of the targets that sign-off does not judge

ANALYSIS_BUILD := build/analysis
TILE_BUILD ?= build/fea_tile
ARRAY_BUILD ?= build/fea_array
ARRAY_SRAM_LIBS ?= $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_64x256.lib

# final netlists and parasitics of both levels
# Point these at placed exports, with ANALYSIS_STAGE=placed, to measure before routing.
ANALYSIS_STAGE ?= final
TILE_NETLIST ?= $(TILE_BUILD)/final/fea_tile.v
TILE_SPEF ?= $(TILE_BUILD)/final/fea_tile.spef
ARRAY_NETLIST ?= $(ARRAY_BUILD)/final/fea_array.v
ARRAY_SPEF ?= $(ARRAY_BUILD)/final/fea_array.spef
ARRAY_MACROS := fea_tile fakeram_256x64 fakeram7_64x256
MAX_SLVT_PERCENT ?= 35

# idle power
# The bench's own SRAM models replace the kit's, and the kit's cell file gives the tile clock gates.
IDLE_POWER_LIMIT_PCT := 15
IDLE_POWER_MODELS := rtl/sim/fakeram_256x64.sv rtl/sim/fakeram7_64x256.sv
IDLE_POWER_CELL_MODEL := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# idle power from a gate-level run
# The final netlists of both levels run the stream test in Verilator, and the timer reads each
# window's activity as SAIF with the final parasitics. IDLE_POWER_GATE_FLAGS passes options to the
# script, such as --evaluate to judge the logs of the last run again.
IDLE_POWER_GATE_BUILD := $(ANALYSIS_BUILD)/gate_power
IDLE_POWER_GATE_FLAGS ?=

# flat timing
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_MAX_SKEW_PS := 30
FLAT_CLOCKS ?= propagated
# up to four paths from distinct startpoints to each endpoint through the tile ports; the script
# fails if the list reaches this limit
FLAT_PATHS ?= 10000
# FLAT_NOMINAL=1 takes the derate off to measure the clock arrivals alone, in a folder of its own;
# such a run fails on purpose, since it signs nothing off.
FLAT_NOMINAL ?=
# FLAT_FLAGS passes options to the script, such as --evaluate to judge the logs of the last run again.
FLAT_FLAGS ?=
FLAT_OUT := $(ANALYSIS_BUILD)/flat_timing$(if $(FLAT_NOMINAL),_nominal)
# The constraints of each mode and corner are the top's resolved hand-off SDC. Its port budgets count
# from the register that the top's own timing session takes as reference at that corner, as the
# sign-off's do. Read flat, the constraint file would measure the mean clock arrival over the tiles'
# registers as well and count the budgets from another register: on the top of the first clean
# sign-off run, the path from hit_valid to issue_hits[32] read -16.3 ps flat at SS against +3.5 ps at
# the sign-off.
FLAT_SDC ?= $(ARRAY_BUILD)/handoff/fea_array.$(1).{corner_lower}.sdc

# IR maps of the last sign-off runs, at the supply of their typical corner
IR_RUNS ?= build/signoff/fea_tile build/signoff/fea_array
IR_SUPPLY_V := 0.7
IR_SCALE_PCT ?=

.PHONY: idle-power idle-power-gate flat-timing ir-maps slvt-final

idle-power:
	@mkdir -p $(ANALYSIS_BUILD)
	set -o pipefail; $(PYTHON) scripts/idle_power.py --cell-model $(IDLE_POWER_CELL_MODEL) \
	  $(addprefix --model ,$(IDLE_POWER_MODELS)) --top-netlist $(ARRAY_NETLIST) --top-spef $(ARRAY_SPEF) \
	  --tile-netlist $(TILE_NETLIST) --tile-spef $(TILE_SPEF) $(addprefix --lib ,$(LIBS_TT) $(ARRAY_SRAM_LIBS)) \
	  --limit $(IDLE_POWER_LIMIT_PCT) --stage $(ANALYSIS_STAGE) --build $(ANALYSIS_BUILD)/idle_power \
	  | tee $(ANALYSIS_BUILD)/idle_power.rpt

idle-power-gate:
	@mkdir -p $(IDLE_POWER_GATE_BUILD)
	set -o pipefail; $(PYTHON) scripts/idle_power_gate.py $(addprefix --model ,$(IDLE_POWER_MODELS)) \
	  --top-netlist $(ARRAY_NETLIST) --top-spef $(ARRAY_SPEF) --tile-netlist $(TILE_NETLIST) --tile-spef $(TILE_SPEF) \
	  $(addprefix --lib ,$(LIBS_TT)) $(addprefix --macro-lib ,$(ARRAY_SRAM_LIBS)) --limit $(IDLE_POWER_LIMIT_PCT) \
	  --stage $(ANALYSIS_STAGE) --threads $(THREADS) --build $(IDLE_POWER_GATE_BUILD) $(IDLE_POWER_GATE_FLAGS) \
	  | tee $(IDLE_POWER_GATE_BUILD)/idle_power.rpt

flat-timing:
	@mkdir -p $(ANALYSIS_BUILD)
	set -o pipefail; status=0; $(PYTHON) scripts/flat_timing.py --top-netlist $(ARRAY_NETLIST) --top-spef $(ARRAY_SPEF) \
	  --tile-netlist $(TILE_NETLIST) --tile-spef $(TILE_SPEF) \
	  $(foreach mode,$(FLAT_MODES),--mode $(mode)=$(call FLAT_SDC,$(mode))) \
	  $(addprefix --corner ,$(FLAT_CORNERS)) $(addprefix --macro-lib ,$(ARRAY_SRAM_LIBS)) \
	  $(if $(filter ideal,$(FLAT_CLOCKS)),--ideal-clocks) --max-skew-ps $(FLAT_MAX_SKEW_PS) \
	  $(if $(FLAT_NOMINAL),--nominal) --paths $(FLAT_PATHS) $(FLAT_FLAGS) \
	  --stage $(ANALYSIS_STAGE) --out $(FLAT_OUT) | tee $(FLAT_OUT).rpt || status=1; \
	$(PYTHON) scripts/boundary_paths.py $(FLAT_OUT)/*.log > $(FLAT_OUT)_boundary.rpt || status=1; \
	exit $$status

ir-maps:
	@for run in $(IR_RUNS); do \
	  files=$$(ls $$run/ir/*.voltage.csv 2> /dev/null); \
	  if [ -z "$$files" ]; then echo "FAIL ir-maps: no voltage files in $$run/ir"; exit 1; fi; \
	  $(PYTHON) scripts/ir_map.py $$files --supply $(IR_SUPPLY_V) --title $$(basename $$run) \
	    $(if $(IR_SCALE_PCT),--scale-pct $(IR_SCALE_PCT)) --out $(ANALYSIS_BUILD)/ir/$$(basename $$run) || exit 1; \
	done

slvt-final:
	@mkdir -p $(ANALYSIS_BUILD)
	$(PYTHON) scripts/report_vt.py $(TILE_NETLIST) --max-slvt $(MAX_SLVT_PERCENT) > $(ANALYSIS_BUILD)/vt_tile.rpt \
	  || { cat $(ANALYSIS_BUILD)/vt_tile.rpt; exit 1; }
	@cat $(ANALYSIS_BUILD)/vt_tile.rpt
	$(PYTHON) scripts/report_vt.py $(ARRAY_NETLIST) --max-slvt $(MAX_SLVT_PERCENT) $(addprefix --macro ,$(ARRAY_MACROS)) \
	  > $(ANALYSIS_BUILD)/vt_array.rpt || { cat $(ANALYSIS_BUILD)/vt_array.rpt; exit 1; }
	@cat $(ANALYSIS_BUILD)/vt_array.rpt

# floorplan pictures of the final layouts
# They are drawn from placement and pins alone, without wires, so that the supply mesh hides nothing.
PICTURE_DIR := runs/images
FLOORPLAN_IMAGE := $(PYTHON_KLAYOUT) scripts/floorplan_image.py --technology $(LAYOUT_TECHNOLOGY) \
  $(addprefix --skip ,$(FILL_CELLS) $(TAP_CELL)) --group 'clock tree buffers=^(?:clk|delaybuf)'

.PHONY: pictures
pictures: $(PICTURE_DIR)/fea_array_floorplan.png $(PICTURE_DIR)/fea_tile_floorplan.png

$(PICTURE_DIR)/fea_array_floorplan.png: $(ARRAY_BUILD)/final/fea_array.def scripts/floorplan_image.py scripts/ir_map.py
	$(FLOORPLAN_IMAGE) $< $@ $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(ARRAY_SRAM_LEFS) $(ARRAY_TILE_LEF)) \
	  --title 'fea_array final layout' --scale 1.7 --bin 2 --scale-bar 50 --mark 'tile clock gates= ICG' \
	  --macro 'tiles=fea_tile' --macro 'program SRAMs P0-P7=fakeram_256x64' --macro 'feature SRAMs F0-F3=fakeram7_64x256' \
	  --label 'TILE \1=^u_tile_(\d)$$' --label 'P\1=^u_program\.ram\[(\d)\]' --label 'F\1=^u_feature_buffer\.u_ram_(\d)' \
	  --pins 'hit=^hit_' --pins 'ring=^ring_(in|out)_' --pins 'clk, rst=^(clk|ring_clk|rst_n|ring_rst_n)$$' \
	  --pins 'scan=^scan_' --pins 'feat=^feat_'

$(PICTURE_DIR)/fea_tile_floorplan.png: $(TILE_BUILD)/final/fea_tile.def scripts/floorplan_image.py scripts/ir_map.py
	$(FLOORPLAN_IMAGE) $< $@ $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS)) \
	  --title 'fea_tile final layout' --scale 6 --bin 1 --scale-bar 10 --light --mark 'clock gates= ICG' \
	  --group 'input, match and drain registers=^(?:beat_|match_|program_|drain_|end_stage|read_bank)' \
	  --group 'M{} machine registers=^machine\[(\d+)\]\.' \
	  --pins 'beat=^bcast_' --pins 'program=^prog_' --pins 'clk, rst=^(clk|rst_n)$$' \
	  --pins 'drain start, scan=^(drain_start|scan_)' --pins 'drain=^drain_(valid|data)'

# small virus IR maps of one sign-off run for the IR record, named after the run, for example
#   make ir-record-maps IR_RECORD_RUN=build/signoff/fea_array IR_RECORD_NAME=fea_array_ir \
#     IR_RECORD_TAG=signoff_4 IR_RECORD_TITLE=array-signoff-4
# A sign-off run writes its ir output over the last one, so each run's maps are made before the next.
IR_RECORD_PIXELS := 400
IR_RECORD_TITLE ?= $(IR_RECORD_TAG)

.PHONY: ir-record-maps
ir-record-maps:
	@if [ -z "$(IR_RECORD_RUN)" ] || [ -z "$(IR_RECORD_NAME)" ] || [ -z "$(IR_RECORD_TAG)" ]; then \
	  echo "FAIL ir-record-maps: set IR_RECORD_RUN, IR_RECORD_NAME and IR_RECORD_TAG"; exit 1; fi
	$(PYTHON) scripts/ir_map.py $(IR_RECORD_RUN)/ir/VDD.voltage.csv $(IR_RECORD_RUN)/ir/VSS.voltage.csv \
	  --supply $(IR_SUPPLY_V) --title $(IR_RECORD_TITLE) --pixels $(IR_RECORD_PIXELS) \
	  --out $(ANALYSIS_BUILD)/ir_record/$(IR_RECORD_TAG)
	cp $(ANALYSIS_BUILD)/ir_record/$(IR_RECORD_TAG)/VDD.png $(PICTURE_DIR)/$(IR_RECORD_NAME)_vdd_$(IR_RECORD_TAG).png
	cp $(ANALYSIS_BUILD)/ir_record/$(IR_RECORD_TAG)/VSS.png $(PICTURE_DIR)/$(IR_RECORD_NAME)_vss_$(IR_RECORD_TAG).png
