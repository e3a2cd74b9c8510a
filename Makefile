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
BANK_COMMON = flow/rmc_bank/config.mk constraints/rmc_bank.sdc

.PHONY: synth-bank floorplan-bank place-bank cts-bank route-bank final-bank
synth-bank: $(BANK_RESULTS)/1_synth.odb
floorplan-bank: $(BANK_RESULTS)/2_floorplan.odb
place-bank: $(BANK_RESULTS)/3_place.odb
cts-bank: $(BANK_RESULTS)/4_cts.odb
route-bank: $(BANK_RESULTS)/5_route.odb
final-bank: $(BANK_RESULTS)/6_final.odb

$(BANK_RESULTS)/1_synth.odb: $(BANK_RTL) $(BANK_COMMON)
	$(BANK_ORFS) clean_synth
	$(BANK_ORFS) synth

$(BANK_RESULTS)/2_floorplan.odb: $(BANK_RESULTS)/1_synth.odb $(BANK_COMMON) \
		flow/rmc_bank/pins.tcl flow/rmc_bank/macros.tcl flow/rmc_bank/pdn.tcl \
		flow/rmc_bank/scan_swap.tcl flow/lib/pins.tcl flow/lib/macros.tcl flow/lib/scan.tcl
	$(BANK_ORFS) do-floorplan

$(BANK_RESULTS)/3_place.odb: $(BANK_RESULTS)/2_floorplan.odb flow/rmc_bank/scan_stitch.tcl \
		flow/lib/supply.tcl flow/lib/supply_check.tcl
	$(BANK_ORFS) do-place
	cp $@ $(BANK_WORK)/placed.odb

$(BANK_RESULTS)/4_cts.odb: $(BANK_RESULTS)/3_place.odb \
		flow/rmc_bank/cts_pre.tcl flow/rmc_bank/cts_post.tcl flow/lib/clock.tcl
	$(BANK_ORFS) do-cts

$(BANK_RESULTS)/5_route.odb: $(BANK_RESULTS)/4_cts.odb flow/rmc_bank/grt_pre.tcl
	rm -f $(BANK_RESULTS)/5_route_pre_eco.odb $(BANK_RESULTS)/6_final_pre_eco.spef
	$(BANK_ORFS) do-route

$(BANK_RESULTS)/6_final.odb: $(BANK_RESULTS)/5_route.odb
	$(BANK_ORFS) do-finish
	$(BANK_ORFS) do-gds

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

# Partition views for the top and sign-off: LEF and one Liberty view a
# corner, each corner in a session of its own
# A view is replaced only when its content changes, so that the top is not
# rebuilt for a partition run that gives the same views.
BANK_ABSTRACT = $(BANK_WORK)/views
BANK_ABSTRACT_SOURCE ?= 3_place
BANK_VIEWS = rmc_bank.lef rmc_bank_slow.lib rmc_bank_typical.lib rmc_bank_fast.lib
# Slew limit in ps for the views' input pins (flow/rmc_bank/abstract.tcl).
# The cells behind them have 320 ps, and the wire from the pin adds up to
# 2.4 ps (make report-input-slew-bank on run D), so 300 ps leaves room.
BANK_VIEW_INPUT_SLEW ?= 300

.PHONY: abstract-bank
abstract-bank: $(BANK_WORK)/views.stamp

$(BANK_WORK)/views.stamp: $(BANK_RESULTS)/$(BANK_ABSTRACT_SOURCE).odb \
		flow/rmc_bank/abstract.tcl constraints/rmc_bank.sdc
	rm -rf $(BANK_WORK)/views.new
	mkdir -p $(BANK_ABSTRACT) $(BANK_WORK)/views.new
	for corner in slow typical fast; do \
		$(BANK_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/rmc_bank/abstract.tcl \
			ODB_FILE=$< ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(BANK_WORK)/views.new \
			RMC_VIEW_INPUT_SLEW=$(BANK_VIEW_INPUT_SLEW) \
			RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done
	for view in $(BANK_VIEWS); do \
		cmp -s $(BANK_WORK)/views.new/$$view $(BANK_ABSTRACT)/$$view || \
			cp $(BANK_WORK)/views.new/$$view $(BANK_ABSTRACT)/$$view || exit 1; \
	done
	touch $@

$(addprefix $(BANK_ABSTRACT)/,$(BANK_VIEWS)): $(BANK_WORK)/views.stamp ;

# Top
TOP_WORK = $(BUILD)/rmc_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/rmc_top/base
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/rmc_top/config.mk WORK_HOME=$(TOP_WORK) \
	BANK_ABSTRACT=$(BANK_ABSTRACT)
TOP_RTL = rtl/rmc_pkg.sv $(wildcard rtl/lib/*.sv) $(wildcard rtl/top/*.sv)
TOP_COMMON = flow/rmc_top/config.mk constraints/rmc_top.sdc

.PHONY: synth-top floorplan-top place-top cts-top route-top final-top
synth-top: $(TOP_RESULTS)/1_synth.odb
floorplan-top: $(TOP_RESULTS)/2_floorplan.odb
place-top: $(TOP_RESULTS)/3_place.odb
cts-top: $(TOP_RESULTS)/4_cts.odb
route-top: $(TOP_RESULTS)/5_route.odb
final-top: $(TOP_RESULTS)/6_final.odb

# The top's logic is slices and control with short paths, and mapped freely
# half of it went to SLVT. Synthesis maps to LVT and RVT only, and repair may
# still swap critical cells to SLVT.
$(TOP_RESULTS)/1_synth.odb: $(TOP_RTL) $(TOP_COMMON) $(BANK_ABSTRACT)/rmc_bank.lef
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE_CELLS) *_ASAP7_75t_SL' synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_COMMON) \
		flow/rmc_top/plan.tcl flow/rmc_top/pins.tcl flow/rmc_top/macros.tcl flow/rmc_top/pdn.tcl \
		flow/rmc_top/keepout.tcl flow/rmc_top/scan_swap.tcl flow/lib/pins.tcl flow/lib/macros.tcl flow/lib/scan.tcl
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb flow/rmc_top/scan_stitch.tcl \
		flow/rmc_top/port_buffers.tcl flow/rmc_top/port_buffers_place.tcl \
		flow/lib/supply.tcl flow/lib/supply_check.tcl
	$(TOP_ORFS) do-place
	cp $@ $(TOP_WORK)/placed.odb

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb flow/rmc_top/cts_pre.tcl flow/rmc_top/cts_post.tcl \
		flow/rmc_top/clock_trim.tcl \
		$(BANK_ABSTRACT)/rmc_bank_slow.lib $(BANK_ABSTRACT)/rmc_bank_fast.lib
	$(TOP_ORFS) do-cts

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/4_cts.odb
	rm -f $(TOP_RESULTS)/5_route_pre_eco.odb $(TOP_RESULTS)/6_final_pre_eco.spef
	$(TOP_ORFS) do-route

# The top's GDS takes in the partition's
$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb $(BANK_RESULTS)/6_final.odb
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds

# ECO stage on the routed database (flow/lib/eco.tcl), and the final stages
# again. It always starts from the layout before the first ECO and that
# layout's extracted parasitics, which the first run keeps aside; a new
# routing run drops those copies.
# Setup repair in the ECO aims only a little past zero, so that it touches
# few paths that already meet.
ECO_SETUP_MARGIN ?= 10
# Hold repair in the ECO aims 15 ps past zero, so that a later metal ECO,
# which may not touch the clock tree, still has margin (runs/016).
ECO_HOLD_MARGIN ?= 15
# Slew repair in the ECO aims 20% inside the limit: the extracted wires of a
# rerouted net come out longer than its placement estimate (runs/011, runs/012).
ECO_SLEW_MARGIN ?= 20
# Cells whose nets the ECO routes again from the start, as glob patterns:
# the top's ECO met DRT-1231 on a pin of u_in_edge_5/u_slice/m_data[12]
# after 40 minutes of routing, and once that was cleared, on a pin of
# u_frame_seq/flush_records[25] (runs/021). Each stop costs a full retry.
ECO_REROUTE_CELLS ?= u_in_edge_5/u_slice/m_data*12*_DFFE_PP_ u_frame_seq/flush_records*25*_SDFFE_PN0P_
# $(call eco_stage,ORFS command,results folder)
define eco_stage
	test -f $(2)/5_route_pre_eco.odb || cp $(2)/5_route.odb $(2)/5_route_pre_eco.odb
	test -f $(2)/6_final_pre_eco.spef || cp $(2)/6_final.spef $(2)/6_final_pre_eco.spef
	$(1) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/eco.tcl ODB_FILE=$(2)/5_route_pre_eco.odb \
		ECO_SPEF=$(2)/6_final_pre_eco.spef ECO_OUT=$(2)/5_route.odb RUN_LOG_NAME_STEM=eco \
		SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) \
		SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_REROUTE_CELLS='$(ECO_REROUTE_CELLS)'
	$(1) do-finish
	$(call eco_swap,$(1),$(2))
endef

# The stage's last step (flow/lib/eco_swap.tcl): drivers of pins still near
# or over the slew limit in the extracted layout take the SLVT flavour of
# their cell, which changes no wire; then the final stages again.
# $(call eco_swap,ORFS command,results folder)
define eco_swap
	$(1) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/eco_swap.tcl ODB_FILE=$(2)/5_route.odb \
		ECO_SPEF=$(2)/6_final.spef ECO_OUT=$(2)/5_route.odb RUN_LOG_NAME_STEM=eco_swap
	$(1) do-finish
	$(1) do-gds
endef

.PHONY: eco-bank eco-top eco-swap-bank eco-swap-top
eco-bank:
	$(call eco_stage,$(BANK_ORFS),$(BANK_RESULTS))

eco-top:
	$(call eco_stage,$(TOP_ORFS),$(TOP_RESULTS))

eco-swap-bank:
	$(call eco_swap,$(BANK_ORFS),$(BANK_RESULTS))

eco-swap-top:
	$(call eco_swap,$(TOP_ORFS),$(TOP_RESULTS))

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

# Every level from the checkout to GDS, then the sign-off runs, and then the
# output-bus revision built from the final top and signed off. Thread counts
# are fixed, since the placer and router give the same layout only at the
# same count. The partition's sign-off runs beside the top's flow, and the
# revision's flow beside the top's sign-off.
# The revision is built at six threads, the count at which its layout was
# closed (runs/024), and its sign-off runs beside its own checks.
# SIGNOFF_FLAGS=--release (make release) applies the release bars.
FLOW_THREADS = 8
ECO_THREADS = 6
BANK_SIGNOFF_JOBS = 6
TOP_SIGNOFF_JOBS = 6
ECO_SIGNOFF_JOBS = 12
SIGNOFF_FLAGS ?=
.PHONY: signoff release
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

signoff:
	$(MAKE) final-bank NUM_CORES=$(FLOW_THREADS)
	$(MAKE) abstract-bank BANK_ABSTRACT_SOURCE=6_final NUM_CORES=$(FLOW_THREADS)
	mkdir -p $(BUILD)/signoff
	rm -f $(BUILD)/signoff/rmc_bank.status $(BUILD)/signoff/eco_revision.status $(BUILD)/signoff/own_checks_eco.status
	(signoff run signoff/rmc_bank.toml -j $(BANK_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rmc_bank \
		> $(BUILD)/signoff/rmc_bank.log 2>&1; echo $$? > $(BUILD)/signoff/rmc_bank.status) & \
	status=0; \
	$(MAKE) final-top NUM_CORES=$(FLOW_THREADS) && \
	$(MAKE) eco-top NUM_CORES=$(FLOW_THREADS) || status=1; \
	wait; \
	tail -n 40 $(BUILD)/signoff/rmc_bank.log; \
	test "$$(cat $(BUILD)/signoff/rmc_bank.status 2>/dev/null)" = 0 || status=1; \
	if [ $$status -eq 0 ]; then \
		($(MAKE) eco-revision NUM_CORES=$(ECO_THREADS) > $(BUILD)/signoff/eco_revision.log 2>&1; \
			echo $$? > $(BUILD)/signoff/eco_revision.status) & \
		signoff run signoff/rmc_top.toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rmc_top || status=1; \
		$(MAKE) own-checks || status=1; \
		wait; \
		tail -n 40 $(BUILD)/signoff/eco_revision.log; \
		if test "$$(cat $(BUILD)/signoff/eco_revision.status 2>/dev/null)" = 0; then \
			($(MAKE) own-checks-eco > $(BUILD)/signoff/own_checks_eco.log 2>&1; \
				echo $$? > $(BUILD)/signoff/own_checks_eco.status) & \
			signoff run signoff/rmc_top_eco.toml -j $(ECO_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
				--out $(BUILD)/signoff/rmc_top_eco || status=1; \
			wait; \
			cat $(BUILD)/signoff/own_checks_eco.log; \
			test "$$(cat $(BUILD)/signoff/own_checks_eco.status 2>/dev/null)" = 0 || status=1; \
		else \
			status=1; \
		fi; \
	fi; \
	exit $$status

# The project's own checks of targets that sign-off does not measure
OWN_CHECKS = check-floorplan-bank check-floorplan-top check-xreset check-depth check-vt-bank check-vt-top check-scan-bank check-scan-top \
	check-flat-timing check-clock-tree check-eco-budget check-flat-slew check-idle-power
OWN_SELFTESTS = selftest-xreset selftest-depth selftest-vt-share selftest-scan-shift selftest-flat-timing selftest-flat-si selftest-clock-tree selftest-eco-budget \
	selftest-flat-slew selftest-idle-power selftest-pin-order

.PHONY: own-checks
own-checks:
	status=0; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) $$check STAGE=6_final || status=1; \
	done; \
	exit $$status

# Each check run on its own bad input, which it must fail
.PHONY: check-selftest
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
