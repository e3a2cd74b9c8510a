# Diagnostics: runs that explain a result and change no stage's output.
# Each works on copies in a folder of its own under DIAG_WORK and is in no
# stage's key.

DIAG_WORK ?= $(BUILD)/diag
DIAG_THREADS ?= 4

# The revision's detailed routing, traced (diag/route_trace.tcl) on a copy
# of the base's final top, in DIAG_WORK/TRACE_NAME. TRACE_FROM,
# TRACE_END_ITER, TRACE_SNAPSHOTS and TRACE_HOLD_CLOCKS are passed on to
# the script, which lists what they do.
TRACE_NAME ?= route_trace
TRACE_WORK = $(DIAG_WORK)/$(TRACE_NAME)
TRACE_RESULTS = $(TRACE_WORK)/results/asap7/rmc_top/base
TRACE_VARS = $(foreach name,TRACE_FROM TRACE_END_ITER TRACE_SNAPSHOTS TRACE_HOLD_CLOCKS,\
	$(if $($(name)),$(name)=$($(name))))

.PHONY: trace-revision-route
trace-revision-route:
	test -f $(ECO_BASE_ODB) && test -f $(ECO_BASE_SPEF)
	mkdir -p $(TRACE_RESULTS) $(TRACE_WORK)/out
	cp $(ECO_BASE_ODB) $(TRACE_RESULTS)/base.odb
	cp $(ECO_BASE_SPEF) $(TRACE_RESULTS)/base.spef
	$(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/rmc_top_eco/config.mk WORK_HOME=$(TRACE_WORK) \
		BANK_ABSTRACT=$(BANK_ABSTRACT) NUM_CORES=$(DIAG_THREADS) run RUN_SCRIPT=$(PROJECT_ROOT)/diag/route_trace.tcl \
		ODB_FILE=$(TRACE_RESULTS)/base.odb ECO_SPEF=$(TRACE_RESULTS)/base.spef \
		TRACE_DIR=$(TRACE_WORK)/out $(TRACE_VARS) RUN_LOG_NAME_STEM=route_trace
