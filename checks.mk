# Project checks outside sign-off. Each reads what the flow has built and
# never rebuilds it.

.PHONY: check-xreset check-depth check-vt-bank check-vt-top

check-xreset:
	FLOW_HOME=$(FLOW_HOME) scripts/xcheck_reset.sh

# Both levels run, and either failing fails the target.
check-depth:
	status=0; \
	FLOW_HOME=$(FLOW_HOME) LEVEL=rmc_top NETLIST=$(TOP_RESULTS)/1_2_yosys.v \
		BANK_LEF=$(BANK_ABSTRACT)/rmc_bank.lef \
		$(OPENROAD) scripts/pipeline_depth.tcl || status=1; \
	FLOW_HOME=$(FLOW_HOME) LEVEL=rmc_bank NETLIST=$(BANK_RESULTS)/1_2_yosys.v \
		$(OPENROAD) scripts/pipeline_depth.tcl || status=1; \
	exit $$status

check-vt-bank:
	ODB=$(BANK_RESULTS)/$(STAGE).odb $(OPENROAD) scripts/vt_share.tcl

check-vt-top:
	ODB=$(TOP_RESULTS)/$(STAGE).odb $(OPENROAD) scripts/vt_share.tcl

# Scan shift simulation through every chain of the final netlists
SCAN_BANK_NETLIST ?= $(BANK_RESULTS)/6_final.v
SCAN_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
SCAN_WORK = $(BUILD)/scan
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --flow-home $(FLOW_HOME) --jobs 2

.PHONY: check-scan-bank check-scan-top selftest-scan-shift
check-scan-bank:
	$(SCAN_SHIFT) --level bank --netlist $(SCAN_BANK_NETLIST) --out $(SCAN_WORK)/bank

# The top netlist instantiates the partition netlist as rmc_bank.
check-scan-top:
	$(SCAN_SHIFT) --level top --netlist $(SCAN_TOP_NETLIST) \
		--bank-netlist $(SCAN_BANK_NETLIST) --out $(SCAN_WORK)/top

# The small committed partition must pass, and each copy broken by sed must
# fail for its own reason: an open SI link, a flop that ignores scan_en, and
# a chain that ends on a synchronizer's first stage.
SCAN_TINY = tests/cases/scan-shift/rmc_bank_tiny.v
SCAN_SELFTEST = $(SCAN_WORK)/selftest

selftest-scan-shift:
	mkdir -p $(SCAN_SELFTEST)
	$(SCAN_SHIFT) --level bank --netlist $(SCAN_TINY) --out $(SCAN_SELFTEST)/good \
		> $(SCAN_SELFTEST)/good.log
	grep -q '^PASS scan-bank' $(SCAN_SELFTEST)/good.log
	sed 's/\.SI(chain_2_q0)/.SI(chain_2_q1)/' $(SCAN_TINY) > $(SCAN_SELFTEST)/open_si.v
	! $(SCAN_SHIFT) --level bank --netlist $(SCAN_SELFTEST)/open_si.v \
		--out $(SCAN_SELFTEST)/open_si > $(SCAN_SELFTEST)/open_si.log
	grep -q '^FAIL scan-bank chain trace: chain 2 cannot be traced' $(SCAN_SELFTEST)/open_si.log
	sed "/count_q\[0\]/,/\.SI(/s/\.SE(scan_enable)/.SE(1'b0)/" $(SCAN_TINY) > $(SCAN_SELFTEST)/stuck_se.v
	! $(SCAN_SHIFT) --level bank --netlist $(SCAN_SELFTEST)/stuck_se.v \
		--out $(SCAN_SELFTEST)/stuck_se > $(SCAN_SELFTEST)/stuck_se.log
	grep -q '^FAIL scan-bank shift simulation: chain 1 shifted' $(SCAN_SELFTEST)/stuck_se.log
	sed 's/\\state_q\[1\]\$$_DFF_P_ /\\u_sync_reset\/stage$$_DFF_P_ /' $(SCAN_TINY) > $(SCAN_SELFTEST)/sync_last.v
	! $(SCAN_SHIFT) --level bank --netlist $(SCAN_SELFTEST)/sync_last.v \
		--out $(SCAN_SELFTEST)/sync_last > $(SCAN_SELFTEST)/sync_last.log
	grep -q '^FAIL scan-bank chain trace: chain 0 ends on the synchronizer stage' $(SCAN_SELFTEST)/sync_last.log
	@echo "PASS selftest-scan-shift"

# Flat timing of rmc_top with its eight partitions, the clock tree over all
# registers and the ECO's output budget. Each session is one corner and mode.

.PHONY: check-flat-timing check-clock-tree check-eco-budget check-flat-slew
.PHONY: selftest-flat-timing selftest-flat-si selftest-clock-tree selftest-eco-budget selftest-flat-slew

FLAT_OUT = $(BUILD)/flat_timing
FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
FLAT_BANK_NETLIST ?= $(BANK_RESULTS)/6_final.v
FLAT_BANK_SPEF ?= $(BANK_RESULTS)/6_final.spef
FLAT_SDC ?= constraints/rmc_top.sdc
FLAT_TIMEOUT ?= 3600
ECO_OUTPUT_DELAY ?= 550

FLAT_STA = FLOW_HOME=$(FLOW_HOME) TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	BANK_NETLIST=$(FLAT_BANK_NETLIST) BANK_SPEF=$(FLAT_BANK_SPEF) SDC=$(FLAT_SDC) \
	ECO_OUTPUT_DELAY=$(ECO_OUTPUT_DELAY) REPORTS=$(FLAT_OUT) \
	timeout $(FLAT_TIMEOUT) sta -no_init -threads 2 -exit scripts/flat_timing.tcl

# $(call flat_sessions,check,corner:mode:scan_en ...)
# Two sessions run at a time. A session that crashes or times out leaves no
# PASS line in its log, so it fails.
define flat_sessions
	@mkdir -p $(FLAT_OUT)
	@rm -f $(foreach session,$(2),$(FLAT_OUT)/$(1)_$(subst :,_,$(session)).log)
	@printf '%s\n' $(2) | xargs -P 2 -n 1 sh -c 'set -- $$(echo $$0 | tr : " "); \
		CHECK=$(1) CORNER=$$1 MODE=$$2 SCAN_EN=$$3 $(FLAT_STA) \
		> $(FLAT_OUT)/$(1)_$$1_$$2_$$3.log 2>&1' || true
	@passed=; failed=; \
	for session in $(2); do \
		log=$(FLAT_OUT)/$(1)_$$(echo $$session | tr : _).log; \
		cat $$log 2>/dev/null; \
		last=$$(tail -n 1 $$log 2>/dev/null); \
		case "$$last" in \
			"PASS $(1) "*) passed="$$passed; $${last#PASS $(1) }" ;; \
			"FAIL $(1) "*) failed="$$failed; $${last#FAIL $(1) }" ;; \
			*) failed="$$failed; $$session: no result, see $$log" ;; \
		esac; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL $(1): $${failed#; }"; exit 1; fi; \
	echo "PASS $(1): $${passed#; }"
endef

# Setup at slow, hold at slow and fast, in both modes. In shift the clock
# gates stop the gated registers while scan_en is held, so shift also runs
# with scan_en free.
check-flat-timing:
	$(call flat_sessions,flat-timing,slow:func:held fast:func:held slow:shift:held fast:shift:held slow:shift:free fast:shift:free)

check-clock-tree:
	$(call flat_sessions,clock-tree,slow:func:held fast:func:held)

check-eco-budget:
	$(call flat_sessions,eco-budget,slow:func:held)

# Slew over the flat design, partitions' cells included, at both corners
check-flat-slew:
	$(call flat_sessions,flat-slew,slow:func:held fast:func:held)

# Bad inputs
# A stand-in top of eight two-flop partitions, with a slow net in the
# partition, a slow clock branch to u_bank_3 or slow m_axis_* nets.
FLAT_CASE = tests/cases/flat-timing
FLAT_CASE_INPUTS = FLAT_TOP_NETLIST=$(FLAT_CASE)/top.v FLAT_BANK_NETLIST=$(FLAT_CASE)/bank.v \
	FLAT_BANK_SPEF=$(FLAT_CASE)/bank.spef FLAT_SDC=$(FLAT_CASE)/top.sdc

# $(call flat_selftest,check,top SPEF,expected FAIL line as an extended regular expression)
define flat_selftest
	@mkdir -p $(FLAT_OUT)/selftest
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$(1) $(FLAT_CASE_INPUTS) FLAT_TOP_SPEF=$(2) \
			FLAT_OUT=$(FLAT_OUT)/selftest/$(1) > $(FLAT_OUT)/selftest/$(1).log 2>&1; then \
		echo "FAIL selftest-$(1): check-$(1) passed its bad input"; exit 1; \
	fi; \
	grep '^FAIL $(1): ' $(FLAT_OUT)/selftest/$(1).log; \
	if ! grep -Eqx '$(3)' $(FLAT_OUT)/selftest/$(1).log; then \
		echo "FAIL selftest-$(1): check-$(1) failed for another reason, see $(FLAT_OUT)/selftest/$(1).log"; exit 1; \
	fi; \
	echo "PASS selftest-$(1)"
endef

selftest-flat-timing:
	$(call flat_selftest,flat-timing,$(FLAT_CASE)/top.spef,FAIL flat-timing: slow/func: setup slack -[0-9.]+ ps)

# An SI pin left without a check must still fail when a register, not a scan
# input, feeds it: the case's SDC with a false path to one such pin.
FLAT_SI_CASE = $(FLAT_OUT)/selftest/si_false.sdc

selftest-flat-si:
	@mkdir -p $(FLAT_OUT)/selftest
	@cp $(FLAT_CASE)/top.sdc $(FLAT_SI_CASE)
	@echo 'set_false_path -to [get_pins u_in_0/SI]' >> $(FLAT_SI_CASE)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-flat-timing $(FLAT_CASE_INPUTS) \
			FLAT_SDC=$(FLAT_SI_CASE) FLAT_TOP_SPEF=$(FLAT_CASE)/top.spef \
			FLAT_OUT=$(FLAT_OUT)/selftest/si > $(FLAT_OUT)/selftest/si.log 2>&1; then \
		echo "FAIL selftest-flat-si: check-flat-timing passed its bad input"; exit 1; \
	fi; \
	grep '^FAIL flat-timing: ' $(FLAT_OUT)/selftest/si.log; \
	if ! grep -Eq '^FAIL flat-timing: .*slow/func: .*1 register D or SI pins unconstrained, first u_in_0/SI' \
			$(FLAT_OUT)/selftest/si.log; then \
		echo "FAIL selftest-flat-si: check-flat-timing did not fail on u_in_0/SI, see $(FLAT_OUT)/selftest/si.log"; exit 1; \
	fi; \
	echo "PASS selftest-flat-si"

# The case's 3 kOhm and 0.3 pF net inside each partition
selftest-flat-slew:
	$(call flat_selftest,flat-slew,$(FLAT_CASE)/top.spef,FAIL flat-slew: slow/func: [0-9]+ pins over the slew limit \([0-9]+ inside the partitions\) up to [0-9.]+ ps(; fast/func: .*)?)

selftest-clock-tree:
	$(call flat_selftest,clock-tree,tests/cases/clock-tree/top.spef,FAIL clock-tree: slow/func: skew [0-9.]+ ps over 100 ps(; fast/func: skew [0-9.]+ ps over 100 ps)?)

selftest-eco-budget:
	$(call flat_selftest,eco-budget,tests/cases/eco-budget/top.spef,FAIL eco-budget: slow/func: m_axis_\* slack -[0-9.]+ ps at 550 ps output delay)

# Bad inputs for the reset, depth and SLVT share checks. Each check must pass
# the good form of its input and fail the bad one for the expected reason.
SELFTEST_OUT = $(BUILD)/selftest

.PHONY: selftest-xreset selftest-depth selftest-vt-share

# The real RTL, then a copy whose input lanes leave their record counter out
# of reset, so s_axis_tready is unknown until the first frame starts. The cmp
# stops the test when the sed no longer finds the reset line.
XRESET_SELFTEST = $(SELFTEST_OUT)/xreset
XRESET_LANE = $(XRESET_SELFTEST)/rmc_lane_in.sv

selftest-xreset:
	mkdir -p $(XRESET_SELFTEST)
	FLOW_HOME=$(FLOW_HOME) OUT=$(XRESET_SELFTEST)/good scripts/xcheck_reset.sh \
		> $(XRESET_SELFTEST)/good.log
	grep -q '^PASS xcheck' $(XRESET_SELFTEST)/good.log
	sed "/if (!rst_n)/,/end else/{/remaining <= '0;/d}" rtl/top/rmc_lane_in.sv > $(XRESET_LANE)
	! cmp -s rtl/top/rmc_lane_in.sv $(XRESET_LANE)
	sed 's#"rtl/top/rmc_lane_in.sv"#"$(XRESET_LANE)"#' design.json > $(XRESET_SELFTEST)/design.json
	! FLOW_HOME=$(FLOW_HOME) DESIGN=$(XRESET_SELFTEST)/design.json OUT=$(XRESET_SELFTEST)/no_reset \
		scripts/xcheck_reset.sh > $(XRESET_SELFTEST)/no_reset.log
	grep -q '^FAIL xcheck: [0-9]* errors' $(XRESET_SELFTEST)/no_reset.log
	grep -q 's_axis_tready\[0\] is x' $(XRESET_SELFTEST)/no_reset.log
	@echo "PASS selftest-xreset"

# Both levels, each one stage too deep and then one stage shorter by sed
DEPTH_CASE = tests/cases/depth
DEPTH_SELFTEST = $(SELFTEST_OUT)/depth
DEPTH = FLOW_HOME=$(FLOW_HOME) $(OPENROAD) scripts/pipeline_depth.tcl

selftest-depth:
	mkdir -p $(DEPTH_SELFTEST)
	! LEVEL=rmc_bank NETLIST=$(DEPTH_CASE)/rmc_bank_deep.v $(DEPTH) > $(DEPTH_SELFTEST)/bank_deep.log
	grep -q '^  FAIL FIFO storage: 14 stages (limit 13) at u_out_fifo/entry_q' $(DEPTH_SELFTEST)/bank_deep.log
	grep -q '^FAIL depth rmc_bank: 2 failed' $(DEPTH_SELFTEST)/bank_deep.log
	sed 's/\.data_in(pipe\[11\])/.data_in(pipe[10])/' $(DEPTH_CASE)/rmc_bank_deep.v > $(DEPTH_SELFTEST)/rmc_bank.v
	LEVEL=rmc_bank NETLIST=$(DEPTH_SELFTEST)/rmc_bank.v $(DEPTH) > $(DEPTH_SELFTEST)/bank.log
	grep -q '^PASS depth rmc_bank' $(DEPTH_SELFTEST)/bank.log
	! LEVEL=rmc_top NETLIST=$(DEPTH_CASE)/rmc_top_deep.v BANK_LEF=$(DEPTH_CASE)/rmc_bank.lef \
		$(DEPTH) > $(DEPTH_SELFTEST)/top_deep.log
	grep -q '^  FAIL s_axis in: 6 stages (limit 5) at u_bank_0/s_axis_tvalid' $(DEPTH_SELFTEST)/top_deep.log
	grep -q '^FAIL depth rmc_top: 1 failed' $(DEPTH_SELFTEST)/top_deep.log
	sed 's/\.s_axis_tvalid(valid_q\[5\])/.s_axis_tvalid(valid_q[4])/' $(DEPTH_CASE)/rmc_top_deep.v \
		> $(DEPTH_SELFTEST)/rmc_top.v
	LEVEL=rmc_top NETLIST=$(DEPTH_SELFTEST)/rmc_top.v BANK_LEF=$(DEPTH_CASE)/rmc_bank.lef \
		$(DEPTH) > $(DEPTH_SELFTEST)/top.log
	grep -q '^PASS depth rmc_top' $(DEPTH_SELFTEST)/top.log
	@echo "PASS selftest-depth"

# The tiny partition at 50% SLVT, then at 25% with its flip-flop made RVT
VT_CASE = tests/cases/vt-share
VT_SELFTEST = $(SELFTEST_OUT)/vt
VT_DB = FLOW_HOME=$(FLOW_HOME) $(OPENROAD) $(VT_CASE)/make_db.tcl

selftest-vt-share:
	mkdir -p $(VT_SELFTEST)
	rm -f $(VT_SELFTEST)/*.odb
	NETLIST=$(VT_CASE)/rmc_bank_slvt.v ODB=$(VT_SELFTEST)/slvt.odb $(VT_DB) > $(VT_SELFTEST)/slvt_db.log
	! ODB=$(VT_SELFTEST)/slvt.odb $(OPENROAD) scripts/vt_share.tcl > $(VT_SELFTEST)/slvt.log
	grep -qx 'FAIL vt rmc_bank: SLVT share 50.0% over 32%' $(VT_SELFTEST)/slvt.log
	sed 's/DFFHQNx1_ASAP7_75t_SL/DFFHQNx1_ASAP7_75t_R/' $(VT_CASE)/rmc_bank_slvt.v > $(VT_SELFTEST)/rmc_bank.v
	NETLIST=$(VT_SELFTEST)/rmc_bank.v ODB=$(VT_SELFTEST)/rvt.odb $(VT_DB) > $(VT_SELFTEST)/rvt_db.log
	ODB=$(VT_SELFTEST)/rvt.odb $(OPENROAD) scripts/vt_share.tcl > $(VT_SELFTEST)/rvt.log
	grep -q '^PASS vt rmc_bank' $(VT_SELFTEST)/rvt.log
	@echo "PASS selftest-vt-share"

# Idle against full-load standard-cell power, from a gate-level run of the
# workload, judged at SS and reported at TT
.PHONY: check-idle-power selftest-idle-power
IDLE_POWER_OUT ?= $(BUILD)/power

check-idle-power:
	FLOW_HOME=$(FLOW_HOME) OUT=$(IDLE_POWER_OUT) scripts/idle_power.sh

# Both cases must fail on the ratio at SS and on nothing else. The clock
# case keeps its clock running between frames. The leakage case is within
# the limit at TT and over it at SS, so it shows which corner is judged.
IDLE_POWER_CASE = tests/cases/idle-power
selftest-idle-power:
	mkdir -p $(IDLE_POWER_OUT)
	set -e; \
	for case in clock leakage; do \
		if [ $$case = clock ]; then files=$(IDLE_POWER_CASE); else files=$(IDLE_POWER_CASE)/leakage; fi; \
		log=$(IDLE_POWER_OUT)/selftest_$$case.log; \
		status=0; \
		FLOW_HOME=$(FLOW_HOME) OUT=$(IDLE_POWER_OUT)/selftest_$$case \
		TOP_NETLIST=$$files/top.v TOP_SPEF=$$files/top.spef BANK_NETLIST=$$files/bank.v BANK_SPEF=$$files/bank.spef \
		SDC=$$files/top.sdc BUSY_VCD=$$files/busy.vcd IDLE_VCD=$$files/idle.vcd \
		scripts/idle_power.sh > $$log 2>&1 || status=$$?; \
		tail -n 5 $$log; \
		if [ $$status -eq 0 ] || ! tail -n 1 $$log | \
			grep -q '^FAIL idle-power at SS: idle power [0-9.]*% of full load, over 15%$$'; then \
			echo "FAIL selftest-idle-power: the $$case case did not fail on the idle ratio at SS alone"; \
			exit 1; \
		fi; \
	done; \
	awk '$$1 == "TT" && /reported only/ { found = 1; exit !($$9 + 0 < 15) } END { if (!found) exit 1 }' \
		$(IDLE_POWER_OUT)/selftest_leakage.log || \
		{ echo "FAIL selftest-idle-power: the leakage case is not within the limit at TT"; exit 1; }
	@echo "PASS selftest-idle-power"
