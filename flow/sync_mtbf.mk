# ===================================================================
# sync_mtbf.mk : synchronizer flop resolution and MTBF
# ===================================================================

FLOP_RESOLUTION ?= runs/029-flop-resolution.txt
FLOP_BUILD       = build/flop_resolution
SYNC_MTBF        = $(PYTHON) scripts/sync_mtbf.py --resolution $(FLOP_RESOLUTION) --list $(SYNC_LIST)

.PHONY: flop-resolution flop-resolution-bad sync-mtbf sync-mtbf-bad

# ===================================================================
# Flop characterization
# ===================================================================
# Not part of CI: the circuit simulations take about a minute on two
# threads. The record is replaced only when the fit passes.
flop-resolution:
	mkdir -p $(FLOP_BUILD)
	$(PYTHON) scripts/flop_resolution.py --build $(FLOP_BUILD) --out $(FLOP_BUILD)/record.txt
	cp $(FLOP_BUILD)/record.txt $(FLOP_RESOLUTION)

# The fit must fail once it takes every point, including those near the
# nominal delay, where the delay is not logarithmic in the offset.
flop-resolution-bad:
	mkdir -p $(FLOP_BUILD)/bad
	if $(PYTHON) scripts/flop_resolution.py --build $(FLOP_BUILD)/bad --out $(FLOP_BUILD)/bad/record.txt \
	    --fit-excess 0 > $(FLOP_BUILD)/bad/run.log 2>&1; then \
	    cat $(FLOP_BUILD)/bad/run.log; echo "flop-resolution passed a fit over every point"; exit 1; fi
	grep -q "^FAIL  rise: largest residual" $(FLOP_BUILD)/bad/run.log
	grep '^FAIL' $(FLOP_BUILD)/bad/run.log

# ===================================================================
# Synchronizer MTBF from sign-off's slack
# ===================================================================
sync-mtbf: $(SYNC_LIST) $(FLOP_RESOLUTION)
	mkdir -p $(CHECK_DIR)
	$(SYNC_MTBF) --timing $(SIGNOFF_TIMING) --period $(CORE_PERIOD) > $(CHECK_DIR)/sync_mtbf.rpt 2>&1 \
	    || { cat $(CHECK_DIR)/sync_mtbf.rpt; exit 1; }
	cat $(CHECK_DIR)/sync_mtbf.rpt

# The check must fail once the setup slack of the second overflow stage
# reads 2.0 ns and the fourth stage of write pointer bit 1 has no slack
# record, and once the report was timed at another core period.
SYNC_MTBF_BAD = $(CHECK_DIR)/sync_mtbf_bad
SYNC_MTBF_OTHER_PERIOD = $(if $(filter 13.0,$(CORE_PERIOD)),10.0,13.0)

sync-mtbf-bad: $(SYNC_LIST) $(FLOP_RESOLUTION)
	rm -rf $(SYNC_MTBF_BAD) && mkdir -p $(SYNC_MTBF_BAD)/func/ss_100C_1v60
	awk -F'\t' 'BEGIN { OFS = "\t" } \
	    $$1 == "slack" && $$2 == "max" && $$3 == "setup" && $$6 ~ /^u_fe_fifo\.u_wr_gray_sync\.stage\[3\]\[1\][^\/]*\/D$$/ { next } \
	    $$1 == "slack" && $$2 == "max" && $$3 == "setup" && $$6 ~ /^u_fe_fifo\.u_overflow_sync\.stage\[1\][^\/]*\/D$$/ { $$5 = "2.000000" } \
	    { print }' $(SIGNOFF_TIMING)/func/ss_100C_1v60/sta.tsv > $(SYNC_MTBF_BAD)/func/ss_100C_1v60/sta.tsv
	! cmp -s $(SIGNOFF_TIMING)/func/ss_100C_1v60/sta.tsv $(SYNC_MTBF_BAD)/func/ss_100C_1v60/sta.tsv
	if $(SYNC_MTBF) --timing $(SYNC_MTBF_BAD) --period $(CORE_PERIOD) > $(CHECK_DIR)/sync_mtbf_bad.log 2>&1; then \
	    cat $(CHECK_DIR)/sync_mtbf_bad.log; echo "sync-mtbf passed a bad timing report"; exit 1; fi
	grep -q "^FAIL  u_fe_fifo.u_wr_gray_sync bit 1 stage 3: no setup slack for u_fe_fifo.u_wr_gray_sync.stage\[3\]\[1\]" \
	    $(CHECK_DIR)/sync_mtbf_bad.log
	grep -q "^FAIL  u_fe_fifo.u_overflow_sync bit 0 stage 1: .* setup slack 2.000 ns, limit" $(CHECK_DIR)/sync_mtbf_bad.log
	grep -q "^FAIL  block: MTBF" $(CHECK_DIR)/sync_mtbf_bad.log
	grep '^FAIL' $(CHECK_DIR)/sync_mtbf_bad.log
	if $(SYNC_MTBF) --timing $(SIGNOFF_TIMING) --period $(SYNC_MTBF_OTHER_PERIOD) > $(CHECK_DIR)/sync_mtbf_period.log 2>&1; then \
	    cat $(CHECK_DIR)/sync_mtbf_period.log; echo "sync-mtbf passed a report of another period"; exit 1; fi
	grep -q "^FAIL  timing: clk_core period" $(CHECK_DIR)/sync_mtbf_period.log
	grep '^FAIL' $(CHECK_DIR)/sync_mtbf_period.log
