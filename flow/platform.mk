PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SETRC_TCL = $(PLATFORM_DIR)/setRC.tcl
RCX_RULES = $(PLATFORM_DIR)/IHP_rcx_patterns.rules
STREAM_MAP = $(PLATFORM_DIR)/sg13g2.map
SC_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds

SLOW_CORNER = slow_1p08V_125C
TYP_CORNER = typ_1p20V_25C
FAST_CORNER = fast_1p32V_m40C
SRAM_FAST_CORNER = fast_1p32V_m55C

SC_LIB_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(SLOW_CORNER).lib
SC_LIB_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(TYP_CORNER).lib
SC_LIB_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(FAST_CORNER).lib

chan_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
spol_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

macro_lefs = $(foreach m,$($(1)_MACROS),$(SRAM_DIR)/lef/$(m).lef)
macro_gds = $(foreach m,$($(1)_MACROS),$(SRAM_DIR)/gds/$(m).gds)
macro_libs_slow = $(foreach m,$($(1)_MACROS),$(SRAM_DIR)/lib/$(m)_$(SLOW_CORNER).lib)
macro_libs_typ = $(foreach m,$($(1)_MACROS),$(SRAM_DIR)/lib/$(m)_$(TYP_CORNER).lib)
macro_libs_fast = $(foreach m,$($(1)_MACROS),$(SRAM_DIR)/lib/$(m)_$(SRAM_FAST_CORNER).lib)

# sign-off procedures that the constraints source for their port budgets
SDC_DIR ?= /opt/signoff
