# Hand-off to chip integration

HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_REVISIONS ?= rmc_top rmc_top_eco
HANDOFF_CELL = rmc_top
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift

# Final database of each revision, with its GDS, netlist and SPEF beside it
HANDOFF_DB_rmc_top ?= $(TOP_RESULTS)/6_final.odb
HANDOFF_DB_rmc_top_eco ?= $(BUILD)/rmc_top_eco/results/asap7/rmc_top/base/6_final.odb
HANDOFF_CONFIG_rmc_top ?= $(PROJECT_ROOT)/flow/rmc_top/config.mk
HANDOFF_CONFIG_rmc_top_eco ?= $(PROJECT_ROOT)/flow/rmc_top_eco/config.mk

# The partition's views are the ones the top was built and signed off on
HANDOFF_BANK_VIEWS ?= $(BANK_ABSTRACT)
HANDOFF_BANK_DB ?= $(BANK_RESULTS)/6_final.odb

HANDOFF_TOP_VIEWS = $(HANDOFF_CELL).gds $(HANDOFF_CELL).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CELL)_$(corner).lib) \
	$(HANDOFF_CELL).v $(HANDOFF_CELL).spef \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CELL)_$(mode).sdc)
HANDOFF_FILES = $(foreach revision,$(HANDOFF_REVISIONS),$(addprefix $(revision)/,$(HANDOFF_TOP_VIEWS))) \
	$(addprefix rmc_bank/,$(BANK_VIEWS)) \
	$(foreach block,$(HANDOFF_REVISIONS) rmc_bank,pin_order_$(block).csv)

# $(call handoff_require,file ...)
handoff_require = for file in $(1); do \
		test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; \
	done

# $(call handoff_session,config,work folder,script,variables)
# Each session is an ORFS run of its own, which sets the kit's libraries.
handoff_session = $(ORFS) DESIGN_CONFIG=$(1) WORK_HOME=$(2) BANK_ABSTRACT=$(HANDOFF_BANK_VIEWS) \
	run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/$(3) $(4)

.PHONY: handoff-views handoff-bank pin-orders selftest-pin-order

# Stage handoff (flow.mk, make handoff) runs this once its inputs change
handoff-views: $(addprefix handoff-,$(HANDOFF_REVISIONS)) handoff-bank pin-orders
	rm -f $(HANDOFF_OUT)/MANIFEST
	cd $(HANDOFF_OUT) && $(call handoff_require,$(HANDOFF_FILES))
	cd $(HANDOFF_OUT) && { \
		echo "file bytes sha256"; \
		for file in $(HANDOFF_FILES); do \
			echo "$$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1)"; \
		done; \
	} > MANIFEST.new
	mv $(HANDOFF_OUT)/MANIFEST.new $(HANDOFF_OUT)/MANIFEST
	@echo "PASS handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF_OUT)/MANIFEST"

# Views of one revision, then each read back in a fresh session. Liberty and
# LEF come one corner a session, and the SDC of each mode is written as
# sign-off reads it. The kit's extraction rules have one corner, so the
# flow's SPEF serves every timing corner. The top's configuration has no
# typical corner, so its libraries are given here.
# $(call handoff_revision,revision)
define handoff_revision
.PHONY: handoff-$(1)
handoff-$(1):
	$$(call handoff_require,$$(HANDOFF_CONFIG_$(1)) $$(foreach suffix,odb gds v spef,$$(basename $$(HANDOFF_DB_$(1))).$$(suffix)) \
		$$(addprefix $$(HANDOFF_BANK_VIEWS)/,$$(BANK_VIEWS)))
	rm -rf $$(HANDOFF_OUT)/$(1) $$(HANDOFF_OUT)/work/$(1)
	mkdir -p $$(HANDOFF_OUT)/$(1)
	for suffix in gds v spef; do \
		cp $$(basename $$(HANDOFF_DB_$(1))).$$$$suffix $$(HANDOFF_OUT)/$(1)/$$(HANDOFF_CELL).$$$$suffix || exit 1; \
	done
	for step in $$(addprefix HANDOFF_CORNER=,$$(HANDOFF_CORNERS)) $$(addprefix HANDOFF_MODE=,$$(HANDOFF_MODES)); do \
		$$(call handoff_session,$$(HANDOFF_CONFIG_$(1)),$$(HANDOFF_OUT)/work/$(1),handoff_views.tcl, \
			TYPICAL_LIB_FILES='$$$$(TC_NLDM_LIB_FILES) $$(HANDOFF_BANK_VIEWS)/rmc_bank_typical.lib' \
			ODB_FILE=$$(HANDOFF_DB_$(1)) HANDOFF_DIR=$$(HANDOFF_OUT)/$(1) $$$$step \
			RUN_LOG_NAME_STEM=handoff_$$$${step#*=}) || exit 1; \
	done
	$$(call handoff_require,$$(addprefix $$(HANDOFF_OUT)/$(1)/,$$(HANDOFF_TOP_VIEWS)))
	for step in HANDOFF_CHECK=views $$(addprefix HANDOFF_MODE=,$$(HANDOFF_MODES)); do \
		$$(call handoff_session,$$(HANDOFF_CONFIG_$(1)),$$(HANDOFF_OUT)/work/$(1),handoff_check.tcl, \
			BANK_ABSTRACT=$$(HANDOFF_OUT)/rmc_bank HANDOFF_DIR=$$(HANDOFF_OUT)/$(1) HANDOFF_CELL=$$(HANDOFF_CELL) \
			$$$$step RUN_LOG_NAME_STEM=check_$$$${step#*=}) || exit 1; \
	done
endef
$(foreach revision,$(sort rmc_top rmc_top_eco $(HANDOFF_REVISIONS)),$(eval $(call handoff_revision,$(revision))))

# The revisions are read back on the partition's handed-off views.
$(addprefix handoff-,$(HANDOFF_REVISIONS)): handoff-bank

handoff-bank:
	$(call handoff_require,$(addprefix $(HANDOFF_BANK_VIEWS)/,$(BANK_VIEWS)))
	rm -rf $(HANDOFF_OUT)/rmc_bank $(HANDOFF_OUT)/work/rmc_bank
	mkdir -p $(HANDOFF_OUT)/rmc_bank
	cp $(addprefix $(HANDOFF_BANK_VIEWS)/,$(BANK_VIEWS)) $(HANDOFF_OUT)/rmc_bank/
	$(call handoff_session,$(PROJECT_ROOT)/flow/rmc_bank/config.mk,$(HANDOFF_OUT)/work/rmc_bank,handoff_check.tcl, \
		HANDOFF_DIR=$(HANDOFF_OUT)/rmc_bank HANDOFF_CELL=rmc_bank RUN_LOG_NAME_STEM=check_views)

# Pin order of each revision and of the partition, from the final databases
HANDOFF_PIN_BLOCKS = $(foreach revision,$(HANDOFF_REVISIONS),$(revision):$(HANDOFF_DB_$(revision))) \
	rmc_bank:$(HANDOFF_BANK_DB)

pin-orders:
	mkdir -p $(HANDOFF_OUT)
	for block in $(HANDOFF_PIN_BLOCKS); do \
		name=$${block%%:*}; \
		rm -f $(HANDOFF_OUT)/pin_order_$$name.csv; \
		test -s $${block#*:} || { echo "pin-orders: $${block#*:} is missing or empty"; exit 1; }; \
		ODB=$${block#*:} OUT=$(HANDOFF_OUT)/pin_order_$$name.csv $(OPENROAD) scripts/pin_order.tcl || exit 1; \
	done

# The script on the good case, whose order must match the committed one, and
# on two bad cases, a pin off the die edge and a block without signal pins,
# on which it must fail
PIN_ORDER_CASE = tests/cases/pin-order
PIN_ORDER_SELFTEST ?= $(SELFTEST_OUT)/pin-order
PIN_ORDER = $(OPENROAD) scripts/pin_order.tcl

selftest-pin-order:
	rm -rf $(PIN_ORDER_SELFTEST)
	mkdir -p $(PIN_ORDER_SELFTEST)
	for case in good off_edge no_pins; do \
		FLOW_HOME=$(FLOW_HOME) PINS=$(PIN_ORDER_CASE)/$$case.pins ODB=$(PIN_ORDER_SELFTEST)/$$case.odb \
			$(OPENROAD) $(PIN_ORDER_CASE)/make_db.tcl > $(PIN_ORDER_SELFTEST)/$$case.db.log || exit 1; \
	done
	ODB=$(PIN_ORDER_SELFTEST)/good.odb OUT=$(PIN_ORDER_SELFTEST)/good.csv $(PIN_ORDER) > $(PIN_ORDER_SELFTEST)/good.log
	diff $(PIN_ORDER_CASE)/good.csv $(PIN_ORDER_SELFTEST)/good.csv
	! ODB=$(PIN_ORDER_SELFTEST)/off_edge.odb OUT=$(PIN_ORDER_SELFTEST)/off_edge.csv $(PIN_ORDER) \
		> $(PIN_ORDER_SELFTEST)/off_edge.log 2>&1
	grep -qF 'in[1] at (3.000, 1.048) um is off the die edge' $(PIN_ORDER_SELFTEST)/off_edge.log
	grep -q 'FLW-0981' $(PIN_ORDER_SELFTEST)/off_edge.log
	test ! -e $(PIN_ORDER_SELFTEST)/off_edge.csv
	! ODB=$(PIN_ORDER_SELFTEST)/no_pins.odb OUT=$(PIN_ORDER_SELFTEST)/no_pins.csv $(PIN_ORDER) \
		> $(PIN_ORDER_SELFTEST)/no_pins.log 2>&1
	grep -q 'FLW-0982' $(PIN_ORDER_SELFTEST)/no_pins.log
	test ! -e $(PIN_ORDER_SELFTEST)/no_pins.csv
	@echo "PASS selftest-pin-order"
