# rmc_bank on ORFS and asap7

export DESIGN_NAME = rmc_bank
export PLATFORM = asap7

FLOW_DIR = $(PROJECT_ROOT)/flow/rmc_bank
KIT_DIR = $(FLOW_HOME)/platforms/asap7

# Sources
export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/rmc_pkg.sv \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv)) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/bank/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/rmc_bank.sdc
export RMC_SDC_FILE = $(SDC_FILE)

# SRAM macros
SRAM_NAMES = fakeram_256x64 fakeram7_64x28
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(KIT_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(KIT_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Timing corners for every stage after synthesis
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# The typical corner serves the partition's timing view only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS)

# Floorplan
# The core is (5,794 um2 of macros + 1.15 x synthesized cell area) / 0.54 at
# 1:2, snapped up to 0.432 um across (sites and M5 tracks) and 2.16 um up
# (rows and M4 tracks). Synthesis gives 4,802 um2 of cells, and run D's
# routed layout 5,530 um2 of cells and taps, 1.15 times as much
# (runs/010, doc/plan.rst). The core is 20,956 um2, or 102.384 x 205.2 um
# (21,009 um2, 53.9%). A margin of two rows keeps the outer rails and their
# vias inside the die, which is 103.464 x 206.28 um (21,342 um2).
export DIE_AREA = 0 0 103.464 206.28
export CORE_AREA = 0.54 0.54 102.924 205.74
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# Macros and keep-outs
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Repair aims 10% inside the slew limit, since routed wires came out a few
# ps over it where placement estimates had met it
export SLEW_MARGIN = 10

# Placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/lib/supply.tcl

# Clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
# Flat timing reads hold inside a block a few ps worse than the block alone
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl

# Reports come from scripts/report_timing.tcl
export SKIP_REPORT_METRICS = 1
