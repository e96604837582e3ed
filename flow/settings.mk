# Build settings for peipus_se

DESIGN_TOP = peipus_se
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
NUM_CORES ?= 4

BUILD ?= build/$(DESIGN_TOP)
RESULTS = $(BUILD)/results
LOGS = $(BUILD)/logs
REPORTS = $(BUILD)/reports

RTL_FILES = rtl/peipus_pkg.sv $(filter-out rtl/peipus_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_RTL = $(addprefix $(RESULTS)/rtl/,$(notdir $(RTL_FILES)))
SDC_FUNC = constraints/peipus_se_func.sdc
SDC_SCAN_SHIFT = constraints/peipus_se_scan_shift.sdc

# Synthesis at the slow corner, LVT; the macros' Liberty comes last
MACRO_CELLS = fakeram_256x128 fakeregfile_128x64 fakeram7_256x32
SYNTH_LIBS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_LVT_SS_nldm_*.lib*))
MACRO_LIBS = $(foreach cell,$(MACRO_CELLS),$(LIB_DIR)/$(cell).lib)
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
SYNTH_EFFORT = medium

# Flops only of kinds with a scan twin; scan flops and clock gates are placed by the flow and the RTL
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# Equivalence: both flavours that placement may use, at the slow corner
EQUIVALENCE_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) $(MACRO_LIBS)
