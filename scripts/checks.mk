# PROJECT CHECKS
CHECK_DB       ?= $(OUT)/$(FINAL).odb
FLOORPLAN_DB   ?= $(OUT)/3_floorplan.odb
# The hand-off SPEF belongs to the final database only. Any other database is
# extracted, or estimated when it is not routed.
CHECK_SPEF     ?= $(if $(filter $(OUT)/$(FINAL).odb,$(CHECK_DB)),$(OUT)/views/$(DESIGN).spef)
HOLD_PATTERN   ?= hold*
CHECK_THREADS  ?= 4
CHECK_DIR      := $(OUT)/checks
CHECK_OPENROAD := env THREADS=$(CHECK_THREADS) timeout 3600 openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)
CHECK_LINES    := grep -vE '^\[(INFO|WARNING)'
CHECKS         := check-clocks check-shift-clocks check-hold-area check-vt check-utilization check-scan

.PHONY: project-checks $(CHECKS) test-checks report-clock-leaves

# Every check runs, and the target fails after the last one if any failed.
project-checks:
	@failed=""; \
	for check in $(CHECKS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "PROJECT CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "PROJECT CHECKS PASS"

# CLOCK TREES
check-clocks: libs
	@mkdir -p $(CHECK_DIR)
	@failed=0; \
	for corner in SS TT FF; do \
	    CORNER=$$corner CHECK_DB=$(CHECK_DB) SPEF=$(CHECK_SPEF) \
	        $(CHECK_OPENROAD) scripts/check_clocks.tcl > $(CHECK_DIR)/clocks_$$corner.log 2>&1 || failed=1; \
	    $(CHECK_LINES) $(CHECK_DIR)/clocks_$$corner.log; \
	done; \
	exit $$failed

# CLOCK LEAVES
# A report, not a check: the earliest and latest leaves of one clock with
# every tree cell on their paths, and each clock gate's spread.
LEAF_CORNER ?= SS
LEAF_CLOCK  ?= clk_core
LEAF_COUNT  ?= 20

report-clock-leaves: libs
	@mkdir -p $(CHECK_DIR)
	@CORNER=$(LEAF_CORNER) CLOCK=$(LEAF_CLOCK) LEAF_COUNT=$(LEAF_COUNT) CHECK_DB=$(CHECK_DB) SPEF=$(CHECK_SPEF) \
	    $(CHECK_OPENROAD) scripts/report_clock_leaves.tcl > $(CHECK_DIR)/clock_leaves_$(LEAF_CORNER).log 2>&1; \
	    status=$$?; $(CHECK_LINES) $(CHECK_DIR)/clock_leaves_$(LEAF_CORNER).log; exit $$status

# CROSSINGS
# A report, not a check: the worst path of each crossing against its bound,
# and every Gray write pointer bit against the clk_core period, at SS.
.PHONY: report-crossings

report-crossings: libs
	@mkdir -p $(CHECK_DIR)
	@for mode in func shift; do \
	    CORNER=SS MODE=$$mode CHECK_DB=$(CHECK_DB) SPEF=$(CHECK_SPEF) \
	        $(CHECK_OPENROAD) scripts/report_crossings.tcl > $(CHECK_DIR)/crossings_$$mode.log 2>&1 || \
	        { tail -5 $(CHECK_DIR)/crossings_$$mode.log; exit 1; }; \
	    $(CHECK_LINES) $(CHECK_DIR)/crossings_$$mode.log; \
	done

# SHIFT CLOCKS
check-shift-clocks: libs
	@mkdir -p $(CHECK_DIR)
	@CHECK_DB=$(CHECK_DB) $(CHECK_OPENROAD) scripts/check_shift_clocks.tcl \
	    > $(CHECK_DIR)/shift_clocks.log 2>&1; status=$$?; $(CHECK_LINES) $(CHECK_DIR)/shift_clocks.log; exit $$status

# HOLD FIX
check-hold-area: libs
	@mkdir -p $(CHECK_DIR)
	@CHECK_DB=$(CHECK_DB) HOLD_PATTERN='$(HOLD_PATTERN)' $(CHECK_OPENROAD) scripts/check_hold_area.tcl \
	    > $(CHECK_DIR)/hold_area.log 2>&1; status=$$?; $(CHECK_LINES) $(CHECK_DIR)/hold_area.log; exit $$status

# THRESHOLD VOLTAGE
check-vt:
	@mkdir -p $(CHECK_DIR)
	@CHECK_DB=$(CHECK_DB) $(CHECK_OPENROAD) scripts/check_vt.tcl \
	    > $(CHECK_DIR)/vt.log 2>&1; status=$$?; $(CHECK_LINES) $(CHECK_DIR)/vt.log; exit $$status

# UTILIZATION
check-utilization:
	@mkdir -p $(CHECK_DIR)
	@CHECK_DB=$(CHECK_DB) FLOORPLAN_DB=$(FLOORPLAN_DB) $(CHECK_OPENROAD) scripts/check_utilization.tcl \
	    > $(CHECK_DIR)/utilization.log 2>&1; status=$$?; $(CHECK_LINES) $(CHECK_DIR)/utilization.log; exit $$status

# SCAN SHIFT
check-scan: libs
	@CHECK_THREADS=$(CHECK_THREADS) sh scripts/check_scan.sh $(CHECK_DB) $(CHECK_DIR)/scan

# BAD INPUTS
# Each check must fail on a doctored copy of the database and name the cause.
# $(1) label, $(2) check command, $(3) log, $(4) line that names the cause
CASE_DIR := $(CHECK_DIR)/cases

define expect_failure
	@if $(2) > $(3) 2>&1; then echo "$(1): the check passed a bad input"; exit 1; fi
	@grep -E '$(4)' $(3) || { echo "$(1): the check failed without naming the cause, see $(3)"; exit 1; }
	@echo "$(1): fails as it must"
endef

# $(1) case script, $(2) source database
define make_case
	@mkdir -p $(CASE_DIR)
	@echo "case $(1)"
	@SOURCE_DB=$(2) BAD_DB=$(CASE_DIR)/$(1).odb $(CHECK_OPENROAD) tests/cases/$(1).tcl > $(CASE_DIR)/$(1)_make.log 2>&1 \
	    || { tail -5 $(CASE_DIR)/$(1)_make.log; exit 1; }
endef

test-checks: libs
	$(call make_case,late_clock_sink,$(CHECK_DB))
	$(call expect_failure,clock skew,env CORNER=TT CHECK_DB=$(CASE_DIR)/late_clock_sink.odb \
	    $(CHECK_OPENROAD) scripts/check_clocks.tcl,$(CASE_DIR)/late_clock_sink.log,^FAIL skew clk_apb)
	@mkdir -p $(CASE_DIR)
	$(call expect_failure,shift clocks,env CHECK_DB=$(CHECK_DB) SHIFT_SDC=tests/cases/shift_port_case.sdc \
	    $(CHECK_OPENROAD) scripts/check_shift_clocks.tcl,$(CASE_DIR)/shift_port_case.log,^FAIL [0-9]+ chain members have no clock)
	$(call make_case,added_hold_cells,$(CHECK_DB))
	$(call expect_failure,hold-fix area,env CHECK_DB=$(CASE_DIR)/added_hold_cells.odb HOLD_PATTERN='$(HOLD_PATTERN)' \
	    $(CHECK_OPENROAD) scripts/check_hold_area.tcl,$(CASE_DIR)/added_hold_cells.log,^FAIL hold-fix area)
	$(call expect_failure,hold cells unnamed,env CHECK_DB=$(CHECK_DB) HOLD_PATTERN=no_such_cell* \
	    $(CHECK_OPENROAD) scripts/check_hold_area.tcl,$(CASE_DIR)/unnamed_hold_cells.log,^FAIL no cell is named)
	$(call make_case,slvt_swap,$(CHECK_DB))
	$(call expect_failure,SLVT share,env CHECK_DB=$(CASE_DIR)/slvt_swap.odb \
	    $(CHECK_OPENROAD) scripts/check_vt.tcl,$(CASE_DIR)/slvt_swap.log,^FAIL SLVT)
	$(call make_case,shrunk_core,$(FLOORPLAN_DB))
	$(call expect_failure,utilization,env CHECK_DB=$(CHECK_DB) FLOORPLAN_DB=$(CASE_DIR)/shrunk_core.odb \
	    $(CHECK_OPENROAD) scripts/check_utilization.tcl,$(CASE_DIR)/shrunk_core.log,^FAIL floorplan utilization)
	$(call make_case,cut_chain,$(CHECK_DB))
	$(call expect_failure,cut chain,env CHECK_THREADS=$(CHECK_THREADS) sh scripts/check_scan.sh \
	    $(CASE_DIR)/cut_chain.odb $(CASE_DIR)/cut_chain,$(CASE_DIR)/cut_chain.log,^FAIL chain 3|^ +3 .*FAIL$$)
	$(call make_case,scan_enable_low,$(CHECK_DB))
	$(call expect_failure,scan enable low,env CHECK_THREADS=$(CHECK_THREADS) sh scripts/check_scan.sh \
	    $(CASE_DIR)/scan_enable_low.odb $(CASE_DIR)/scan_enable_low,$(CASE_DIR)/scan_enable_low.log,^ +5 .*FAIL$$)
	@echo "every project check fails on its bad input"

# FLAT TOP
# Two instances of the routed block under one top, each with the hand-off
# SPEF and the hand-off SDC of the mode, against the block alone and against
# the Liberty views at the same corner. Every corner and mode is timed in
# sessions of its own, and all of them run before the target fails.
FLAT_VIEWS   ?= $(OUT)/views
FLAT_NETLIST ?= $(FLAT_VIEWS)/$(DESIGN).v
FLAT_SPEF    ?= $(FLAT_VIEWS)/$(DESIGN).spef
FLAT_DRIVER  := BUFx12f_ASAP7_75t_SL
FLAT_DIR     := $(CHECK_DIR)/flat_top
FLAT_STA     := timeout 3600 sta -no_init -no_splash -threads $(CHECK_THREADS) -exit

# $(1) corner, $(2) mode, $(3) folder, $(4) extra settings; fails after the summary
define flat_run
	for side in alone pair views; do \
	    env FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_SIDE=$$side FLAT_TABLE=$(3)/$(1)_$(2) FLAT_VIEWS=$(FLAT_VIEWS) \
	        FLAT_NETLIST=$(FLAT_NETLIST) FLAT_SPEF=$(FLAT_SPEF) FLAT_TOP=$(3)/$(DESIGN)_pair.v \
	        FLAT_TOP_SPEF=$(3)/$(DESIGN)_pair.spef FLAT_DRIVER=$(FLAT_DRIVER) $(4) \
	        $(FLAT_STA) scripts/check_flat_top.tcl > $(3)/$(1)_$(2)_$$side.log 2>&1 || grep -h '^FAIL' $(3)/$(1)_$(2)_$$side.log; \
	done; \
	env FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_SIDE=summary FLAT_TABLE=$(3)/$(1)_$(2) FLAT_VIEWS=$(FLAT_VIEWS) \
	    FLAT_SUMMARY=$(3)/flat_top_$(1)_$(2).txt $(FLAT_STA) scripts/check_flat_top.tcl > $(3)/$(1)_$(2)_summary.log 2>&1; \
	status=$$?; cat $(3)/$(1)_$(2)_summary.log; [ $$status -eq 0 ]
endef

.PHONY: flat-timing test-flat-timing

flat-timing: libs
	@mkdir -p $(FLAT_DIR)
	@python3 scripts/flat_top_netlist.py $(FLAT_NETLIST) $(FLAT_DIR)/$(DESIGN)_pair.v $(DESIGN) $(FLAT_DRIVER) \
	    $(FLAT_SPEF) $(FLAT_DIR)/$(DESIGN)_pair.spef
	@failed=""; \
	for corner in $(VIEW_CORNERS); do \
	    for mode in $(VIEW_MODES); do \
	        rm -f $(FLAT_DIR)/$${corner}_$$mode.* $(FLAT_DIR)/flat_top_$${corner}_$$mode.txt; \
	        start=$$(date +%s); \
	        { $(call flat_run,$${corner},$${mode},$(FLAT_DIR)); } || failed="$$failed $$corner/$$mode"; \
	        echo "$$corner $$mode took $$(( $$(date +%s) - start )) s"; \
	        cp $(FLAT_DIR)/flat_top_$${corner}_$$mode.txt $(CHECK_DIR)/ 2>/dev/null; \
	    done; \
	done; \
	if [ -n "$$failed" ]; then echo "FLAT TIMING FAIL:$$failed"; exit 1; fi; \
	echo "FLAT TIMING PASS"

# The check must fail on a top whose second instance has no SPEF, and on one
# whose second instance has its clock leaves derated late by 2.0, which must
# turn internal hold negative.
FLAT_CASES := $(FLAT_DIR)/cases

test-flat-timing: libs
	@mkdir -p $(FLAT_CASES)
	@python3 scripts/flat_top_netlist.py $(FLAT_NETLIST) $(FLAT_CASES)/$(DESIGN)_pair.v $(DESIGN) $(FLAT_DRIVER) \
	    $(FLAT_SPEF) $(FLAT_CASES)/$(DESIGN)_pair.spef
	@for fault in "FLAT_SKIP_SPEF=u_line1:^FAIL u_line1 has no parasitics" \
	        "FLAT_EXTRA_SDC=tests/cases/flat_late_leaves.sdc:^FAIL internal hold slack of u_line1"; do \
	    setting=$${fault%%:*}; message=$${fault#*:}; \
	    rm -f $(FLAT_CASES)/FF_func.*; \
	    if { $(call flat_run,FF,func,$(FLAT_CASES),$$setting); } > $(FLAT_CASES)/$${setting%%=*}.log 2>&1; then \
	        echo "flat timing passed a bad input: $$setting"; exit 1; \
	    fi; \
	    grep -E "$$message" $(FLAT_CASES)/$${setting%%=*}.log || \
	        { echo "flat timing failed on $$setting without naming the cause, see $(FLAT_CASES)/$${setting%%=*}.log"; exit 1; }; \
	    echo "flat timing fails on $$setting, as it must"; \
	done

# POWER BREAKDOWN
# A measurement, not a check: where the power of a routed database goes on the
# workload at TT and FF, and which cells have setup slack to spare at SS. Each
# corner runs in a session of its own, all of them before the target fails.
# The inputs default to where `make signoff` leaves them for the mainline
# configuration. POWER_SIGNOFF_MW, when given, is sign-off's power_mw of the
# same database, which the TT total must meet within 0.1%. POWER_MACRO_ENABLES
# names the enable of each macro clock pin, for the saving that gating by it
# would give.
POWER_DB            ?= $(OUT)/$(FINAL).odb
POWER_SIGNOFF       ?= $(BUILD)/signoff/$(DESIGN)
POWER_SPEF          ?= $(POWER_SIGNOFF)/parasitics/TT.spef
POWER_ACTIVITY      ?= $(POWER_SIGNOFF)/activity/activity.tcl
POWER_SDC           ?= constraints/garmisch_frm_func.sdc
POWER_LIMITS        ?= signoff/garmisch_frm.limits.toml
POWER_DIR           ?= $(CHECK_DIR)/power
POWER_SLACK_PS      ?= 100
POWER_SIGNOFF_MW    ?=
POWER_MACRO_ENABLES ?= fakeram_256x64:clk:ce_in fakeregfile_128x64:wclk:wen_in fakeregfile_128x64:rclk:ren_in
POWER_OPENROAD      := timeout 3600 openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: power-breakdown

power-breakdown: libs
	@mkdir -p $(POWER_DIR)
	@rm -f $(POWER_DIR)/instances_*.tsv
	@failed=""; \
	for run in breakdown:TT breakdown:FF downsizing:SS; do \
	    step=$${run%%:*}; corner=$${run#*:}; \
	    reference=""; [ $$corner = TT ] && reference="$(POWER_SIGNOFF_MW)"; \
	    env POWER_STEP=$$step POWER_CORNER=$$corner POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) \
	        POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_SDC=$(POWER_SDC) POWER_LIMITS=$(POWER_LIMITS) \
	        POWER_OUT=$(POWER_DIR) POWER_TABLE=$(POWER_DIR)/instances_TT.tsv POWER_SLACK_PS=$(POWER_SLACK_PS) \
	        POWER_HOLD_PATTERN='$(HOLD_PATTERN)' POWER_SIGNOFF_MW=$$reference POWER_MACRO_ENABLES='$(POWER_MACRO_ENABLES)' \
	        $(POWER_OPENROAD) scripts/power_breakdown.tcl > $(POWER_DIR)/$${step}_$$corner.log 2>&1 \
	        || failed="$$failed $$step/$$corner"; \
	    $(CHECK_LINES) $(POWER_DIR)/$${step}_$$corner.log; \
	done; \
	if [ -n "$$failed" ]; then echo "POWER BREAKDOWN FAIL:$$failed"; exit 1; fi
