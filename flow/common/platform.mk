# ==============================================================================
# platform.mk
# ASAP7 views used by every level
# ==============================================================================

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# ------------------------------------------------------------------------------
# Threshold flavours
# ------------------------------------------------------------------------------

# Each flavour as the Liberty file names spell it, then as the cell names end
VT_FLAVOURS  := LVT RVT SLVT
VT_SUFFIX_LVT  := L
VT_SUFFIX_RVT  := R
VT_SUFFIX_SLVT := SL

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------

TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach vt,$(VT_FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(VT_SUFFIX_$(vt))_1x_220121a.lef)
CELL_GDS     := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(VT_SUFFIX_$(vt))_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
MACRO_LEFS   := $(LEF_DIR)/fakeram_256x64.lef \
                $(LEF_DIR)/fakeram7_128x64.lef \
                $(LEF_DIR)/fakeram_256x128.lef

# ------------------------------------------------------------------------------
# Liberty by corner
# ------------------------------------------------------------------------------

# Families and their release tags, as the file names carry them
LIB_FAMILIES := AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120
cell_libs = $(foreach vt,$(VT_FLAVOURS), \
              $(foreach family,$(LIB_FAMILIES), \
                $(LIB_DIR)/asap7sc7p5t_$(word 1,$(subst _, ,$(family)))_$(vt)_$(1)_nldm_$(word 2,$(subst _, ,$(family))).lib.gz) \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

LIBS_SS      := $(call cell_libs,SS)
LIBS_TT      := $(call cell_libs,TT)
LIBS_FF      := $(call cell_libs,FF)

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

SITE         := asap7sc7p5t
TAP_CELL     := TAPCELL_ASAP7_75t_R
TIE_LOW      := TIELOx1_ASAP7_75t_R L
TIE_HIGH     := TIEHIx1_ASAP7_75t_R H
PORT_BUFFER  := BUFx4_ASAP7_75t_R
# Fill of every flavour, since each row segment takes the implant of its
# neighbours
FILL_KINDS   := FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10
FILL_CELLS   := $(foreach vt,$(VT_FLAVOURS),$(addsuffix _ASAP7_75t_$(VT_SUFFIX_$(vt)),$(FILL_KINDS)))

# Fractional-drive cells, whose pins crowd the routes, and flops that no scan
# flop of the kit can replace: those with a Q output or asynchronous pins
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN*

export PLATFORM_DIR TECH_LEF CELL_LEFS CELL_GDS KLAYOUT_TECH MACRO_LEFS LIBS_SS LIBS_TT LIBS_FF
# Cells that the power recovery never takes: the regular-Vt fast Liberty has
# no arc from A to Y for these, so the fast corner would time them as open
RECOVER_BARRED := XOR2x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R XNOR2x1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R

export SITE TAP_CELL TIE_LOW TIE_HIGH PORT_BUFFER FILL_CELLS DONT_USE RECOVER_BARRED
