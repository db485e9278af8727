# hand-off views of both levels, from their final databases
# The kit's extraction rules hold one model, so each level hands off one SPEF, which serves every
# corner. The port budgets count from the clock arrival, which differs between corners, so the
# constraints of each mode are written once for each corner.
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
handoff_sdc = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1).$(mode).$(corner).sdc))
handoff_mode = $(word 1,$(subst ., ,$(1)))
handoff_corner = $(call upper,$(word 2,$(subst ., ,$(1))))

# With HANDOFF_READ_ONLY=1 the final files and the tile's views are named by their absolute paths,
# which no rule of the flow makes. The hand-off then rebuilds when they change and never rebuilds
# them, which keeps a signed-off layout as it is.
handoff_source = $(if $(HANDOFF_READ_ONLY),$(abspath $(1)),$(1))
HANDOFF_SCRIPTS := flow/common/handoff_sdc.tcl $(TILE_COMMON)
VIEW_PAIR_SCRIPTS := scripts/timing_views.py flow/common/port_timing.tcl

# tile: the routed views, netlist, SPEF and GDS of the final database
TILE_HANDOFF := $(TILE_BUILD)/handoff
TILE_HANDOFF_SDC := $(call handoff_sdc,fea_tile)
TILE_HANDOFF_FINAL := fea_tile.gds fea_tile.v fea_tile.spef
TILE_HANDOFF_VIEWS := fea_tile.lef $(foreach corner,$(HANDOFF_CORNERS),fea_tile_$(corner).lib)
TILE_HANDOFF_PAIR := $(foreach corner,$(HANDOFF_CORNERS),fea_tile_$(corner)_late.lib fea_tile_$(corner)_early.lib)
TILE_HANDOFF_FILES := $(addprefix $(TILE_HANDOFF)/,$(TILE_HANDOFF_FINAL) $(TILE_HANDOFF_VIEWS) $(TILE_HANDOFF_PAIR) \
  $(TILE_HANDOFF_SDC))

$(addprefix $(TILE_BUILD)/views/,$(TILE_HANDOFF_SDC)): $(TILE_BUILD)/views/fea_tile.%.sdc: \
  $(call handoff_source,$(TILE_BUILD)/final/fea_tile.odb $(TILE_BUILD)/final/fea_tile.spef) \
  constraints/fea_tile.func.sdc constraints/fea_tile.shift.sdc $(HANDOFF_SCRIPTS)
	$(call openroad,$(TILE_BUILD)/views/sdc_$*.log,flow/common/handoff_sdc.tcl,$(tile_env) DESIGN=fea_tile \
	  MODE=$(call handoff_mode,$*) CORNER=$(call handoff_corner,$*) OUT_DIR=$(TILE_BUILD)/views BLOCK_LIBS=)

$(addprefix $(TILE_HANDOFF)/,$(TILE_HANDOFF_FINAL)): $(TILE_HANDOFF)/%: $(call handoff_source,$(TILE_BUILD)/final/%)
	@mkdir -p $(@D)
	cp $< $@
$(addprefix $(TILE_HANDOFF)/,$(TILE_HANDOFF_VIEWS)): $(TILE_HANDOFF)/%: $(call handoff_source,$(TILE_BUILD)/views/%)
	@mkdir -p $(@D)
	cp $< $@
$(addprefix $(TILE_HANDOFF)/,$(TILE_HANDOFF_SDC)): $(TILE_HANDOFF)/%: $(TILE_BUILD)/views/%
	@mkdir -p $(@D)
	cp $< $@

# late and early views of the tile, as for the top below
# The tile's views folder holds the views that the top's build reads, so the pair is written in a
# folder of its own.
TILE_VIEW_PAIR := $(TILE_BUILD)/view_pair
TILE_VIEW_NETLIST := $(call handoff_source,$(TILE_BUILD)/final/fea_tile.v)
TILE_VIEW_SPEF := $(call handoff_source,$(TILE_BUILD)/final/fea_tile.spef)
$(TILE_VIEW_PAIR)/fea_tile_%_late.lib $(TILE_VIEW_PAIR)/fea_tile_%_early.lib: \
  $(call handoff_source,$(TILE_BUILD)/views/fea_tile_%.lib) $(TILE_BUILD)/views/fea_tile.func.%.sdc \
  $(TILE_VIEW_NETLIST) $(TILE_VIEW_SPEF) $(VIEW_PAIR_SCRIPTS)
	$(PYTHON) scripts/timing_views.py --design fea_tile --model $< --netlist $(TILE_VIEW_NETLIST) \
	  --spef $(TILE_VIEW_SPEF) --sdc $(TILE_BUILD)/views/fea_tile.func.$*.sdc --libs '$(LIBS_$(call upper,$*))' \
	  --late $(TILE_VIEW_PAIR)/fea_tile_$*_late.lib --early $(TILE_VIEW_PAIR)/fea_tile_$*_early.lib \
	  --work $(TILE_VIEW_PAIR)/pair_$* --report $(TILE_VIEW_PAIR)/pair_$*.rpt --threads $(THREADS)
$(addprefix $(TILE_HANDOFF)/,$(TILE_HANDOFF_PAIR)): $(TILE_HANDOFF)/%: $(TILE_VIEW_PAIR)/%
	@mkdir -p $(@D)
	cp $< $@

# The abstract comes out of the SS view's session and has no rule of its own, so make sees it change
# only through the view.
$(TILE_HANDOFF)/fea_tile.lef: $(call handoff_source,$(TILE_BUILD)/views/fea_tile_ss.lib)

# top: the same views, written here, with the tiles and SRAMs as the top's own sessions read them
ARRAY_TILE_LIB_TT := $(ARRAY_TILE_VIEWS)/fea_tile_tt.lib
ARRAY_HANDOFF := $(ARRAY_BUILD)/handoff
ARRAY_HANDOFF_SDC := $(call handoff_sdc,fea_array)
ARRAY_HANDOFF_FINAL := fea_array.gds fea_array.v fea_array.spef
ARRAY_HANDOFF_VIEWS := fea_array.lef $(foreach corner,$(HANDOFF_CORNERS),fea_array_$(corner)_late.lib \
  fea_array_$(corner)_early.lib) $(ARRAY_HANDOFF_SDC)
ARRAY_HANDOFF_FILES := $(addprefix $(ARRAY_HANDOFF)/,$(ARRAY_HANDOFF_FINAL) $(ARRAY_HANDOFF_VIEWS))
ARRAY_HANDOFF_INPUTS := $(call handoff_source,$(ARRAY_BUILD)/final/fea_array.odb $(ARRAY_BUILD)/final/fea_array.spef \
  $(foreach corner,SS TT FF,$(ARRAY_TILE_LIB_$(corner)))) $(ARRAY_SRAM_LIBS)
array_handoff_libs = $(ARRAY_SRAM_LIBS) $(ARRAY_TILE_LIB_$(1))

$(addprefix $(ARRAY_BUILD)/views/,$(ARRAY_HANDOFF_SDC)): $(ARRAY_BUILD)/views/fea_array.%.sdc: \
  $(ARRAY_HANDOFF_INPUTS) constraints/fea_array.func.sdc constraints/fea_array.shift.sdc $(HANDOFF_SCRIPTS)
	$(call openroad,$(ARRAY_BUILD)/views/sdc_$*.log,flow/common/handoff_sdc.tcl,$(array_env) DESIGN=fea_array \
	  MODE=$(call handoff_mode,$*) CORNER=$(call handoff_corner,$*) OUT_DIR=$(ARRAY_BUILD)/views \
	  BLOCK_LIBS='$(call array_handoff_libs,$(call handoff_corner,$*))')

# The model writer's views, from the functional constraints without the driving cell on the clock
# ports (fea_array_model_CORNER.sdc), which the functional constraint session writes beside its own
# file.
$(ARRAY_BUILD)/views/fea_array_model_%.lib: $(ARRAY_BUILD)/views/fea_array.func.%.sdc $(ARRAY_HANDOFF_INPUTS) \
  flow/fea_array/views.tcl $(TILE_COMMON)
	$(call openroad,$(ARRAY_BUILD)/views/views_$*.log,flow/fea_array/views.tcl,$(array_env) \
	  CORNER=$(call upper,$*) BLOCK_LIBS='$(call array_handoff_libs,$(call upper,$*))')
$(ARRAY_BUILD)/views/fea_array.lef: $(ARRAY_BUILD)/views/fea_array_model_ss.lib
# make would delete the writer's views as intermediate files once the pairs exist
.PRECIOUS: $(ARRAY_BUILD)/views/fea_array_model_%.lib

# The writer sets the derates aside, gives each clock-to-output arc its late delay alone and folds
# the clock latency into checks that the resets' -ignore_clock_latency bound cannot take out again.
# Its view is therefore moved, arc by arc, onto the extracted netlist's own port timing under the
# hand-off constraints of the corner, as a late view read with -max and an early one read with -min.
ARRAY_VIEW_NETLIST := $(call handoff_source,$(ARRAY_BUILD)/final/fea_array.v)
ARRAY_VIEW_SPEF := $(call handoff_source,$(ARRAY_BUILD)/final/fea_array.spef)
$(ARRAY_BUILD)/views/fea_array_%_late.lib $(ARRAY_BUILD)/views/fea_array_%_early.lib: \
  $(ARRAY_BUILD)/views/fea_array_model_%.lib $(ARRAY_BUILD)/views/fea_array.func.%.sdc $(ARRAY_HANDOFF_INPUTS) \
  $(ARRAY_VIEW_NETLIST) $(VIEW_PAIR_SCRIPTS)
	$(PYTHON) scripts/timing_views.py --design fea_array --model $< --netlist $(ARRAY_VIEW_NETLIST) \
	  --spef $(ARRAY_VIEW_SPEF) --sdc $(ARRAY_BUILD)/views/fea_array.func.$*.sdc --libs '$(LIBS_$(call upper,$*))' \
	  --macro-libs '$(ARRAY_SRAM_LIBS)' --block-libs '$(ARRAY_TILE_LIB_$(call upper,$*))' \
	  --late $(ARRAY_BUILD)/views/fea_array_$*_late.lib --early $(ARRAY_BUILD)/views/fea_array_$*_early.lib \
	  --work $(ARRAY_BUILD)/views/pair_$* --report $(ARRAY_BUILD)/views/pair_$*.rpt --threads $(THREADS)

$(addprefix $(ARRAY_HANDOFF)/,$(ARRAY_HANDOFF_FINAL)): $(ARRAY_HANDOFF)/%: $(call handoff_source,$(ARRAY_BUILD)/final/%)
	@mkdir -p $(@D)
	cp $< $@
$(addprefix $(ARRAY_HANDOFF)/,$(ARRAY_HANDOFF_VIEWS)): $(ARRAY_HANDOFF)/%: $(ARRAY_BUILD)/views/%
	@mkdir -p $(@D)
	cp $< $@
$(ARRAY_HANDOFF)/fea_array.lef: $(ARRAY_BUILD)/views/fea_array_model_ss.lib

# read-back of each corner: the pair of views and the extracted netlist under the hand-off
# constraints, and the netlist under the project's constraints on the final database
# The views may differ from the netlist by 5 ps in the worst slack of a port group, and the plain
# constraints from the project's by the 0.05 ps of their rounding.
HANDOFF_VIEW_TOLERANCE_PS := 5
HANDOFF_SDC_TOLERANCE_PS := 0.1
ARRAY_HANDOFF_CHECK := $(ARRAY_BUILD)/handoff_check
ARRAY_HANDOFF_DB := $(call handoff_source,$(ARRAY_BUILD)/final/fea_array.odb)
$(ARRAY_HANDOFF_CHECK)/readback_%.rpt: $(ARRAY_HANDOFF_FILES) $(TILE_HANDOFF)/fea_tile_%.lib $(ARRAY_HANDOFF_DB) \
  constraints/fea_array.func.sdc scripts/check_handoff.py scripts/handoff_ports.tcl
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_handoff.py --design fea_array --handoff $(ARRAY_HANDOFF) --mode func --corner $* \
	  --libs '$(LIBS_$(call upper,$*))' --macro-libs '$(ARRAY_SRAM_LIBS)' --block-libs $(TILE_HANDOFF)/fea_tile_$*.lib \
	  --hold-cells 'fakeram_256x64 fakeram7_64x256' --hold-derate 1.10 --source-sdc constraints/fea_array.func.sdc \
	  --db $(ARRAY_HANDOFF_DB) --tolerance $(HANDOFF_VIEW_TOLERANCE_PS) --sdc-tolerance $(HANDOFF_SDC_TOLERANCE_PS) \
	  --work $(@D)/$* --report $@.next --threads $(THREADS)
	@mv $@.next $@

# read-back of the tile, the same way
TILE_HANDOFF_CHECK := $(TILE_BUILD)/handoff_check
TILE_HANDOFF_DB := $(call handoff_source,$(TILE_BUILD)/final/fea_tile.odb)
$(TILE_HANDOFF_CHECK)/readback_%.rpt: $(TILE_HANDOFF_FILES) $(TILE_HANDOFF_DB) constraints/fea_tile.func.sdc \
  scripts/check_handoff.py scripts/handoff_ports.tcl
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_handoff.py --design fea_tile --handoff $(TILE_HANDOFF) --mode func --corner $* \
	  --libs '$(LIBS_$(call upper,$*))' --source-sdc constraints/fea_tile.func.sdc --db $(TILE_HANDOFF_DB) \
	  --tolerance $(HANDOFF_VIEW_TOLERANCE_PS) --sdc-tolerance $(HANDOFF_SDC_TOLERANCE_PS) --work $(@D)/$* \
	  --report $@.next --threads $(THREADS)
	@mv $@.next $@

# the hand-off folders hold exactly these files
define handoff_prune
	@for file in $(1)/*; do \
	  case " $(2) " in *" $$file "*) ;; *) echo "removed $$file"; rm -f $$file ;; esac; \
	done
endef

# targets
# tile-handoff also builds the tile's final database and views, through the prerequisites that the
# tile's own file gives it. handoff names the files alone.
.PHONY: handoff array-handoff handoff-check
tile-handoff: $(TILE_HANDOFF_FILES)
	$(call handoff_prune,$(TILE_HANDOFF),$(TILE_HANDOFF_FILES))
array-handoff: $(ARRAY_HANDOFF_FILES)
	$(call handoff_prune,$(ARRAY_HANDOFF),$(ARRAY_HANDOFF_FILES))
handoff: $(TILE_HANDOFF_FILES) $(ARRAY_HANDOFF_FILES)
	$(call handoff_prune,$(TILE_HANDOFF),$(TILE_HANDOFF_FILES))
	$(call handoff_prune,$(ARRAY_HANDOFF),$(ARRAY_HANDOFF_FILES))
handoff-check: $(foreach corner,$(HANDOFF_CORNERS),$(TILE_HANDOFF_CHECK)/readback_$(corner).rpt \
  $(ARRAY_HANDOFF_CHECK)/readback_$(corner).rpt)
