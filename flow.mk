# The build as a graph of stages, each keyed on content (scripts/stage.sh).
#
# Every stage writes a stamp in build/stamps when it ends. The stamp holds
# the stage's key, the SHA-1 of its settings, of the committed files it reads
# and of the outputs its upstream stages recorded, and the SHA-1 of each file
# the stage made. A stage runs when its stamp is missing, its key differs or
# an output is gone, or when an upstream stage runs; dates play no part, so a
# new checkout on a kept build folder redoes nothing, and a stage whose
# upstream stage ran again and made the same databases is kept. A stopped
# make resumes at the first stage without a stamp.
#
# For each stage NAME (in the order of the graph):
#   NAME_UP        upstream stages, whose recorded outputs are in the key
#   NAME_AFTER     stages to wait for, not in the key
#   NAME_FILES     committed files and folders the stage reads
#   NAME_SETTINGS  settings that change what the stage makes
#   NAME_THREADS   threads of its tools (NUM_CORES of its commands)
#   NAME_OUT       the files it makes, whose SHA-1 its stamp records
# and its commands in the rule stage-cmd-NAME.
#
# Not in the keys: the installed tools and the kit (one machine image), and
# the make files themselves, whose commands are stated by the settings.

STAMPS = $(BUILD)/stamps
STAGE_SH = scripts/stage.sh
# Set when make only prints (make -n)
DRY := $(findstring n,$(firstword -$(MAKEFLAGS)))

rel = $(patsubst $(PROJECT_ROOT)/%,%,$(1))
stage_stamp = build/stamps/$(1).stamp
stage_lists = '$($(1)_SETTINGS) threads=$($(1)_THREADS)' -- $($(1)_FILES) -- \
	$(foreach up,$($(1)_UP),$(call stage_stamp,$(up))) -- $(call rel,$($(1)_OUT))

.PHONY: FORCE
FORCE:

# $(call stage_rule,NAME)
define stage_rule
$(1)_STALE := $$(if $$(strip $$(foreach up,$$($(1)_UP),$$($$(up)_STALE))),upstream,$$(shell $$(STAGE_SH) state $(1) \
	$$(call stage_stamp,$(1)) '' $$(call stage_lists,$(1))))
$$(STAMPS)/$(1).stamp: $$(if $$($(1)_STALE),FORCE) | $$(foreach stage,$$($(1)_UP) $$($(1)_AFTER),$$(STAMPS)/$$(stage).stamp)
	+@$$(STAGE_SH) run $(1) $$(call stage_stamp,$(1)) '$$($(1)_STALE)' '$$(DRY)' \
		'$$(MAKE) -j1 --no-print-directory stage-cmd-$(1) NUM_CORES=$$($(1)_THREADS)' $$(call stage_lists,$(1))
.PHONY: stage-cmd-$(1)
endef

# Thread counts are fixed, since the placer and router give the same layout
# only at the same count. The revision was closed at six (runs/024).
FLOW_THREADS = 8
ECO_THREADS = 6
FLOW_SETTINGS = dont_use=$(DONT_USE_CELLS)

# Partition
BANK_FLOW = flow/rmc_bank
BANK_COMMON = $(BANK_FLOW)/config.mk constraints/rmc_bank.sdc

bank-synth_FILES = $(BANK_COMMON) $(BANK_RTL)
bank-synth_OUT = $(BANK_RESULTS)/1_synth.odb $(BANK_RESULTS)/1_2_yosys.v
stage-cmd-bank-synth:
	$(BANK_ORFS) clean_synth
	$(BANK_ORFS) synth

bank-floorplan_UP = bank-synth
bank-floorplan_FILES = $(BANK_COMMON) $(addprefix $(BANK_FLOW)/,pins.tcl macros.tcl pdn.tcl scan_swap.tcl) \
	flow/lib/pins.tcl flow/lib/macros.tcl flow/lib/scan.tcl
bank-floorplan_OUT = $(BANK_RESULTS)/2_floorplan.odb
stage-cmd-bank-floorplan:
	$(BANK_ORFS) do-floorplan

bank-place_UP = bank-floorplan
bank-place_FILES = $(BANK_COMMON) $(BANK_FLOW)/scan_stitch.tcl flow/lib/scan.tcl flow/lib/supply.tcl flow/lib/supply_check.tcl
bank-place_OUT = $(BANK_RESULTS)/3_place.odb
stage-cmd-bank-place:
	$(BANK_ORFS) do-place
	cp $(BANK_RESULTS)/3_place.odb $(BANK_WORK)/placed.odb

bank-cts_UP = bank-place
bank-cts_FILES = $(BANK_COMMON) $(BANK_FLOW)/cts_pre.tcl $(BANK_FLOW)/cts_post.tcl flow/lib/clock.tcl
bank-cts_OUT = $(BANK_RESULTS)/4_cts.odb
stage-cmd-bank-cts:
	$(BANK_ORFS) do-cts

bank-route_UP = bank-cts
bank-route_FILES = $(BANK_COMMON) $(BANK_FLOW)/grt_pre.tcl
bank-route_OUT = $(BANK_RESULTS)/5_route.odb
stage-cmd-bank-route:
	rm -f $(BANK_RESULTS)/5_route_pre_eco.odb $(BANK_RESULTS)/6_final_pre_eco.spef $(BANK_RESULTS)/5_route_pre_swap.odb
	$(BANK_ORFS) do-route

# The final stages, the Vt swap of flow/lib/eco_swap.tcl on the extracted
# layout (a driver of a pin within 5% of the slew limit takes its cell's SLVT
# flavour, no wire changes) and the final stages again. The swap rewrites
# 5_route.odb, so each run starts from the router's copy.
bank-final_UP = bank-route
bank-final_FILES = $(BANK_COMMON) flow/lib/eco_swap.tcl
bank-final_OUT = $(addprefix $(BANK_RESULTS)/6_final.,odb gds spef v)
stage-cmd-bank-final:
	[ -f $(BANK_RESULTS)/5_route_pre_swap.odb ] || cp $(BANK_RESULTS)/5_route.odb $(BANK_RESULTS)/5_route_pre_swap.odb
	cp $(BANK_RESULTS)/5_route_pre_swap.odb $(BANK_RESULTS)/5_route.odb
	$(BANK_ORFS) do-finish
	$(BANK_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/eco_swap.tcl ODB_FILE=$(BANK_RESULTS)/5_route.odb \
		ECO_SPEF=$(BANK_RESULTS)/6_final.spef ECO_OUT=$(BANK_RESULTS)/5_route.odb RUN_LOG_NAME_STEM=swap
	$(BANK_ORFS) do-finish
	$(BANK_ORFS) do-gds

# Partition views for the top and sign-off: LEF and one Liberty view a
# corner, each corner in a session of its own (flow/rmc_bank/abstract.tcl).
# They come from the final layout; CI takes them from placement
# (BANK_ABSTRACT_SOURCE=3_place).
BANK_ABSTRACT = $(BANK_WORK)/views
BANK_ABSTRACT_SOURCE ?= 6_final
BANK_VIEWS = rmc_bank.lef rmc_bank_slow.lib rmc_bank_typical.lib rmc_bank_fast.lib
# Slew limit in ps for the views' input pins (flow/rmc_bank/abstract.tcl).
# The cells behind them have 320 ps, and the wire from the pin adds up to
# 2.4 ps (make report-input-slew-bank on run D), so 300 ps leaves room.
BANK_VIEW_INPUT_SLEW ?= 300
bank_stage_of = $(patsubst 1_synth,bank-synth,$(patsubst 2_floorplan,bank-floorplan,$(patsubst 3_place,bank-place,\
	$(patsubst 4_cts,bank-cts,$(patsubst 5_route,bank-route,$(patsubst 6_final,bank-final,$(1)))))))

bank-views_UP = $(call bank_stage_of,$(BANK_ABSTRACT_SOURCE))
bank-views_FILES = $(BANK_COMMON) $(BANK_FLOW)/abstract.tcl
bank-views_SETTINGS = source=$(BANK_ABSTRACT_SOURCE) input_slew=$(BANK_VIEW_INPUT_SLEW)
bank-views_OUT = $(addprefix $(BANK_ABSTRACT)/,$(BANK_VIEWS))
stage-cmd-bank-views:
	rm -rf $(BANK_WORK)/views.new $(BANK_ABSTRACT)
	mkdir -p $(BANK_WORK)/views.new
	for corner in slow typical fast; do \
		$(BANK_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/rmc_bank/abstract.tcl \
			ODB_FILE=$(BANK_RESULTS)/$(BANK_ABSTRACT_SOURCE).odb ABSTRACT_CORNER=$$corner \
			ABSTRACT_DIR=$(BANK_WORK)/views.new RMC_VIEW_INPUT_SLEW=$(BANK_VIEW_INPUT_SLEW) \
			RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done
	mv $(BANK_WORK)/views.new $(BANK_ABSTRACT)

# Top
TOP_FLOW = flow/rmc_top
TOP_COMMON = $(TOP_FLOW)/config.mk constraints/rmc_top.sdc

# The top's logic is slices and control with short paths, and mapped freely
# half of it went to SLVT. Synthesis maps to LVT and RVT only, and repair may
# still swap critical cells to SLVT.
TOP_SYNTH_DONT_USE = $(DONT_USE_CELLS) *_ASAP7_75t_SL
top-synth_UP = bank-views
top-synth_FILES = $(TOP_COMMON) $(TOP_RTL)
top-synth_SETTINGS = synth_dont_use=$(TOP_SYNTH_DONT_USE)
top-synth_OUT = $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_2_yosys.v
stage-cmd-top-synth:
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_SYNTH_DONT_USE)' synth

top-floorplan_UP = top-synth
top-floorplan_FILES = $(TOP_COMMON) $(addprefix $(TOP_FLOW)/,plan.tcl pins.tcl macros.tcl pdn.tcl keepout.tcl scan_swap.tcl) \
	flow/lib/pins.tcl flow/lib/macros.tcl flow/lib/scan.tcl
top-floorplan_OUT = $(TOP_RESULTS)/2_floorplan.odb
stage-cmd-top-floorplan:
	$(TOP_ORFS) do-floorplan

top-place_UP = top-floorplan
top-place_FILES = $(TOP_COMMON) $(addprefix $(TOP_FLOW)/,plan.tcl scan_stitch.tcl global_place_pre.tcl port_buffers.tcl ring_region.tcl \
	port_buffers_place.tcl) \
	flow/lib/macros.tcl flow/lib/scan.tcl flow/lib/supply.tcl flow/lib/supply_check.tcl
top-place_OUT = $(TOP_RESULTS)/3_place.odb
stage-cmd-top-place:
	$(TOP_ORFS) do-place
	cp $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/placed.odb

top-cts_UP = top-place
top-cts_FILES = $(TOP_COMMON) $(addprefix $(TOP_FLOW)/,cts_pre.tcl cts_post.tcl clock_trim.tcl)
top-cts_OUT = $(TOP_RESULTS)/4_cts.odb
stage-cmd-top-cts:
	$(TOP_ORFS) do-cts

# The routed layout is kept as 5_route_pre_eco.odb, which the ECO stage
# starts from, since the ECO writes 5_route.odb again.
top-route_UP = top-cts
top-route_FILES = $(TOP_COMMON)
top-route_OUT = $(TOP_RESULTS)/5_route_pre_eco.odb
stage-cmd-top-route:
	rm -f $(TOP_RESULTS)/5_route_pre_eco.odb $(TOP_RESULTS)/6_final_pre_eco.odb $(TOP_RESULTS)/6_final_pre_eco.spef
	$(TOP_ORFS) do-route
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_pre_eco.odb

# The final stages on the routed layout, whose extracted parasitics the ECO
# reads; the GDS comes after the ECO.
top-final_UP = top-route
top-final_FILES = $(TOP_COMMON) $(TOP_FLOW)/final_pre.tcl
top-final_OUT = $(TOP_RESULTS)/6_final_pre_eco.odb $(TOP_RESULTS)/6_final_pre_eco.spef
stage-cmd-top-final:
	cp $(TOP_RESULTS)/5_route_pre_eco.odb $(TOP_RESULTS)/5_route.odb
	$(TOP_ORFS) do-finish
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final_pre_eco.odb
	cp $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final_pre_eco.spef

# ECO stage on the routed top (flow/lib/eco.tcl), and the final stages again.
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
top-eco_UP = top-final
top-eco_FILES = $(TOP_COMMON) $(TOP_FLOW)/final_pre.tcl flow/lib/eco.tcl flow/lib/eco_route.tcl flow/lib/supply_check.tcl
top-eco_SETTINGS = setup=$(ECO_SETUP_MARGIN) hold=$(ECO_HOLD_MARGIN) slew=$(ECO_SLEW_MARGIN) reroute=$(ECO_REROUTE_CELLS)
top-eco_OUT = $(TOP_RESULTS)/5_route_eco.odb $(TOP_RESULTS)/6_final_eco.spef
stage-cmd-top-eco:
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/eco.tcl ODB_FILE=$(TOP_RESULTS)/5_route_pre_eco.odb \
		ECO_SPEF=$(TOP_RESULTS)/6_final_pre_eco.spef ECO_OUT=$(TOP_RESULTS)/5_route.odb RUN_LOG_NAME_STEM=eco \
		SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) \
		SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_REROUTE_CELLS='$(ECO_REROUTE_CELLS)'
	$(TOP_ORFS) do-finish
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_eco.odb
	cp $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final_eco.spef

# The ECO's last step (flow/lib/eco_swap.tcl): drivers of pins still near or
# over the slew limit in the extracted layout take the SLVT flavour of their
# cell, which changes no wire; then the final stages and the GDS, which takes
# in the partition's.
top-swap_UP = top-eco bank-final
top-swap_FILES = $(TOP_COMMON) $(TOP_FLOW)/final_pre.tcl flow/lib/eco_swap.tcl
top-swap_OUT = $(addprefix $(TOP_RESULTS)/6_final.,odb gds spef v)
stage-cmd-top-swap:
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/eco_swap.tcl ODB_FILE=$(TOP_RESULTS)/5_route_eco.odb \
		ECO_SPEF=$(TOP_RESULTS)/6_final_eco.spef ECO_OUT=$(TOP_RESULTS)/5_route.odb RUN_LOG_NAME_STEM=eco_swap
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds

# Output-bus revision rmc_top_eco (eco.mk), built on a copy of the final top
revision_UP = top-swap
revision_FILES = $(TOP_COMMON) constraints/rmc_top_eco.sdc flow/rmc_top_eco $(TOP_FLOW)/plan.tcl $(TOP_FLOW)/final_pre.tcl \
	flow/lib/pins.tcl flow/lib/macros.tcl flow/lib/eco_route.tcl flow/lib/supply_check.tcl
revision_OUT = $(addprefix $(ECO_RESULTS)/6_final.,odb gds spef v)
stage-cmd-revision:
	$(MAKE) --no-print-directory eco-revision-copy
	$(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/rmc_top_eco/eco.tcl ODB_FILE=$(ECO_RESULTS)/base.odb \
		ECO_SPEF=$(ECO_RESULTS)/base.spef ECO_OUT=$(ECO_RESULTS)/5_route.odb RUN_LOG_NAME_STEM=eco
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds

# Sign-off runs, own checks and hand-off, keyed like the stages: a run that
# passed is kept while its inputs stand, and one that failed leaves no stamp.
# Job counts fit 15 cores with the steps that overlap: the partition's
# sign-off (6) beside the top's flow (8); the top's sign-off (5) beside the
# revision's flow (6) and the top's own checks; then the revision's sign-off
# (6) beside the top's sign-off and the revision's own checks.
# SIGNOFF_FLAGS=--release (make release) applies the release bars.
SIGNOFF_FLAGS ?=
BANK_SIGNOFF_JOBS = 6
TOP_SIGNOFF_JOBS = 5
ECO_SIGNOFF_JOBS = 6
CHECK_THREADS = 3
SIGNOFF_OUT = $(BUILD)/signoff
SIGNOFF_FILES = signoff rtl tb sim constraints designs design.json runs/signoff.csv
CHECK_FILES = checks.mk eco.mk scripts rtl sim constraints

# $(call signoff_cmd,level,jobs)
define signoff_cmd
	mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/$(1).toml -j $(2) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(1) > $(SIGNOFF_OUT)/$(1).log 2>&1; \
		status=$$?; tail -n 40 $(SIGNOFF_OUT)/$(1).log; exit $$status
endef

signoff-bank_UP = bank-final
signoff-bank_FILES = $(SIGNOFF_FILES)
signoff-bank_SETTINGS = flags=$(SIGNOFF_FLAGS)
signoff-bank_THREADS = $(BANK_SIGNOFF_JOBS)
signoff-bank_OUT = $(SIGNOFF_OUT)/rmc_bank.log
stage-cmd-signoff-bank:
	$(call signoff_cmd,rmc_bank,$(BANK_SIGNOFF_JOBS))

# The top's and the revision's sign-off read the partition's own sign-off
# report: its check 'levels' needs that run to have passed on the same GDS,
# and each partition counts in 'power' with that run's figure. Started
# beside it, they find its folder emptied and fail both (runs/032).
signoff-top_UP = top-swap bank-views bank-final
signoff-top_AFTER = signoff-bank
signoff-top_FILES = $(SIGNOFF_FILES)
signoff-top_SETTINGS = flags=$(SIGNOFF_FLAGS)
signoff-top_THREADS = $(TOP_SIGNOFF_JOBS)
signoff-top_OUT = $(SIGNOFF_OUT)/rmc_top.log
stage-cmd-signoff-top:
	$(call signoff_cmd,rmc_top,$(TOP_SIGNOFF_JOBS))

signoff-revision_UP = revision top-swap bank-views bank-final
signoff-revision_AFTER = signoff-bank
signoff-revision_FILES = $(SIGNOFF_FILES)
signoff-revision_SETTINGS = flags=$(SIGNOFF_FLAGS)
signoff-revision_THREADS = $(ECO_SIGNOFF_JOBS)
signoff-revision_OUT = $(SIGNOFF_OUT)/rmc_top_eco.log
stage-cmd-signoff-revision:
	$(call signoff_cmd,rmc_top_eco,$(ECO_SIGNOFF_JOBS))

# $(call checks_cmd,target,log)
define checks_cmd
	mkdir -p $(SIGNOFF_OUT)
	$(MAKE) --no-print-directory $(1) > $(SIGNOFF_OUT)/$(2).log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL) ' $(SIGNOFF_OUT)/$(2).log; exit $$status
endef

own-checks_UP = bank-final bank-views top-swap
own-checks_FILES = $(CHECK_FILES)
own-checks_THREADS = $(CHECK_THREADS)
own-checks_OUT = $(SIGNOFF_OUT)/own_checks.log
stage-cmd-own-checks:
	$(call checks_cmd,own-checks-run,own_checks)

# The revision's checks share folders with the top's reset and depth checks,
# so they wait for them.
own-checks-eco_UP = revision bank-final bank-views top-swap
own-checks-eco_AFTER = own-checks
own-checks-eco_FILES = $(CHECK_FILES)
own-checks-eco_THREADS = $(CHECK_THREADS)
own-checks-eco_OUT = $(SIGNOFF_OUT)/own_checks_eco.log
stage-cmd-own-checks-eco:
	$(call checks_cmd,own-checks-eco-run,own_checks_eco)

handoff_UP = revision top-swap bank-views bank-final
handoff_AFTER = own-checks-eco
handoff_FILES = handoff.mk $(addprefix scripts/,handoff_views.tcl handoff_check.tcl pin_order.tcl) \
	$(TOP_COMMON) flow/rmc_top_eco/config.mk constraints/rmc_top_eco.sdc flow/rmc_bank/config.mk
handoff_SETTINGS = revisions=$(HANDOFF_REVISIONS)
handoff_THREADS = $(CHECK_THREADS)
handoff_OUT = $(HANDOFF_OUT)/MANIFEST
stage-cmd-handoff:
	$(MAKE) --no-print-directory handoff-views

STAGES = bank-synth bank-floorplan bank-place bank-cts bank-route bank-final bank-views \
	top-synth top-floorplan top-place top-cts top-route top-final top-eco top-swap revision \
	signoff-bank signoff-top signoff-revision own-checks own-checks-eco handoff
$(foreach stage,$(STAGES),$(eval $(stage)_THREADS ?= $(FLOW_THREADS)))
revision_THREADS = $(ECO_THREADS)
$(foreach stage,$(filter bank-% top-% revision,$(STAGES)),$(eval $(stage)_SETTINGS += $(FLOW_SETTINGS)))
$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(stage))))

# Names for the stages
.PHONY: synth-bank floorplan-bank place-bank cts-bank route-bank final-bank abstract-bank \
	synth-top floorplan-top place-top cts-top route-top final-top eco-top eco-revision \
	signoff-bank signoff-top signoff-revision own-checks own-checks-eco handoff stages
synth-bank: $(STAMPS)/bank-synth.stamp
floorplan-bank: $(STAMPS)/bank-floorplan.stamp
place-bank: $(STAMPS)/bank-place.stamp
cts-bank: $(STAMPS)/bank-cts.stamp
route-bank: $(STAMPS)/bank-route.stamp
final-bank: $(STAMPS)/bank-final.stamp
abstract-bank: $(STAMPS)/bank-views.stamp
synth-top: $(STAMPS)/top-synth.stamp
floorplan-top: $(STAMPS)/top-floorplan.stamp
place-top: $(STAMPS)/top-place.stamp
cts-top: $(STAMPS)/top-cts.stamp
route-top: $(STAMPS)/top-route.stamp
final-top: $(STAMPS)/top-final.stamp
eco-top: $(STAMPS)/top-swap.stamp
eco-revision: $(STAMPS)/revision.stamp
signoff-bank: $(STAMPS)/signoff-bank.stamp
signoff-top: $(STAMPS)/signoff-top.stamp
signoff-revision: $(STAMPS)/signoff-revision.stamp
own-checks: $(STAMPS)/own-checks.stamp
own-checks-eco: $(STAMPS)/own-checks-eco.stamp
handoff: $(STAMPS)/handoff.stamp

# Each stage, whether it would run and why, without running anything
stages:
	@$(foreach stage,$(STAGES),echo "$(stage): $(or $($(stage)_STALE),current)";)

# Every level from the checkout to GDS, the sign-off runs, the own checks
# and the hand-off views. Make's -j runs independent stages side by side:
# four at most overlap (the top's sign-off, the revision's flow, the top's
# own checks, and then the revision's sign-off and own checks).
SIGNOFF_MAKE_JOBS = 4
SIGNOFF_GOALS = signoff-bank signoff-top signoff-revision own-checks own-checks-eco handoff
.PHONY: signoff release signoff-graph
signoff:
	+$(MAKE) --no-print-directory -j $(SIGNOFF_MAKE_JOBS) signoff-graph
release:
	+$(MAKE) --no-print-directory -j $(SIGNOFF_MAKE_JOBS) signoff-graph SIGNOFF_FLAGS=--release

signoff-graph: $(SIGNOFF_GOALS)
	@for log in $(SIGNOFF_OUT)/rmc_bank.log $(SIGNOFF_OUT)/rmc_top.log $(SIGNOFF_OUT)/rmc_top_eco.log; do \
		grep -h '^SIGNOFF ' $$log || { echo "no verdict in $$log"; exit 1; }; \
	done
