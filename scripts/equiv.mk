# RTL EQUIVALENCE
# Release 1.1's RTL is taken from git at the commit of its lane reset fix and
# compared with the RTL on disk, scan_en held low and test_mode free.
# The destination side of the two copy links differs on purpose, since a
# request that spanned a destination reset is acknowledged without a load.
# Those registers stay cut, so everything they feed is still compared. The
# table link declares stale_q too but never loads it.
BUILD      ?= build
EQUIV_DIR  := $(BUILD)/equiv
EQUIV_GOLD := 9216c16
EQUIV_COPY := u_apb_regs\.u_(tx|core)_link\.(pending_q|abandoned_q|ack_q|stale_q|dst_req_q)(\[[0-9]+\])?
EQUIV_RTL  := python3 scripts/equiv_rtl.py --repo . --gold-commit $(EQUIV_GOLD) --tie scan_en=0 \
              --changed '$(EQUIV_COPY)' --changed 'u_apb_regs\.u_table_link\.stale_q'

.PHONY: equiv-rtl-1-1 test-equiv-rtl

equiv-rtl-1-1:
	@$(EQUIV_RTL) --gate . --out $(EQUIV_DIR)/rtl_1_1

# With the write clock of the lane buffer's register files gated by the read
# enable, the check must fail on the write clock pin of a register file.
EQUIV_CASE_DIR   := $(EQUIV_DIR)/wrong_enable
EQUIV_CASE_PATCH := tests/cases/equiv_wrong_enable.patch
EQUIV_CASE_POINT := ^FAIL macro_clock:u_lane_buffer\.g_ram\[[0-7]\]\.u_ram\.u_ram\.wclk$$

test-equiv-rtl:
	@rm -rf $(EQUIV_CASE_DIR) && mkdir -p $(EQUIV_CASE_DIR)/src && cp -r rtl design.json $(EQUIV_CASE_DIR)/src/
	@patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(EQUIV_CASE_DIR)/src < $(EQUIV_CASE_PATCH)
	@$(EQUIV_RTL) --gate $(EQUIV_CASE_DIR)/src --out $(EQUIV_CASE_DIR)/run > $(EQUIV_CASE_DIR)/run.log 2>&1; \
	tail -1 $(EQUIV_CASE_DIR)/run.log | grep -qx 'EQUIV FAIL' || \
	    { tail -5 $(EQUIV_CASE_DIR)/run.log; echo "test-equiv-rtl: the check does not fail with the write clock gated by the read enable"; exit 1; }; \
	grep -E '$(EQUIV_CASE_POINT)' $(EQUIV_CASE_DIR)/run.log || \
	    { grep '^FAIL' $(EQUIV_CASE_DIR)/run.log | head -5; echo "test-equiv-rtl: the check fails without naming a register file's write clock"; exit 1; }; \
	echo "test-equiv-rtl: the check fails with the write clock gated by the read enable, as it must"
