# Crowfoot-RMC build

NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(PROJECT_ROOT)/build

# The platform sets its own list, so ours goes on ORFS's command line.
# DFFHQx4 has no scan twin, so every register must map to DFFHQN.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	PROJECT_ROOT=$(PROJECT_ROOT) \
	NUM_CORES=$(NUM_CORES) \
	FLOW_VARIANT=base \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit

.PHONY: all ci-flow
all: final-bank

ci-flow: place-bank check-floorplan-bank

# Partition
BANK_WORK = $(BUILD)/rmc_bank
BANK_RESULTS = $(BANK_WORK)/results/asap7/rmc_bank/base
BANK_ORFS = $(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/rmc_bank/config.mk WORK_HOME=$(BANK_WORK)
BANK_RTL = rtl/rmc_pkg.sv $(wildcard rtl/lib/*.sv) $(wildcard rtl/bank/*.sv)

# Checks and reports read a stage's database as it stands and never rebuild it
STAGE ?= 3_place

.PHONY: check-floorplan-bank report-bank image-bank report-input-slew-bank
check-floorplan-bank:
	LEVEL=rmc_bank DESIGN=$(BANK_RESULTS)/$(STAGE).odb CONFIG=flow/rmc_bank/config.mk \
	SYNTH_STAT=$(BANK_WORK)/reports/asap7/rmc_bank/base/synth_stat.txt \
	$(OPENROAD) scripts/check_floorplan.tcl

report-bank:
	$(BANK_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/report_timing.tcl \
		ODB_FILE=$(BANK_RESULTS)/$(STAGE).odb RUN_LOG_NAME_STEM=report_$(STAGE)

KIT_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# What the wire from each data input to its first cell adds to its slew
report-input-slew-bank:
	LIBS="$$(ls $(KIT_LIBS)/asap7sc7p5t_*_SS_nldm_*.lib* $(KIT_LIBS)/fakeram_256x64.lib $(KIT_LIBS)/fakeram7_64x28.lib)" ODB=$(BANK_RESULTS)/6_final.odb SPEF=$(BANK_RESULTS)/6_final.spef \
	SLEW=$(BANK_VIEW_INPUT_SLEW) $(OPENROAD) scripts/input_slew_room.tcl

image-bank:
	ODB=$(BANK_RESULTS)/$(STAGE).odb DUMP=$(BANK_WORK)/$(STAGE).txt $(OPENROAD) scripts/layout_dump.tcl
	klayout -zz -r scripts/layout_image.py -rd dump=$(BANK_WORK)/$(STAGE).txt \
		-rd out=$(BANK_WORK)/$(STAGE).png -rd width=600

# Top
TOP_WORK = $(BUILD)/rmc_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/rmc_top/base
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/rmc_top/config.mk WORK_HOME=$(TOP_WORK) \
	BANK_ABSTRACT=$(BANK_ABSTRACT)
TOP_RTL = rtl/rmc_pkg.sv $(wildcard rtl/lib/*.sv) $(wildcard rtl/top/*.sv)

# The stages of both levels, the ECO, its Vt swap and the sign-off graph are
# in flow.mk.

.PHONY: check-floorplan-top report-top image-top
check-floorplan-top:
	LEVEL=rmc_top DESIGN=$(TOP_RESULTS)/$(STAGE).odb CONFIG=flow/rmc_top/config.mk \
	$(OPENROAD) scripts/check_floorplan.tcl

report-top:
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/report_timing.tcl \
		ODB_FILE=$(TOP_RESULTS)/$(STAGE).odb RUN_LOG_NAME_STEM=report_$(STAGE)

image-top:
	ODB=$(TOP_RESULTS)/$(STAGE).odb DUMP=$(TOP_WORK)/$(STAGE).txt $(OPENROAD) scripts/layout_dump.tcl
	klayout -zz -r scripts/layout_image.py -rd dump=$(TOP_WORK)/$(STAGE).txt \
		-rd out=$(TOP_WORK)/$(STAGE).png -rd width=800

include checks.mk
include eco.mk
include handoff.mk
include flow.mk
include diag.mk

# Continuous integration
PYTHON ?= /usr/bin/python3
SIGNOFF_JOBS ?= 8
CI_OUT = $(BUILD)/ci

.PHONY: ci model-test function-top function-bank early-bank early-top
ci:
	scripts/ci_steps.sh

model-test:
	$(PYTHON) -m unittest discover -s tests -p 'test_*.py'

function-top:
	signoff run signoff/rmc_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
		--out $(CI_OUT)/function_top

function-bank:
	signoff run signoff/rmc_bank.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
		--out $(CI_OUT)/function_bank

early-bank:
	signoff run signoff/rmc_bank.toml -j $(SIGNOFF_JOBS) --early $(BANK_RESULTS)/$(STAGE).odb \
		--out $(CI_OUT)/early_bank

# STAGE=1_synth reads the synthesized netlist, which CI does not place
early-top:
	signoff run signoff/rmc_top.toml -j $(SIGNOFF_JOBS) \
		--early $(TOP_RESULTS)/$(if $(filter 1_synth,$(STAGE)),1_2_yosys.v,$(STAGE).odb) \
		--out $(CI_OUT)/early_top

# The project's own checks of targets that sign-off does not measure
OWN_CHECKS = check-floorplan-bank check-floorplan-top check-xreset check-depth check-vt-bank check-vt-top check-scan-bank check-scan-top \
	check-flat-timing check-clock-tree check-eco-budget check-flat-slew check-idle-power
OWN_SELFTESTS = selftest-xreset selftest-depth selftest-vt-share selftest-scan-shift selftest-flat-timing selftest-flat-si selftest-clock-tree selftest-eco-budget \
	selftest-flat-slew selftest-idle-power selftest-pin-order selftest-stage

.PHONY: own-checks-run
own-checks-run:
	status=0; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) $$check STAGE=6_final || status=1; \
	done; \
	exit $$status

# Each check run on its own bad input, which it must fail
.PHONY: check-selftest selftest-stage
selftest-stage:
	scripts/stage.sh selftest

check-selftest:
	status=0; \
	for test in $(OWN_SELFTESTS); do \
		$(MAKE) $$test || status=1; \
	done; \
	exit $$status

# IR feed points for sign-off, generated from each level's power grid and
# committed: the partition's under the top's M7 straps, the top's at its bumps
.PHONY: feed-points
feed-points:
	ODB=$(BANK_RESULTS)/2_floorplan.odb OUT=signoff/rmc_bank.feed.toml $(OPENROAD) scripts/feed_points.tcl
	ODB=$(TOP_RESULTS)/2_floorplan.odb OUT=signoff/rmc_top.bumps.toml $(OPENROAD) scripts/bump_points.tcl
