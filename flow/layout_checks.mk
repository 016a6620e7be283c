# ===================================================================
# layout_checks.mk : synchronizer, reset tree and spare cell checks
# ===================================================================

SIGNOFF_TIMING     ?= build/signoff/fdc/timing
SIGNOFF_PARASITICS ?= build/signoff/fdc/parasitics
SPARE_LIST         ?= $(FDC_BUILD)/place/spares.txt

ifndef SYNC_LIST
SYNC_LIST ?= $(FDC_BUILD)/synth/synchronizers.txt

$(SYNC_LIST): $(DESIGN_JSON) $(RTL_FILES) scripts/sync_list.py
	mkdir -p $(@D)
	$(PYTHON) scripts/sync_list.py --design $(DESIGN_JSON) --out $@
endif

.PHONY: check-sync check-sync-bad check-sync-configs sync-mtbf-bad-base reset-tree reset-tree-bad check-spares check-spares-bad

# ===================================================================
# Synchronizers
# ===================================================================
SYNC_LIMITS ?= --stage-distance 25 --source-distance 40 --pin-distance 150 --resolution-slack 6.0
SYNC_CHECK   = $(PYTHON) scripts/check_sync.py --lef $(SRAM_LEF) --list $(SYNC_LIST) $(SYNC_LIMITS)

check-sync: $(ROUTED_CONNECTIONS) $(SYNC_LIST)
	mkdir -p $(CHECK_DIR)
	$(SYNC_CHECK) --def $(ROUTED_CONNECTIONS) --timing $(SIGNOFF_TIMING) > $(CHECK_DIR)/sync.rpt 2>&1 \
	    || { cat $(CHECK_DIR)/sync.rpt; exit 1; }
	cat $(CHECK_DIR)/sync.rpt

# The check must fail once a buffer sits between stages 1 and 2 of bit 1
# of the write pointer, and once the second overflow stage is moved
# 100 um to the east. Sign-off never timed that layout, which must fail
# too. A sign-off table without the second overflow stage's endpoint
# must fail it on the good layout.
SYNC_BAD_TIMING = $(CHECK_DIR)/sync_bad_timing

check-sync-bad: $(ROUTED_CONNECTIONS) $(SYNC_LIST)
	mkdir -p $(CHECK_DIR)
	perl -0777 -p \
	    -e 'my ($$units) = /^UNITS DISTANCE MICRONS (\d+)/m or die "no units\n";' \
	    -e 'my ($$stage, $$x, $$y) = /\n *- (u_fe_fifo\.u_wr_gray_sync\.stage\\\[2\\\]\\\[1\\\]\S*) \S+ [^;]*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)/m or die "no stage\n";' \
	    -e 'my ($$net) = /\n *- (\S+) [^;]*?\( \Q$$stage\E D \)/m or die "no stage D net\n";' \
	    -e 's/ \( \Q$$stage\E D \)//;' \
	    -e 's/(\n *- \Q$$net\E )/$$1( sync_bad_buffer A ) /m;' \
	    -e 's/^COMPONENTS (\d+) ;/"COMPONENTS " . ($$1 + 1) . " ;"/me;' \
	    -e 's/^(END COMPONENTS)/    - sync_bad_buffer sky130_fd_sc_hd__buf_1 + PLACED ( $$x $$y ) N ;\n$$1/m;' \
	    -e 's/^NETS (\d+) ;/"NETS " . ($$1 + 1) . " ;"/me;' \
	    -e 's/^(END NETS)/    - sync_bad_net ( sync_bad_buffer X ) ( $$stage D ) ;\n$$1/m;' \
	    -e 's/(\n *- u_fe_fifo\.u_overflow_sync\.stage\\\[1\\\]\S* \S+ [^;]*?(?:PLACED|FIXED) \( )(-?\d+)/$$1 . ($$2 + 100 * $$units)/me or die "no overflow stage\n";' \
	    $(ROUTED_CONNECTIONS) > $(CHECK_DIR)/sync_bad.def
	! cmp -s $(ROUTED_CONNECTIONS) $(CHECK_DIR)/sync_bad.def
	if $(SYNC_CHECK) --def $(CHECK_DIR)/sync_bad.def --timing $(SIGNOFF_TIMING) > $(CHECK_DIR)/sync_bad.log 2>&1; then \
	    cat $(CHECK_DIR)/sync_bad.log; echo "check-sync passed a bad layout"; exit 1; fi
	grep -q "^FAIL  u_fe_fifo.u_wr_gray_sync bit [0-9] stage 2: .* through sync_bad_buffer" $(CHECK_DIR)/sync_bad.log
	grep -q "^FAIL  u_fe_fifo.u_overflow_sync bit 0 stage distance: " $(CHECK_DIR)/sync_bad.log
	grep -q "^FAIL  timing table: sign-off timed another layout: 1 instances differ" $(CHECK_DIR)/sync_bad.log
	grep '^FAIL' $(CHECK_DIR)/sync_bad.log
	rm -rf $(SYNC_BAD_TIMING) && mkdir -p $(SYNC_BAD_TIMING)/func/ss_100C_1v60
	grep -v -P '^slack\tmax\tsetup\t.*\tu_fe_fifo\.u_overflow_sync\.stage\[1\]\S*/D\t' \
	    $(SIGNOFF_TIMING)/func/ss_100C_1v60/sta.tsv > $(SYNC_BAD_TIMING)/func/ss_100C_1v60/sta.tsv || true
	! cmp -s $(SIGNOFF_TIMING)/func/ss_100C_1v60/sta.tsv $(SYNC_BAD_TIMING)/func/ss_100C_1v60/sta.tsv
	if $(SYNC_CHECK) --def $(ROUTED_CONNECTIONS) --timing $(SYNC_BAD_TIMING) > $(CHECK_DIR)/sync_bad_timing.log 2>&1; then \
	    cat $(CHECK_DIR)/sync_bad_timing.log; echo "check-sync passed a missing resolution slack"; exit 1; fi
	grep -q "^FAIL  u_fe_fifo.u_overflow_sync bit 0 resolution: no setup slack for u_fe_fifo.u_overflow_sync" \
	    $(CHECK_DIR)/sync_bad_timing.log
	grep '^FAIL' $(CHECK_DIR)/sync_bad_timing.log

# ===================================================================
# Reset distribution
# ===================================================================
# Depth is counted in buffers and inverters from each distribution's
# root, spread is the data arrival range at its reset pins. The timer
# warns (STA-1651) and goes on where the SPEF names a pin that is not on
# its net, so such a warning means sign-off extracted another layout.
RESET_CORNERS      = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
RESET_DEPTH_LIMIT  ?= 1
RESET_SPREAD_LIMIT ?= 1.5
RESET_RUN = RESET_CORNER=$(2) RESET_DEF=$(1) RESET_PLACED=$(or $(4),0) RESET_SRAM_LEF=$(SRAM_LEF) RESET_SRAM_LIB=$(SRAM_LIB) RESET_SDC=$(FDC_SDC) \
    RESET_SYNC_LIST=$(SYNC_LIST) RESET_TIMING=$(SIGNOFF_TIMING) RESET_SPEF=$(SIGNOFF_PARASITICS)/$(2).spef \
    RESET_DEPTH_LIMIT=$(RESET_DEPTH_LIMIT) RESET_SPREAD_LIMIT=$(RESET_SPREAD_LIMIT) RESET_REPORT=$(3) \
    openroad -exit -no_init -no_splash -threads 4 scripts/reset_tree.tcl

reset-tree: $(ROUTED_CONNECTIONS) $(SYNC_LIST)
	mkdir -p $(CHECK_DIR)
	status=0; \
	for corner in $(RESET_CORNERS); do \
	    rm -f $(CHECK_DIR)/reset_tree_$$corner.rpt; \
	    $(call RESET_RUN,$(ROUTED_CONNECTIONS),$$corner,$(CHECK_DIR)/reset_tree_$$corner.rpt) \
	        > $(CHECK_DIR)/reset_tree_$$corner.log 2>&1 || status=1; \
	    cat $(CHECK_DIR)/reset_tree_$$corner.rpt || { tail -5 $(CHECK_DIR)/reset_tree_$$corner.log; status=1; }; \
	    grep -q "^reset tree $$corner: 0 failed" $(CHECK_DIR)/reset_tree_$$corner.rpt || status=1; \
	    if grep -q "STA-1651" $(CHECK_DIR)/reset_tree_$$corner.log; then \
	        echo "FAIL  $$corner: sign-off's SPEF does not fit the layout (STA-1651)"; status=1; fi; \
	done; \
	exit $$status

# The check must fail once the reset pin of u_output.dm_data[0] sits two
# buffers below its place in the core tree. One buffer would not do,
# because a range of one level is allowed. New cells have no extracted
# wiring, so the bad layout is timed with placement estimates.
reset-tree-bad: $(ROUTED_CONNECTIONS) $(SYNC_LIST)
	mkdir -p $(CHECK_DIR)
	rm -f $(CHECK_DIR)/reset_tree_bad.rpt
	perl -0777 -p \
	    -e 'my ($$sink, $$x, $$y) = /\n *- (u_output\.dm_data\\\[0\\\]\S*) \S+ [^;]*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)/m or die "no sink\n";' \
	    -e 'my ($$net) = /\n *- (\S+) [^;]*?\( \Q$$sink\E RESET_B \)/m or die "no reset net\n";' \
	    -e 's/ \( \Q$$sink\E RESET_B \)//;' \
	    -e 's/(\n *- \Q$$net\E )/$$1( reset_bad_buffer_1 A ) /m;' \
	    -e 's/^COMPONENTS (\d+) ;/"COMPONENTS " . ($$1 + 2) . " ;"/me;' \
	    -e 's/^(END COMPONENTS)/    - reset_bad_buffer_1 sky130_fd_sc_hd__buf_2 + PLACED ( $$x $$y ) N ;\n    - reset_bad_buffer_2 sky130_fd_sc_hd__buf_2 + PLACED ( $$x $$y ) N ;\n$$1/m;' \
	    -e 's/^NETS (\d+) ;/"NETS " . ($$1 + 2) . " ;"/me;' \
	    -e 's/^(END NETS)/    - reset_bad_net_1 ( reset_bad_buffer_1 X ) ( reset_bad_buffer_2 A ) ;\n    - reset_bad_net_2 ( reset_bad_buffer_2 X ) ( $$sink RESET_B ) ;\n$$1/m;' \
	    $(ROUTED_CONNECTIONS) > $(CHECK_DIR)/reset_tree_bad.def
	! cmp -s $(ROUTED_CONNECTIONS) $(CHECK_DIR)/reset_tree_bad.def
	if $(call RESET_RUN,$(CHECK_DIR)/reset_tree_bad.def,ss_100C_1v60,$(CHECK_DIR)/reset_tree_bad.rpt,1) \
	    > $(CHECK_DIR)/reset_tree_bad.log 2>&1; then cat $(CHECK_DIR)/reset_tree_bad.rpt; \
	    echo "reset-tree passed a sink two buffers deeper"; exit 1; fi
	grep -q "^FAIL  u_rst_core depth: .*u_output.dm_data\[0\]" $(CHECK_DIR)/reset_tree_bad.rpt
	grep -q "^FAIL  func ss_100C_1v60: sign-off timed another layout, 2 instances differ" $(CHECK_DIR)/reset_tree_bad.rpt
	grep '^FAIL' $(CHECK_DIR)/reset_tree_bad.rpt

# ===================================================================
# Spare cells
# ===================================================================
check-spares: $(ROUTED_CONNECTIONS) $(SPARE_LIST)
	$(FLOORPLAN_CHECK) --def $(ROUTED_CONNECTIONS) --spares $(SPARE_LIST)

# The check must fail once the input of the first spare inverter is
# left open and its output takes over the input of the buffer that
# drives dm_valid.
check-spares-bad: $(ROUTED_CONNECTIONS) $(SPARE_LIST)
	mkdir -p $(CHECK_DIR)
	spare=$$(awk -F'\t' '!/^#/ && $$2 ~ /__(clk)?inv_[0-9]+$$/ { print $$1; exit }' $(SPARE_LIST)); \
	load=$$(awk '/^ *- dm_valid / { for (i = 3; i + 2 <= NF; i++) if ($$(i + 1) == "X" && $$(i + 2) == ")") print $$i }' \
	    $(ROUTED_CONNECTIONS)); \
	test -n "$$spare" || { echo "no inverter among the spares in $(SPARE_LIST)"; exit 1; }; \
	test -n "$$load" || { echo "no buffer drives dm_valid"; exit 1; }; \
	SPARE="$$spare" LOAD="$$load" perl -0777 -p \
	    -e 's/ \( \Q$$ENV{SPARE}\E A \)// or die "spare input not connected\n";' \
	    -e 's/ \( \Q$$ENV{LOAD}\E A \)// or die "load not found\n";' \
	    -e 'if (/\n *- (\S+) [^;]*?\( \Q$$ENV{SPARE}\E Y \)/m) { my $$net = $$1; s/(\n *- \Q$$net\E )/$$1( $$ENV{LOAD} A ) /m }' \
	    -e 'else { s/^NETS (\d+) ;/"NETS " . ($$1 + 1) . " ;"/me; s/^(END NETS)/    - spare_bad_net ( $$ENV{SPARE} Y ) ( $$ENV{LOAD} A ) ;\n$$1/m }' \
	    $(ROUTED_CONNECTIONS) > $(CHECK_DIR)/spares_bad.def || exit 1; \
	! cmp -s $(ROUTED_CONNECTIONS) $(CHECK_DIR)/spares_bad.def || exit 1; \
	if $(FLOORPLAN_CHECK) --def $(CHECK_DIR)/spares_bad.def --spares $(SPARE_LIST) > $(CHECK_DIR)/spares_bad.log 2>&1; then \
	    cat $(CHECK_DIR)/spares_bad.log; echo "check-spares passed a bad layout"; exit 1; fi; \
	grep -q "^FAIL  spare inputs: .*floating: $$spare/A" $(CHECK_DIR)/spares_bad.log || exit 1; \
	grep -q "^FAIL  spare outputs: .*$$spare/Y drives $$load/A" $(CHECK_DIR)/spares_bad.log || exit 1
	grep '^FAIL\|^spares' $(CHECK_DIR)/spares_bad.log

# ===================================================================
# Footprint of release 2.0
# ===================================================================
# The 100 MHz grade keeps release 2.0's die, rows, macros and pins. The
# committed start is cut from 2.0's routed DEF (FOOTPRINT_FROM, a build
# of the 2.0 commit).
FOOTPRINT_DEF     = signoff/footprint/fdc_2_0.def
FOOTPRINT_RELEASE = 2.0 (run 026, commit 78ed056)
FOOTPRINT_FROM   ?= build/fdc_2_0/route/fdc.def
FROZEN_BAD        = $(FDC_BUILD)/check/frozen_bad
FROZEN_TOML      ?= signoff/fdc_fast.toml

.PHONY: footprint frozen-footprint-bad

footprint:
	$(PYTHON) scripts/footprint_def.py $(FOOTPRINT_FROM) --release "$(FOOTPRINT_RELEASE)" --out $(FOOTPRINT_DEF)

# Sign-off's frozen check must fail on the layout with fe_valid moved
# one track (0.46 um) along the south edge
frozen-footprint-bad: $(ROUTED_DEF)
	rm -rf $(FROZEN_BAD) && mkdir -p $(FROZEN_BAD)/route
	ln -s $$(realpath $(FDC_BUILD)/views) $(FROZEN_BAD)/views
	perl -pe 'if (/^ *- fe_valid \+ NET/ .. /;\s*$$/) { s/(FIXED|PLACED) \( (\d+) (\d+) \)/"$$1 ( " . ($$2 + 460) . " $$3 )"/e }' \
	    $(ROUTED_DEF) > $(FROZEN_BAD)/route/fdc.def
	! cmp -s $(ROUTED_DEF) $(FROZEN_BAD)/route/fdc.def
	if $(SIGNOFF) run $(FROZEN_TOML) --only frozen -D build=$(FROZEN_BAD) --out $(FROZEN_BAD)/signoff \
	    > $(FROZEN_BAD)/signoff.log 2>&1; then \
	    cat $(FROZEN_BAD)/signoff.log; echo "frozen check passed a moved pin"; exit 1; fi
	grep -A3 'frozen' $(FROZEN_BAD)/signoff.log | head -8
	grep -q 'fail pins: 1 changes: fe_valid' $(FROZEN_BAD)/signoff.log

# ===================================================================
# Synchronizers at each clock
# ===================================================================
# Placement and resolution slack of the synchronizers, and their MTBF,
# from each configuration's own sign-off timing. The 13.0 and 10.0 ns
# configurations time the base layout, the 12.5 ns one the ECO's.
SYNC_ECO_CONNECTIONS = $(ECO_BUILD)/check/routed_connections.def

$(SYNC_ECO_CONNECTIONS): $(ECO_DEF)
	mkdir -p $(@D)
	awk '/^NETS/ { nets = 1 } /^END NETS/ { nets = 0 } \
	    nets && /^ *(\+ ROUTED|NEW) / { wiring = 1 } \
	    wiring { if (/; *$$/) { print "      ;"; wiring = 0 } next } { print }' $< > $@

check-sync-configs: $(ROUTED_CONNECTIONS) $(SYNC_ECO_CONNECTIONS) $(SYNC_LIST)
	mkdir -p $(CHECK_DIR)
	status=0; \
	for config in fdc:13.0:$(ROUTED_CONNECTIONS) fdc-eco:12.5:$(SYNC_ECO_CONNECTIONS) fdc-fast:10.0:$(ROUTED_CONNECTIONS); do \
	    IFS=: read name period connections <<< "$$config"; \
	    echo "== $$name, clk_core $$period ns"; \
	    $(SYNC_CHECK) --def $$connections --timing build/signoff/$$name/timing > $(CHECK_DIR)/sync_$$name.rpt 2>&1 || status=1; \
	    grep -c '^PASS' $(CHECK_DIR)/sync_$$name.rpt | sed 's/^/passed items: /'; grep '^FAIL' $(CHECK_DIR)/sync_$$name.rpt; \
	    $(MAKE) --no-print-directory sync-mtbf SIGNOFF_TIMING=build/signoff/$$name/timing CORE_PERIOD=$$period \
	        CHECK_DIR=$(CHECK_DIR)/$$name > $(CHECK_DIR)/sync_mtbf_$$name.log 2>&1 || { cat $(CHECK_DIR)/sync_mtbf_$$name.log; status=1; }; \
	    grep -i '^block' $(CHECK_DIR)/$$name/sync_mtbf.rpt; \
	done; \
	exit $$status

# The MTBF check's bad inputs, on the 13.0 ns sign-off timing
sync-mtbf-bad-base:
	$(MAKE) --no-print-directory sync-mtbf-bad CORE_PERIOD=$(BASE_PERIOD)

# ===================================================================
# Release 3.0 layouts
# ===================================================================
# At the commits of release 3.0's RTL (up to cff5883) the base and ECO
# revision DEFs must rebuild byte-equal to run 034's (SHA-256 of each; the
# ECO rounds touched no cell at 12.5 ns, so both are the same file). The
# mended RTL gives another layout, so make signoff no longer runs this.
RELEASE_3_BASE_SHA = 2aa5073431b03aa84a6abf8994a426bc4a5018b1bb34c371527ef82dee52e9e6
RELEASE_3_ECO_SHA  = 2aa5073431b03aa84a6abf8994a426bc4a5018b1bb34c371527ef82dee52e9e6
RELEASE_3_BAD      = $(CHECK_DIR)/release_3_bad

.PHONY: check-release-3-defs check-release-3-defs-bad

check-release-3-defs: $(ROUTED_DEF) $(ECO_DEF)
	printf '%s  %s\n' $(RELEASE_3_BASE_SHA) $(ROUTED_DEF) $(RELEASE_3_ECO_SHA) $(ECO_DEF) | sha256sum -c -

# The check must fail on a base DEF with one placement moved one site
check-release-3-defs-bad: $(ROUTED_DEF)
	rm -rf $(RELEASE_3_BAD) && mkdir -p $(RELEASE_3_BAD)
	perl -pe 'if (!$$done && /^ *- \S+ \S+ \+ PLACED \( (\d+) (\d+) \)/) { my $$x = $$1 + 460; s/\( $$1 $$2 \)/( $$x $$2 )/; $$done = 1 }' \
	    $(ROUTED_DEF) > $(RELEASE_3_BAD)/fdc.def
	! cmp -s $(ROUTED_DEF) $(RELEASE_3_BAD)/fdc.def
	if printf '%s  %s\n' $(RELEASE_3_BASE_SHA) $(RELEASE_3_BAD)/fdc.def | sha256sum -c - > $(RELEASE_3_BAD)/check.log 2>&1; then \
	    echo "check-release-3-defs passed a moved cell"; exit 1; fi
	cat $(RELEASE_3_BAD)/check.log
