# asap7 views shared by both levels
# Every stage script reads these from the environment. Paths are the kit's own, never copies.

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# liberty of one corner (SS, TT or FF) in the three flavours, LVT first
VT_FLAVOURS := LVT RVT SLVT
corner_libs = $(foreach vt,$(VT_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIBS_SS := $(strip $(call corner_libs,SS))
LIBS_TT := $(strip $(call corner_libs,TT))
LIBS_FF := $(strip $(call corner_libs,FF))

# synthesis maps flops from one file, the first flavour's
SEQ_LIB_SS := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# synthesis defaults
# ABC sees all three flavours and picks by delay, then area. Flops come from LVT alone.
ABC_LIBS := $(LIBS_SS)
ABC_DELAY_PS := 937
ABC_DRIVER := BUFx2_ASAP7_75t_L
ABC_LOAD_FF := 3.9
CLOCK_GATE_MIN_FLOPS := 4

# cells
SITE := asap7sc7p5t
TAP_CELL := TAPCELL_ASAP7_75t_R
FILL_CELLS := $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R
TIE_HIGH := TIEHIx1_ASAP7_75t_L H
TIE_LOW := TIELOx1_ASAP7_75t_L L
PORT_BUFFER := BUFx2_ASAP7_75t_L A Y

# DFFHQx4 has no scan twin, and the x0p* and xp* cells are too weak to place at this pitch.
# Scan flops and clock gates are placed only by their own steps.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* SDF* ICG*

# routing and grid layers of a hardened block
TAP_DISTANCE_UM := 25
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M6
MIN_CLOCK_LAYER := M4

# one value for every tool run, so that runs repeat
THREADS ?= 4

export PLATFORM_DIR TECH_LEF CELL_LEFS CELL_GDS LIBS_SS LIBS_TT LIBS_FF SEQ_LIB_SS
export ABC_LIBS ABC_DELAY_PS ABC_DRIVER ABC_LOAD_FF CLOCK_GATE_MIN_FLOPS
export SITE TAP_CELL FILL_CELLS CLOCK_GATE_CELL TIE_HIGH TIE_LOW PORT_BUFFER DONT_USE
export TAP_DISTANCE_UM MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER THREADS

# analysis scripts; the layout pictures need the klayout module
PYTHON ?= python3
PYTHON_KLAYOUT ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
LAYER_COLOURS := $(PLATFORM_DIR)/KLayout/asap7.lyp
LAYOUT_TECHNOLOGY := $(PLATFORM_DIR)/KLayout/asap7.lyt

# clock tree cells, from the first flavour
CLOCK_ROOT_BUFFER := BUFx12_ASAP7_75t_L
CLOCK_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CLOCK_ROOT_BUFFER CLOCK_BUFFERS

# Synthesis drives ABC through a pipe, and ABC reads its commands through readline. With TERM
# unset, as in a shell started by env -i, both sides once waited on each other for good in the
# tile's first ABC run (three of three tries on this machine); with a terminal type set, none did.
TERM ?= xterm
export TERM
