# Output-bus revision rmc_top_eco, built by flow/rmc_top_eco/eco.tcl on a
# copy of the base's routed top in a work folder of its own. The base's
# results are only read.

ECO_WORK ?= $(BUILD)/rmc_top_eco
ECO_RESULTS = $(ECO_WORK)/results/asap7/rmc_top/base
ECO_BASE_ODB ?= $(TOP_RESULTS)/6_final.odb
ECO_BASE_SPEF ?= $(basename $(ECO_BASE_ODB)).spef
ECO_ORFS = $(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/rmc_top_eco/config.mk WORK_HOME=$(ECO_WORK) \
	BANK_ABSTRACT=$(BANK_ABSTRACT)

# The revision's stage (revision in flow.mk, make eco-revision) copies the
# base's final top here and runs flow/rmc_top_eco/eco.tcl on the copy.
.PHONY: eco-revision-copy
eco-revision-copy:
	test -f $(ECO_BASE_ODB) && test -f $(ECO_BASE_SPEF)
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_BASE_ODB) $(ECO_RESULTS)/base.odb
	cp $(ECO_BASE_SPEF) $(ECO_RESULTS)/base.spef

# The script up to its timing estimates, on a copy of any routed top
# (ECO_BASE_ODB), in a work folder of its own; it writes no database
ECO_TRIAL_WORK ?= $(BUILD)/rmc_top_eco_trial
.PHONY: eco-revision-trial
eco-revision-trial:
	test -f $(ECO_BASE_ODB) && test -f $(ECO_BASE_SPEF)
	$(MAKE) --no-print-directory eco-revision-copy ECO_WORK=$(ECO_TRIAL_WORK)
	$(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/rmc_top_eco/config.mk WORK_HOME=$(ECO_TRIAL_WORK) \
		BANK_ABSTRACT=$(BANK_ABSTRACT) RMC_ECO_TRIAL=1 run RUN_SCRIPT=$(PROJECT_ROOT)/flow/rmc_top_eco/eco.tcl \
		ODB_FILE=$(ECO_TRIAL_WORK)/results/asap7/rmc_top/base/base.odb \
		ECO_SPEF=$(ECO_TRIAL_WORK)/results/asap7/rmc_top/base/base.spef RUN_LOG_NAME_STEM=eco_trial

ECO_STAGE ?= 6_final
ECO_FLAT_OUT ?= $(BUILD)/flat_timing_eco

.PHONY: report-eco check-flat-timing-eco
report-eco:
	$(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/report_timing.tcl \
		ODB_FILE=$(ECO_RESULTS)/$(ECO_STAGE).odb RUN_LOG_NAME_STEM=report_$(ECO_STAGE)

# Flat timing of the revision against its own constraints. The locked
# limits that its sign-off includes ask only 400 ps of m_axis_*, so the
# 550 ps is held here too.
check-flat-timing-eco:
	$(MAKE) --no-print-directory check-flat-timing $(ECO_CHECK_VARS)

# Every own check on the revision's layout. The reset and depth checks read
# the RTL and the synthesized netlist, which the revision shares with the
# base; the others read the revision's netlist, parasitics and constraints.
ECO_CHECK_VARS = FLAT_TOP_NETLIST=$(ECO_RESULTS)/6_final.v FLAT_TOP_SPEF=$(ECO_RESULTS)/6_final.spef \
	FLAT_SDC=constraints/rmc_top_eco.sdc FLAT_OUT=$(ECO_FLAT_OUT)
ECO_OWN_CHECKS = check-xreset check-depth check-vt-eco check-scan-eco check-flat-timing-eco \
	check-clock-tree-eco check-flat-slew-eco check-idle-power-eco

.PHONY: own-checks-eco-run check-vt-eco check-scan-eco check-clock-tree-eco check-flat-slew-eco check-idle-power-eco
own-checks-eco-run:
	status=0; \
	for check in $(ECO_OWN_CHECKS); do \
		$(MAKE) $$check || status=1; \
	done; \
	exit $$status

check-vt-eco:
	ODB=$(ECO_RESULTS)/6_final.odb $(OPENROAD) scripts/vt_share.tcl

check-scan-eco:
	$(MAKE) --no-print-directory check-scan-top SCAN_TOP_NETLIST=$(ECO_RESULTS)/6_final.v SCAN_WORK=$(BUILD)/scan_eco

check-clock-tree-eco:
	$(MAKE) --no-print-directory check-clock-tree $(ECO_CHECK_VARS)

check-flat-slew-eco:
	$(MAKE) --no-print-directory check-flat-slew $(ECO_CHECK_VARS)

check-idle-power-eco:
	TOP_NETLIST=$(ECO_RESULTS)/6_final.v TOP_SPEF=$(ECO_RESULTS)/6_final.spef SDC=constraints/rmc_top_eco.sdc \
		$(MAKE) --no-print-directory check-idle-power IDLE_POWER_OUT=$(BUILD)/power_eco

# Pictures of what the revision changed against its base: the whole die,
# and the north-east corner with the m_axis_* pins and the routes into them.
# The corner's window (x0,y0,x1,y1 in um) reaches a um past the die's north
# and east edges, so that the pins stand on the drawn edge and not on the
# picture's border.
ECO_CORNER ?= 395,420,467,461
.PHONY: image-eco
image-eco:
	ODB=$(ECO_RESULTS)/$(ECO_STAGE).odb DUMP=$(ECO_WORK)/$(ECO_STAGE).txt $(OPENROAD) scripts/layout_dump.tcl
	BASE=$(ECO_BASE_ODB) ODB=$(ECO_RESULTS)/$(ECO_STAGE).odb CHANGES=$(ECO_WORK)/$(ECO_STAGE)_changes.txt \
		$(OPENROAD) scripts/eco_changes.tcl
	klayout -zz -r scripts/layout_image.py -rd dump=$(ECO_WORK)/$(ECO_STAGE).txt \
		-rd changes=$(ECO_WORK)/$(ECO_STAGE)_changes.txt -rd out=$(ECO_WORK)/$(ECO_STAGE)_changes.png -rd width=1100
	klayout -zz -r scripts/layout_image.py -rd dump=$(ECO_WORK)/$(ECO_STAGE).txt \
		-rd changes=$(ECO_WORK)/$(ECO_STAGE)_changes.txt -rd window=$(ECO_CORNER) \
		-rd out=$(ECO_WORK)/$(ECO_STAGE)_corner.png -rd width=3000
