# SIMULATION
BUILD        ?= build
SIM_JSON     ?= design.json
SIM_RTL      := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SIM_JSON))
SIM_RUNS     := $(shell python3 -c 'import json, sys; print(" ".join(arg.split("=", 1)[1] for arg in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(SIM_JSON))
SIM_MACROS   := tb/macros/fakeram_256x64.v tb/macros/fakeregfile_128x64.v
SIM_BENCH    := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(SIM_JSON))
SIM_XBENCH   := $(dir $(SIM_BENCH))garmisch_frm_xcheck_tb.sv
SIM_THREADS  ?= 4
SIM_PERIOD   ?= 1

# Another description simulates into a folder of its own.
SIM_OUT      := $(if $(filter design.json,$(SIM_JSON)),$(BUILD),$(BUILD)/$(patsubst %/,%,$(dir $(SIM_JSON))))

# The clock-gate cell is modelled from the platform's own Verilog, read in place.
SIM_CELLS    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

SIM_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --build-jobs $(SIM_THREADS) -CFLAGS -O1 \
                --top-module garmisch_frm_tb -o garmisch_frm_tb

.PHONY: sim sim-depth1 xcheck vectors model-test

# Each run logs to DIR/RUN.log, and the target fails unless every run ends with BENCH PASS.
define sim_runs
	@mkdir -p $(1)
	$(SIM_VERILATOR) --Mdir $(1)/obj $(2) $(SIM_RTL) $(SIM_MACROS) $(SIM_CELLS) $(SIM_BENCH) > $(1)/build.log 2>&1 \
	    || { tail -20 $(1)/build.log; exit 1; }
	@printf '%s\n' $(SIM_RUNS) | xargs -P $(SIM_THREADS) -I RUN sh -c \
	    'start=$$(date +%s%N); timeout 600 $(1)/obj/garmisch_frm_tb +test=RUN +period_ns=$(SIM_PERIOD) > $(1)/RUN.log 2>&1; \
	     echo "wall $$((($$(date +%s%N) - start) / 1000000)) ms" >> $(1)/RUN.log'
	@failed=0; for run in $(SIM_RUNS); do \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(1)/$$run.log | tail -1); \
	    printf '%-20s %-12s %s\n' $$run "$${verdict:-no verdict}" "$$(grep '^wall' $(1)/$$run.log)"; \
	    [ "$$verdict" = "BENCH PASS" ] && [ -z "$$(grep -E 'BENCH FAIL|^%Error|ERROR at' $(1)/$$run.log)" ] || failed=1; \
	done; exit $$failed
endef

sim: vectors $(SIM_BENCH)
	$(call sim_runs,$(SIM_OUT)/sim,)

sim-depth1: vectors $(SIM_BENCH)
	$(call sim_runs,$(SIM_OUT)/sim-depth1,+define+FRM_LANE_STAGE_DEPTH=1)

# FOUR-STATE CHECK
XCHECK_ARGS ?=

xcheck: $(SIM_XBENCH)
	@mkdir -p $(SIM_OUT)/xcheck
	iverilog -g2012 -o $(SIM_OUT)/xcheck/xcheck.vvp -s garmisch_frm_xcheck_tb \
	    $(SIM_RTL) $(SIM_MACROS) $(SIM_CELLS) $(SIM_XBENCH) > $(SIM_OUT)/xcheck/build.log 2>&1 \
	    || { tail -20 $(SIM_OUT)/xcheck/build.log; exit 1; }
	vvp -n $(SIM_OUT)/xcheck/xcheck.vvp $(XCHECK_ARGS) > $(SIM_OUT)/xcheck/run.log 2>&1; tail -4 $(SIM_OUT)/xcheck/run.log
	@grep -qx 'XCHECK PASS' $(SIM_OUT)/xcheck/run.log

# MODEL
vectors:
	python3 model/frm_model.py vectors --out tb/vectors

model-test:
	python3 model/frm_model.py selftest
