# ECO SOURCES
# Release 1.1 patches a copy of the RTL and bench; rtl/ and tb/ stay as 1.0.
ECO_SRC   := $(BUILD)/eco/src
ECO_PATCH := eco/lane_reset.patch
ECO_JSON  := eco/design.json

.PHONY: eco-src eco-sim eco-sim-depth1 eco-xcheck test-eco-bench

# The copy is made again only when the patch, a file under rtl/ or tb/, or the
# copy itself differs in content from the last time, so dates do not matter.
eco-src:
	@mkdir -p $(ECO_SRC)
	@inputs=$$( { find rtl tb -type f; echo $(ECO_PATCH); } | LC_ALL=C sort | xargs sha256sum | sha256sum | cut -c1-64); \
	copy=$$(cd $(ECO_SRC) && find . -type f | LC_ALL=C sort | xargs -r sha256sum | sha256sum | cut -c1-64); \
	if [ "$$inputs $$copy" = "$$(cat $(ECO_SRC).hash 2>/dev/null)" ]; then \
	    echo "eco-src: $(ECO_SRC) is up to date"; exit 0; \
	fi; \
	rm -rf $(ECO_SRC) $(ECO_SRC).hash && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/ && \
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH) && \
	copy=$$(cd $(ECO_SRC) && find . -type f | LC_ALL=C sort | xargs sha256sum | sha256sum | cut -c1-64) && \
	echo "$$inputs $$copy" > $(ECO_SRC).hash && \
	echo "eco-src: $(ECO_PATCH) applied to a copy of rtl/ and tb/ in $(ECO_SRC)"

# The simulation targets of tb/sim.mk on the patched copy, in $(BUILD)/eco.
# Their benches come from the copy, which is brought up to date first.
$(ECO_SRC)/%: eco-src ;

eco-sim eco-sim-depth1 eco-xcheck:
	$(MAKE) --no-print-directory $(patsubst eco-%,%,$@) SIM_JSON=$(ECO_JSON)

# BENCH AGAINST 1.0
# The patched bench must fail on the RTL of release 1.0, in the part with the
# one-edge lane resets and with the lane reset checker's own message.
ECO_TEST_DIR := $(BUILD)/eco/test_bench
ECO_TEST_RUN := reset_tx
ECO_EXPECT   := leaves at .* after the lane reset edge at .* before the lanes may restart
ECO_BASE_RTL  = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)

test-eco-bench: eco-src vectors
	@mkdir -p $(ECO_TEST_DIR)
	$(SIM_VERILATOR) --Mdir $(ECO_TEST_DIR)/obj $(ECO_BASE_RTL) $(SIM_MACROS) $(SIM_CELLS) $(ECO_SRC)/tb/garmisch_frm_tb.sv \
	    > $(ECO_TEST_DIR)/build.log 2>&1 || { tail -20 $(ECO_TEST_DIR)/build.log; exit 1; }
	@timeout 600 $(ECO_TEST_DIR)/obj/garmisch_frm_tb +test=$(ECO_TEST_RUN) +period_ns=$(SIM_PERIOD) > $(ECO_TEST_DIR)/$(ECO_TEST_RUN).log 2>&1; \
	grep -q '^BENCH FAIL' $(ECO_TEST_DIR)/$(ECO_TEST_RUN).log || \
	    { echo "test-eco-bench: the patched bench does not fail on the RTL of release 1.0"; exit 1; }; \
	grep -m 1 -E '$(ECO_EXPECT)' $(ECO_TEST_DIR)/$(ECO_TEST_RUN).log || \
	    { echo "test-eco-bench: run $(ECO_TEST_RUN) fails on the RTL of release 1.0 without the lane reset message"; exit 1; }; \
	echo "test-eco-bench: the lane reset check fails on the RTL of release 1.0, as it must"
