# FLOW SETTINGS
DESIGN      := garmisch_frm
BUILD       ?= build
OUT         := $(BUILD)/$(DESIGN)
FINAL       ?= 6_final
DESIGN_JSON ?= design.json
THREADS     ?= 8
ASAP7_VT    ?= LVT RVT
REPAIR_VT   ?= SLVT
ABC_DELAY   ?= 850
LIB_DIR     := $(BUILD)/asap7/lib
PLATFORM    := $(FLOW_HOME)/platforms/asap7
ifeq ($(wildcard $(PLATFORM)/lib/NLDM),)
$(error FLOW_HOME must name the OpenROAD flow scripts with the asap7 platform; $(PLATFORM)/lib/NLDM is missing)
endif

export DESIGN OUT THREADS ASAP7_VT REPAIR_VT ABC_DELAY LIB_DIR

design_field = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN_JSON) $(1))
RTL_FILES    = $(call design_field,files)
RTL_INC      = $(call design_field,inc)

STAGE    := flow/stage.sh
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: flow libs synth scan floorplan pdn place check-floorplan test-floorplan-check test-flow-checks clean-flow

flow: place

# LIBRARIES
# Run-time copies of the kit's Liberty, unpacked for Yosys and ABC.
LIB_GROUPS := AO_%_nldm_211120 INVBUF_%_nldm_220122 OA_%_nldm_211120 SIMPLE_%_nldm_211120
LIB_NAMES  := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF,$(foreach group,$(LIB_GROUPS),asap7sc7p5t_$(subst %,$(vt)_$(corner),$(group)).lib)))

libs: $(addprefix $(LIB_DIR)/,$(LIB_NAMES)) $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(LIB_DIR)/%.lib: $(PLATFORM)/lib/NLDM/%.lib.gz
	@mkdir -p $(LIB_DIR)
	gzip -dc $< > $@.tmp && mv $@.tmp $@

$(LIB_DIR)/%.lib: $(PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(LIB_DIR)
	cp $< $@

# SYNTHESIS
synth: libs
	@mkdir -p $(OUT)/logs
	RTL_FILES="$(RTL_FILES)" RTL_INC="$(RTL_INC)" RTL_DEFINES="$(RTL_DEFINES)" \
	$(STAGE) synth $(OUT)/1_synth.v $(OUT)/hash $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl -- \
	    yosys -q -l $(OUT)/logs/1_synth.log -c flow/synth.tcl

# SCAN
scan: synth
	$(STAGE) scan $(OUT)/2_scan.odb $(OUT)/hash $(OUT)/1_synth.v $(OUT)/1_synth_reset_sync.txt \
	    flow/config.tcl flow/scan_swap.tcl -- \
	    $(OPENROAD) -log $(OUT)/logs/2_scan.log flow/scan_swap.tcl

# FLOORPLAN
floorplan: scan
	$(STAGE) floorplan $(OUT)/3_floorplan.odb $(OUT)/hash $(OUT)/2_scan.odb \
	    flow/config.tcl flow/floorplan.tcl -- \
	    $(OPENROAD) -log $(OUT)/logs/3_floorplan.log flow/floorplan.tcl

# POWER GRID
pdn: floorplan
	$(STAGE) pdn $(OUT)/4_pdn.odb $(OUT)/hash $(OUT)/3_floorplan.odb \
	    flow/config.tcl flow/pdn.tcl -- \
	    $(OPENROAD) -log $(OUT)/logs/4_pdn.log flow/pdn.tcl

# PLACEMENT
SDC_FILES := constraints/garmisch_frm_flow.sdc constraints/garmisch_frm_func.sdc constraints/garmisch_frm_lockups.sdc

place: pdn
	$(STAGE) place $(OUT)/5_place.odb $(OUT)/hash $(OUT)/4_pdn.odb $(SDC_FILES) \
	    flow/config.tcl flow/place.tcl flow/scan_stitch.tcl flow/timing_report.tcl -- \
	    env QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(OUT)/logs/5_place.log flow/place.tcl

# CLOCK TREE
.PHONY: cts route fill eco final views

cts: place
	$(STAGE) cts $(OUT)/6_1_cts.odb $(OUT)/hash $(OUT)/5_place.odb $(SDC_FILES) \
	    flow/config.tcl flow/backend.tcl flow/cts.tcl -- \
	    $(OPENROAD) -log $(OUT)/logs/6_1_cts.log flow/cts.tcl
	$(STAGE) cts_shift $(OUT)/6_2_cts_shift.odb $(OUT)/hash $(OUT)/6_1_cts.odb constraints/garmisch_frm_shift.sdc \
	    flow/config.tcl flow/backend.tcl flow/cts_shift.tcl -- \
	    $(OPENROAD) -log $(OUT)/logs/6_2_cts_shift.log flow/cts_shift.tcl

# ROUTING
route: cts
	$(STAGE) route $(OUT)/6_4_route.odb $(OUT)/hash $(OUT)/6_2_cts_shift.odb $(SDC_FILES) \
	    flow/config.tcl flow/backend.tcl flow/route.tcl -- \
	    $(OPENROAD) -log $(OUT)/logs/6_4_route.log flow/route.tcl

# HOLD ECO
# Hold repair on the routed database with extracted wires, once per mode,
# and then a last slew and capacitance repair on the wires of the last route.
# Each pass extracts the wires in a session of its own, repairs and places
# the new cells, and then routes the nets it touched.
ECO_ROUTE := flow/eco_route.sh

define eco_pass
	$(STAGE) eco_$(1)_spef $(OUT)/objects/$(2).spef $(OUT)/hash $(OUT)/$(2).odb flow/config.tcl flow/extract.tcl -- \
	    env EXTRACT_IN=$(OUT)/$(2).odb EXTRACT_OUT=$(OUT)/objects/$(2).spef \
	    $(OPENROAD) -log $(OUT)/logs/6_5_eco_$(1)_spef.log flow/extract.tcl
	$(STAGE) eco_$(1) $(OUT)/6_5_eco_$(1)_placed.odb $(OUT)/hash $(OUT)/$(2).odb $(OUT)/objects/$(2).spef $(SDC_FILES) \
	    constraints/garmisch_frm_shift.sdc flow/config.tcl flow/backend.tcl flow/eco.tcl -- \
	    env ECO_MODE=$(1) ECO_IN=$(OUT)/$(2).odb ECO_SPEF=$(OUT)/objects/$(2).spef ECO_PLACED=$(OUT)/6_5_eco_$(1)_placed.odb \
	    $(OPENROAD) -log $(OUT)/logs/6_5_eco_$(1).log flow/eco.tcl
	$(STAGE) eco_$(1)_route $(3) $(OUT)/hash $(OUT)/6_5_eco_$(1)_placed.odb $(SDC_FILES) constraints/garmisch_frm_shift.sdc \
	    flow/config.tcl flow/backend.tcl flow/eco_route.tcl $(ECO_ROUTE) -- \
	    env ECO_MODE=$(1) ECO_PLACED=$(OUT)/6_5_eco_$(1)_placed.odb ECO_OUT=$(3) \
	    $(ECO_ROUTE) $(OUT)/logs/6_5_eco_$(1)_route.log $(OPENROAD)
endef

eco: route
	$(call eco_pass,func,6_4_route,$(OUT)/6_5_eco_func.odb)
	$(call eco_pass,shift,6_5_eco_func,$(OUT)/6_5_eco_shift.odb)
	$(call eco_pass,final,6_5_eco_shift,$(OUT)/6_5_eco.odb)

# FILL
fill: eco
	$(STAGE) fill $(OUT)/6_5_fill.odb $(OUT)/hash $(OUT)/6_5_eco.odb \
	    flow/config.tcl flow/fill.tcl -- \
	    $(OPENROAD) -log $(OUT)/logs/6_5_fill.log flow/fill.tcl

# FINAL LAYOUT
# KLayout reads the LEF paths of its technology file relative to the DEF, so
# the run-time copy is made for the build folder. A fakeregfile ships no GDS.
ASAP7_GDS := $(foreach tag,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
KLAYOUT_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(foreach tag,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
    $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeregfile_128x64.lef

final: fill
	$(STAGE) final $(OUT)/6_final.odb $(OUT)/hash $(OUT)/6_5_fill.odb $(SDC_FILES) \
	    flow/config.tcl flow/backend.tcl flow/finish.tcl -- \
	    env QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(OUT)/logs/6_final.log flow/finish.tcl
	@mkdir -p $(OUT)/objects
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	    --output $(OUT)/objects/klayout.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(OUT)
	$(STAGE) gds $(OUT)/6_final.gds $(OUT)/hash $(OUT)/6_final.def $(OUT)/objects/klayout.lyt -- \
	    env 'GDS_ALLOW_EMPTY=fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(OUT)/6_final.def \
	    -rd in_files="$(ASAP7_GDS)" -rd seal_file= -rd out_file=$(OUT)/6_final.gds \
	    -rd tech_file=$(OUT)/objects/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py

# HAND-OFF VIEWS
# Each timing model is written in a session with one corner, because with
# several loaded every view takes the slow clock-to-output. write_timing_model
# leaves out the derates and carries the latest output arrivals only, so a
# second session per corner finishes the model into the setup view, whose
# input checks take the derate share, and a min view for hold. That stage is
# stamped on the min view, so it runs again when the setup view is missing.
# Every view is read back before the stage ends.
VIEW_CORNERS := SS TT FF

views: final
	@mkdir -p $(OUT)/views
	cp $(OUT)/$(FINAL).v $(OUT)/views/$(DESIGN).v
	for mode in func shift; do \
	    VIEW_MODE=$$mode VIEW_DB=$(OUT)/$(FINAL).odb $(STAGE) sdc_$$mode $(OUT)/views/$(DESIGN)_$$mode.sdc $(OUT)/hash $(OUT)/$(FINAL).odb \
	        constraints/garmisch_frm_$$mode.sdc flow/config.tcl flow/backend.tcl flow/views_mode.tcl -- \
	        $(OPENROAD) -log $(OUT)/logs/7_views_$$mode.log flow/views_mode.tcl || exit 1; \
	done
	for corner in $(VIEW_CORNERS); do \
	    VIEW_CORNER=$$corner VIEW_DB=$(OUT)/$(FINAL).odb $(STAGE) model_$$corner $(OUT)/objects/$(DESIGN)_$${corner}_model.lib $(OUT)/hash \
	        $(OUT)/$(FINAL).odb $(OUT)/objects/$(DESIGN)_func_model.sdc flow/config.tcl flow/backend.tcl flow/views.tcl -- \
	        $(OPENROAD) -log $(OUT)/logs/7_views_$$corner.log flow/views.tcl || exit 1; \
	done
	for corner in $(VIEW_CORNERS); do \
	    [ -f $(OUT)/views/$(DESIGN)_$$corner.lib ] || rm -f $(OUT)/views/$(DESIGN)_$${corner}_min.lib; \
	    VIEW_CORNER=$$corner VIEW_DB=$(OUT)/$(FINAL).odb $(STAGE) lib_$$corner $(OUT)/views/$(DESIGN)_$${corner}_min.lib $(OUT)/hash \
	        $(OUT)/$(FINAL).odb $(OUT)/objects/$(DESIGN)_$${corner}_model.lib $(OUT)/views/$(DESIGN)_func.sdc \
	        flow/config.tcl flow/backend.tcl flow/model_ports.tcl flow/views_min.tcl -- \
	        $(OPENROAD) -log $(OUT)/logs/7_views_$${corner}_min.log flow/views_min.tcl || exit 1; \
	done
	$(MAKE) --no-print-directory check-views VIEW_GDS=$(OUT)/$(FINAL).gds

# HAND-OFF
# The views folder also takes the routed database, the GDS and the hold-fix
# area table. ASAP7 has one extraction corner, so the one SPEF from the final
# stage serves SS, TT and FF.
HANDOFF := $(OUT)/views

handoff: views
	cp $(OUT)/$(FINAL).odb $(OUT)/$(FINAL).gds $(HANDOFF)/
	@CHECK_DB=$(OUT)/$(FINAL).odb $(OPENROAD) -log $(OUT)/logs/7_hold_area.log scripts/check_hold_area.tcl > /dev/null 2>&1; \
	    status=$$?; grep -vE '^\[(INFO|WARNING)' $(OUT)/logs/7_hold_area.log > $(HANDOFF)/$(DESIGN)_hold_area.txt; \
	    cat $(HANDOFF)/$(DESIGN)_hold_area.txt; exit $$status
	$(MAKE) --no-print-directory test-view-model test-view-gds
	@ls -l $(HANDOFF)

# READ-BACK
# Every view is read again in a fresh session. A read that fails, or a log
# line that says a file could not be read or an object was not found, fails
# the check, because some readers only warn and carry on.
VIEW_LEF     ?= $(HANDOFF)/$(DESIGN).lef
VIEW_LIBS    ?= $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib $(HANDOFF)/$(DESIGN)_$(corner)_min.lib)
VIEW_NETLIST ?= $(HANDOFF)/$(DESIGN).v
VIEW_MODES   := func shift
VIEW_LOGS    := $(OUT)/logs/read_back
READ_FAULTS  := error|cannot|could not|unable|syntax|discarded|not found|unknown|FAIL

# $(1) name, $(2) command
read_back = { if $(2) > $(VIEW_LOGS)/$(1).log 2>&1 && ! grep -qiE '$(READ_FAULTS)' $(VIEW_LOGS)/$(1).log; then \
        echo "PASS read-back $(1)"; \
    else \
        grep -iE '$(READ_FAULTS)' $(VIEW_LOGS)/$(1).log | head -5; echo "FAIL read-back $(1), see $(VIEW_LOGS)/$(1).log"; false; \
    fi; }

.PHONY: handoff check-views check-view-lef check-view-gds check-view-libs check-view-netlist check-view-model
.PHONY: test-view-checks test-view-model test-view-gds

check-views: check-view-lef check-view-gds check-view-libs check-view-netlist check-view-model

check-view-lef:
	@mkdir -p $(VIEW_LOGS)
	@$(call read_back,openroad_$(notdir $(VIEW_LEF)),env VIEW_LEF=$(VIEW_LEF) $(OPENROAD) scripts/check_lef_view.tcl)

VIEW_GDS ?= $(HANDOFF)/$(FINAL).gds
gds_check = klayout -zz -rd design=$(DESIGN) -rd gds=$(1) -rd lef=$(VIEW_LEF) -r scripts/check_gds_view.py

check-view-gds:
	@mkdir -p $(VIEW_LOGS)
	@$(call read_back,klayout_$(notdir $(VIEW_GDS)),$(call gds_check,$(VIEW_GDS)))

check-view-libs:
	@mkdir -p $(VIEW_LOGS)
	@for lib in $(VIEW_LIBS); do \
	    name=$$(basename $$lib); \
	    $(call read_back,openroad_$$name,env VIEW_LIB=$$lib $(OPENROAD) scripts/check_lib_view.tcl) || exit 1; \
	    $(call read_back,yosys_$$name,yosys -q -p "read_liberty -lib $$lib; select -assert-mod-count 1 =$(DESIGN)") || exit 1; \
	done

check-view-netlist: libs
	@mkdir -p $(VIEW_LOGS)
	@for mode in $(VIEW_MODES); do \
	    $(call read_back,openroad_$(notdir $(VIEW_NETLIST))_$$mode,env VIEW_NETLIST=$(VIEW_NETLIST) \
	        VIEW_SDC=$(HANDOFF)/$(DESIGN)_$$mode.sdc $(OPENROAD) scripts/check_netlist_view.tcl) || exit 1; \
	done

# Each corner's setup and hold views, under a top with the block's ports, must
# give every port the slack that the routed block gives at that corner.
model_check = env VIEW_CORNER=$(1) VIEW_DB=$(OUT)/$(FINAL).odb VIEW_DIR=$(HANDOFF) MODEL_TABLE=$(VIEW_LOGS)/model_$(1) MODEL_SIDE=$(2) $(3) \
    $(OPENROAD) scripts/check_model_timing.tcl

check-view-model:
	@mkdir -p $(VIEW_LOGS)
	@for corner in $(VIEW_CORNERS); do \
	    $(call read_back,routed_block_$$corner,$(call model_check,$$corner,flat)) || exit 1; \
	    $(call read_back,model_$$corner,$(call model_check,$$corner,model)) || exit 1; \
	    grep "largest difference" $(VIEW_LOGS)/model_$$corner.log; \
	done

# With the setup view standing in for the hold view, as write_timing_model
# alone would give, the model check must name the outputs' hold.
test-view-model:
	@if $(call model_check,SS,model,VIEW_MIN_LIB=$(HANDOFF)/$(DESIGN)_SS.lib) > $(VIEW_LOGS)/model_without_min_view.log 2>&1; then \
	    echo "model check passed a setup view as the hold view"; exit 1; \
	fi
	@grep -q "FAIL hold at" $(VIEW_LOGS)/model_without_min_view.log || \
	    { echo "model check failed without naming the outputs' hold"; exit 1; }
	@echo "model check fails on a setup view as the hold view, as it must"

# A GDS cut short must fail the layout read-back.
test-view-gds:
	@head -c 1000000 $(VIEW_GDS) > $(VIEW_LOGS)/cut_short.gds
	@if $(call gds_check,$(VIEW_LOGS)/cut_short.gds) > $(VIEW_LOGS)/klayout_cut_short.log 2>&1; then \
	    echo "layout read-back passed a GDS cut short"; exit 1; \
	fi
	@grep -q "cannot be read" $(VIEW_LOGS)/klayout_cut_short.log || \
	    { echo "layout read-back failed without a read error"; exit 1; }
	@rm -f $(VIEW_LOGS)/cut_short.gds
	@echo "layout read-back fails on a GDS cut short, as it must"

# The read-back must fail on a Liberty model cut short, on an abstract with a
# missing semicolon, and on one with a west pin on M5, clk_tx far from the
# middle of its edge and M7 left open. None of them needs a build.
test-view-checks:
	@for target in "check-view-libs VIEW_LIBS=tests/cases/truncated_model.lib" \
	        "check-view-lef VIEW_LEF=tests/cases/broken_abstract.lef" \
	        "check-view-lef VIEW_LEF=tests/cases/misplaced_pin.lef"; do \
	    if $(MAKE) --no-print-directory $$target > /dev/null 2>&1; then \
	        echo "read-back passed a bad view: $$target"; exit 1; \
	    fi; \
	    echo "read-back fails on $${target#*=}, as it must"; \
	done
	@grep -q "syntax error" $(VIEW_LOGS)/openroad_truncated_model.lib.log || \
	    { echo "OpenSTA read-back failed without a syntax error"; exit 1; }
	@if yosys -q -p 'read_liberty -lib tests/cases/truncated_model.lib' > $(VIEW_LOGS)/yosys_truncated_model.lib.log 2>&1; then \
	    echo "Yosys read the truncated model"; exit 1; \
	fi
	@grep -qi "syntax error" $(VIEW_LOGS)/yosys_truncated_model.lib.log || \
	    { echo "Yosys read-back failed without a syntax error"; exit 1; }
	@echo "Yosys fails on the truncated model, as it must"
	@grep -q "ODB-0292" $(VIEW_LOGS)/openroad_broken_abstract.lef.log || \
	    { echo "LEF read-back failed without discarding the LEF"; exit 1; }
	@grep -q "FAIL pin apb_paddr.0. is on the west edge on M5" $(VIEW_LOGS)/openroad_misplaced_pin.lef.log && \
	    grep -q "FAIL clock pin clk_tx is 56.84 um from the middle" $(VIEW_LOGS)/openroad_misplaced_pin.lef.log && \
	    grep -q "FAIL no obstruction on M7" $(VIEW_LOGS)/openroad_misplaced_pin.lef.log || \
	    { echo "LEF read-back failed without naming the M5 pin, the clock pin and the open M7"; exit 1; }
	@echo "LEF read-back names the misplaced pins and the missing obstruction, as it must"

# FLOORPLAN CHECK
check-floorplan: place
	$(OPENROAD) -log $(OUT)/logs/check_floorplan.log scripts/check_floorplan.tcl

# The check must fail on a database with one macro flipped, on a floorplan
# whose die is larger than the fixed outline, and on a chain cut at its first
# scan input. It must still pass with the loads of each flop output listed in
# reverse. That order is not part of the netlist, and it differed between
# two placements of the same commit.
test-floorplan-check: place
	@mkdir -p $(OUT)/tests
	$(OPENROAD) -log $(OUT)/logs/flip_macro.log tests/cases/flip_macro.tcl
	@if CHECK_DB=$(OUT)/tests/flipped_macro.odb $(OPENROAD) -log $(OUT)/logs/check_flipped.log \
	        scripts/check_floorplan.tcl > /dev/null; then \
	    echo "floorplan check passed a flipped macro"; exit 1; \
	fi
	@grep -q "FAIL.*orientation" $(OUT)/logs/check_flipped.log || \
	    { echo "floorplan check failed without naming the orientation"; exit 1; }
	@echo "floorplan check fails on a flipped macro, as it must"
	$(OPENROAD) -log $(OUT)/logs/grown_die.log tests/cases/grown_die.tcl
	@if FLOORPLAN_DB=$(OUT)/tests/grown_die.odb $(OPENROAD) -log $(OUT)/logs/check_grown_die.log \
	        scripts/check_floorplan.tcl > /dev/null; then \
	    echo "floorplan check passed a die larger than the outline"; exit 1; \
	fi
	@grep -q "FAIL.*outline" $(OUT)/logs/check_grown_die.log || \
	    { echo "floorplan check failed without naming the outline"; exit 1; }
	@echo "floorplan check fails on a die larger than the outline, as it must"
	@SOURCE_DB=$(OUT)/5_place.odb BAD_DB=$(OUT)/tests/cut_chain.odb $(OPENROAD) -log $(OUT)/logs/cut_chain.log \
	    tests/cases/cut_chain.tcl > /dev/null || { tail -5 $(OUT)/logs/cut_chain.log; exit 1; }
	@if CHECK_DB=$(OUT)/tests/cut_chain.odb $(OPENROAD) -log $(OUT)/logs/check_cut_chain.log \
	        scripts/check_floorplan.tcl > /dev/null; then \
	    echo "floorplan check passed a cut scan chain"; exit 1; \
	fi
	@grep -q "FAIL scan chains .*scan_in.3. reaches no scan_out" $(OUT)/logs/check_cut_chain.log || \
	    { echo "floorplan check failed without naming chain 3"; exit 1; }
	@echo "floorplan check fails on a cut scan chain, as it must"
	@SOURCE_DB=$(OUT)/5_place.odb BAD_DB=$(OUT)/tests/reversed_loads.odb $(OPENROAD) -log $(OUT)/logs/reversed_loads.log \
	    tests/cases/reversed_loads.tcl > /dev/null || { tail -5 $(OUT)/logs/reversed_loads.log; exit 1; }
	@CHECK_DB=$(OUT)/tests/reversed_loads.odb $(OPENROAD) -log $(OUT)/logs/check_reversed_loads.log \
	    scripts/check_floorplan.tcl > /dev/null || \
	    { grep FAIL $(OUT)/logs/check_reversed_loads.log; echo "floorplan check lost a chain when the loads were reversed"; exit 1; }
	@echo "floorplan check follows every chain with the loads of each flop reversed, as it must"

# FLOW CHECKS
# Each of the flow's own stops must fail on a bad input: a constraint that
# matches nothing, an unconstrained endpoint, an overlapping macro and an
# unconnected supply pin.
FLOW_FAULTS := unmatched_constraint:match.nothing unconstrained_endpoint:unconstrained.endpoints \
               overlapping_macro:overlaps unconnected_supply:supply.pins.are.unconnected

test-flow-checks: place
	@mkdir -p $(OUT)/tests
	@for fault in $(FLOW_FAULTS); do \
	    name=$${fault%%:*}; message=$$(echo $${fault#*:} | tr . ' '); \
	    if $(OPENROAD) tests/cases/$$name.tcl > $(OUT)/logs/test_$$name.log 2>&1; then \
	        echo "flow check passed a bad input: $$name"; exit 1; \
	    fi; \
	    grep -q "$$message" $(OUT)/logs/test_$$name.log || \
	        { echo "flow check failed on $$name without saying '$$message'"; exit 1; }; \
	    echo "flow check fails on $$name, as it must"; \
	done

clean-flow:
	rm -rf $(OUT)

# SIMULATION
include tb/sim.mk

# PROJECT CHECKS
include scripts/checks.mk
include scripts/equiv.mk

# SIGN-OFF
# Every stage from a clean checkout to GDS and the hand-off views, the sign-off
# command, then the project's own checks and simulations. All of them run, and
# the target fails afterwards if one failed.
.PHONY: signoff

signoff: views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --record -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory project-checks check-floorplan flat-timing xcheck sim-depth1 equiv-rtl-1-1 test-equiv-rtl report-crossings || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
SIGNOFF_CONFIG := signoff/garmisch_frm.toml
CI_CHECKS      ?= lock,design,bench,mutants,coverage

.PHONY: ci ci-function ci-early ci-shift-clocks

ci: ci-function place ci-early check-floorplan test-floorplan-check test-flow-checks ci-shift-clocks test-view-checks test-lane-reset-bench test-copy-reset-bench

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/ci_function

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(OUT)/5_place.odb -j $(THREADS) --out $(BUILD)/signoff/ci_early

# Every chain member keeps its clock in shift mode on the placed design, and
# the check fails on the SDC that holds scan_en at the port.
ci-shift-clocks: place
	$(MAKE) --no-print-directory check-shift-clocks CHECK_DB=$(OUT)/5_place.odb
	@mkdir -p $(OUT)/tests
	@if SHIFT_SDC=tests/cases/shift_port_case.sdc CHECK_DB=$(OUT)/5_place.odb $(OPENROAD) \
	        scripts/check_shift_clocks.tcl > $(OUT)/logs/test_shift_port_case.log 2>&1; then \
	    echo "shift clock check passed scan_en held at the port"; exit 1; \
	fi
	@grep -q "chain members have no clock" $(OUT)/logs/test_shift_port_case.log || \
	    { echo "shift clock check failed without naming the unclocked members"; exit 1; }
	@echo "shift clock check fails with scan_en held at the port, as it must"

# COPY RESET CHECK
# The bench must fail on copy links that load a request which spanned a reset
# of their destination: run reset_core in part core_control, and run lane_swap
# with the lanes restarting on the map of before the lane reset.
COPY_TEST_DIR   := $(BUILD)/copy_reset_test
COPY_TEST_PATCH := tests/cases/copy_link_reload.patch
COPY_TEST_MAP   := after the lane reset the lanes restart on map .* of before the reset

.PHONY: test-copy-reset-bench

test-copy-reset-bench: vectors
	@rm -rf $(COPY_TEST_DIR) && mkdir -p $(COPY_TEST_DIR) && cp -r rtl $(COPY_TEST_DIR)/
	@patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(COPY_TEST_DIR) < $(COPY_TEST_PATCH)
	$(SIM_VERILATOR) --Mdir $(COPY_TEST_DIR)/obj $(addprefix $(COPY_TEST_DIR)/,$(SIM_RTL)) $(SIM_MACROS) $(SIM_CELLS) $(SIM_BENCH) \
	    > $(COPY_TEST_DIR)/build.log 2>&1 || { tail -20 $(COPY_TEST_DIR)/build.log; exit 1; }
	@for run in reset_core lane_swap; do \
	    timeout 600 $(COPY_TEST_DIR)/obj/garmisch_frm_tb +test=$$run +period_ns=$(SIM_PERIOD) > $(COPY_TEST_DIR)/$$run.log 2>&1 & \
	done; wait
	@grep -q '^BENCH FAIL' $(COPY_TEST_DIR)/reset_core.log || \
	    { echo "test-copy-reset-bench: run reset_core passes on the reloading copy links"; exit 1; }; \
	awk '/^part reset_core:/ { done = 1 } /^ERROR at/ && !done { early = 1 } /^ERROR at/ && done { late = 1 } \
	     END { exit !(late && !early) }' $(COPY_TEST_DIR)/reset_core.log || \
	    { echo "test-copy-reset-bench: run reset_core does not fail in part core_control alone"; exit 1; }; \
	grep -q '^BENCH FAIL' $(COPY_TEST_DIR)/lane_swap.log || \
	    { echo "test-copy-reset-bench: run lane_swap passes on the reloading copy links"; exit 1; }; \
	grep -m 1 -E '$(COPY_TEST_MAP)' $(COPY_TEST_DIR)/lane_swap.log || \
	    { echo "test-copy-reset-bench: run lane_swap fails without the old map message"; exit 1; }; \
	echo "test-copy-reset-bench: the bench fails on copy links that reload across a far reset, as it must"

# LANE RESET CHECK
# The bench must fail on the lane map of release 1.0, which let a lane word
# out after a one-edge lane reset in test mode, in run reset_tx and with the
# lane reset checker's own message.
LANE_TEST_DIR   := $(BUILD)/lane_reset_test
LANE_TEST_PATCH := tests/cases/lane_map_1_0.patch
LANE_TEST_EXPECT := leaves at .* after the lane reset edge at .* before the lanes may restart

.PHONY: test-lane-reset-bench

test-lane-reset-bench: vectors
	@rm -rf $(LANE_TEST_DIR) && mkdir -p $(LANE_TEST_DIR) && cp -r rtl $(LANE_TEST_DIR)/
	@patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(LANE_TEST_DIR) < $(LANE_TEST_PATCH)
	$(SIM_VERILATOR) --Mdir $(LANE_TEST_DIR)/obj $(addprefix $(LANE_TEST_DIR)/,$(SIM_RTL)) $(SIM_MACROS) $(SIM_CELLS) $(SIM_BENCH) \
	    > $(LANE_TEST_DIR)/build.log 2>&1 || { tail -20 $(LANE_TEST_DIR)/build.log; exit 1; }
	@timeout 600 $(LANE_TEST_DIR)/obj/garmisch_frm_tb +test=reset_tx +period_ns=$(SIM_PERIOD) > $(LANE_TEST_DIR)/reset_tx.log 2>&1; \
	grep -q '^BENCH FAIL' $(LANE_TEST_DIR)/reset_tx.log || \
	    { echo "test-lane-reset-bench: the bench does not fail on the lane map of release 1.0"; exit 1; }; \
	grep -m 1 -E '$(LANE_TEST_EXPECT)' $(LANE_TEST_DIR)/reset_tx.log || \
	    { echo "test-lane-reset-bench: run reset_tx fails on the lane map of release 1.0 without the lane reset message"; exit 1; }; \
	echo "test-lane-reset-bench: the lane reset check fails on the lane map of release 1.0, as it must"
