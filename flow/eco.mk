# ===================================================================
# eco.mk : timing ECO of fdc at the raised core clock
# ===================================================================

ECO_PERIOD     ?= 12.5
ECO_BASE       ?= build/fdc
ECO_PARASITICS ?= build/signoff/fdc/parasitics
ECO_BUILD      ?= build/fdc_eco
ECO_ROUNDS     ?= 3
ECO_THREADS    ?= 4
ECO_CONFIG      = signoff/fdc_eco.toml

ECO_DIR      = $(ECO_BUILD)/eco
ECO_DB       = $(ECO_DIR)/fdc.odb
ECO_DEF      = $(ECO_DIR)/fdc.def
ECO_NETLIST  = $(ECO_DIR)/fdc.v
ECO_GDS      = $(ECO_BUILD)/gds/fdc.gds
ECO_REPORT   = $(ECO_DIR)/eco_rounds.rpt
ECO_SRAM_LEF = $(ECO_BASE)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
ECO_LEFS     = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(ECO_SRAM_LEF)
ECO_SPEFS    = $(ECO_PARASITICS)/ss_100C_1v60.spef $(ECO_PARASITICS)/ff_n40C_1v95.spef
ECO_SIGNOFF  = $(SIGNOFF) run $(ECO_CONFIG) -j $(ECO_THREADS) -D base=$(ECO_BASE) -D eco=$(ECO_BUILD)
ECO_ALL_ROUNDS := $(shell seq 1 $$(( $(ECO_ROUNDS) + 1 )))

.PHONY: eco eco-gds eco-check eco-check-bad eco-equiv eco-equiv-bad eco-timing eco-signoff

eco:     eco-check $(ECO_GDS)
eco-gds: $(ECO_GDS)

# ===================================================================
# Rounds
# ===================================================================
# Round N times the layout of round N-1 (round 0 is the base) with
# sign-off's extraction of that layout, and repairs it while timing
# fails and the round before gained. A repaired layout is extracted by
# sign-off again for the next round. The last round only times.
#   $(1) round, $(2) layout folder, $(3) parasitics folder, $(4) report
#   of the round before
define eco_round
$(ECO_BUILD)/round$(1)/round.rpt: $(2)/fdc.odb $(2)/fdc.def $(3)/ss_100C_1v60.spef $(3)/ff_n40C_1v95.spef \
        $(4) flow/eco.tcl flow/corners.tcl $(FDC_SDC) flow/gds.py
	rm -rf $$(@D) && mkdir -p $$(@D)
	grep -q "$$$$(sha256sum < $(2)/fdc.def | cut -d' ' -f1)" $(3)/../report.json \
	    || { echo "eco: $(3) is not sign-off's extraction of $(2)/fdc.def"; exit 1; }
	FDC_BUILD=$(ECO_BASE) CORE_PERIOD=$(ECO_PERIOD) FDC_STAGE_INPUT=$(2)/fdc.odb FDC_STAGE_DIR=$$(@D) \
	ECO_INPUT_DEF=$(2)/fdc.def ECO_PARASITICS=$(3) ECO_PREVIOUS=$(4) ECO_ROUND=$(1) ECO_ROUNDS=$(ECO_ROUNDS) \
	ECO_THREADS=$(ECO_THREADS) $(if $(ECO_HOLD_UNCERTAINTY),ECO_HOLD_UNCERTAINTY=$(ECO_HOLD_UNCERTAINTY) )$(LAYOUT_RUN) flow/eco.tcl \
	    > $$(@D)/eco.log 2>&1 || { tail -20 $$(@D)/eco.log; exit 1; }
	test ! -s $$(@D)/route_drc.rpt || { echo "eco: violations left in $$(@D)/route_drc.rpt"; exit 1; }
	test ! -s $$(@D)/antenna.rpt || { echo "eco: antenna violations in $$(@D)/antenna.rpt"; exit 1; }
	if grep -q "^status repaired" $$@; then \
	    mkdir -p $$(@D)/gds && \
	    $(PYTHON_EXE) flow/gds.py --def $$(@D)/eco/fdc.def --tech $(PLATFORM_DIR)/sky130hd.lyt \
	        --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	        --lef $(ECO_SRAM_LEF) $(addprefix --gds ,$(KIT_GDS)) --out $$(@D)/gds/fdc.gds > $$(@D)/gds/gds.log 2>&1 \
	        || { tail -20 $$(@D)/gds/gds.log; exit 1; }; \
	fi
	cat $$@

$(ECO_BUILD)/round$(1)/signoff/parasitics/ss_100C_1v60.spef: $(ECO_BUILD)/round$(1)/round.rpt
	grep -q "^status repaired" $$< || { echo "eco: round $(1) made no layout"; exit 1; }
	$(SIGNOFF) run $(ECO_CONFIG) --only parasitics -j $(ECO_THREADS) --out $(ECO_BUILD)/round$(1)/signoff \
	    -D base=$(ECO_BASE) -D eco=$(ECO_BUILD)/round$(1)

$(ECO_BUILD)/round$(1)/signoff/parasitics/ff_n40C_1v95.spef: $(ECO_BUILD)/round$(1)/signoff/parasitics/ss_100C_1v60.spef
endef

eco_before = $(ECO_BUILD)/round$(shell expr $(1) - 1)

$(eval $(call eco_round,1,$(ECO_BASE)/route,$(ECO_PARASITICS),))
$(foreach round,$(wordlist 2,$(words $(ECO_ALL_ROUNDS)),$(ECO_ALL_ROUNDS)), \
    $(eval $(call eco_round,$(round),$(call eco_before,$(round))/eco,$(call eco_before,$(round))/signoff/parasitics,$(call eco_before,$(round))/round.rpt)))

# ===================================================================
# ECO layout
# ===================================================================
# The rounds run one after another until one of them stops. The ECO
# layout is the one that the last round keeps, and the base's own where
# no round changed it.
$(ECO_DB): $(ECO_BASE)/route/fdc.odb $(ECO_BASE)/route/fdc.def $(ECO_BASE)/route/fdc.v $(ECO_SPEFS) \
        flow/eco.tcl flow/corners.tcl $(FDC_SDC) flow/gds.py
	rm -rf $(ECO_BUILD)/round* $(ECO_DIR) && mkdir -p $(ECO_DIR)
	for round in $(ECO_ALL_ROUNDS); do \
	    $(MAKE) --no-print-directory $(ECO_BUILD)/round$$round/round.rpt || exit 1; \
	    grep -q "^status repaired" $(ECO_BUILD)/round$$round/round.rpt || break; \
	    $(MAKE) --no-print-directory $(ECO_BUILD)/round$$round/signoff/parasitics/ss_100C_1v60.spef || exit 1; \
	done; \
	keep=$$(awk '$$1 == "keep" { print $$2 }' $(ECO_BUILD)/round$$round/round.rpt); \
	if [ "$$keep" = 0 ]; then layout=$(ECO_BASE)/route; else layout=$(ECO_BUILD)/round$$keep/eco; fi; \
	echo "eco: layout of round $$keep from $$layout"; \
	cp $$layout/fdc.odb $@.tmp && mv $@.tmp $@ && cp $$layout/fdc.def $$layout/fdc.v $(ECO_DIR)/

$(ECO_DEF) $(ECO_NETLIST): $(ECO_DB)

# Rounds table and the ECO's limits
ECO_ROUND_REPORTS = $$(ls $(ECO_BUILD)/round*/round.rpt | sort -V)
ECO_CHECK_LIMITS = $(PYTHON) scripts/check_eco.py --base-def $(ECO_BASE)/route/fdc.def --period $(ECO_PERIOD) \
    $(addprefix --lef ,$(ECO_LEFS))
ECO_CHECK = $(ECO_CHECK_LIMITS)$(if $(ECO_HOLD_UNCERTAINTY), --trial-hold-uncertainty $(ECO_HOLD_UNCERTAINTY))

eco-check: $(ECO_DB)
	$(ECO_CHECK) $$(printf -- '--round %s ' $(ECO_ROUND_REPORTS)) --def $(ECO_DEF) \
	    --report $(ECO_REPORT) --touched $(ECO_DIR)/touched.txt

# The check must fail on a layout with 4% of the instances resized, on
# one with 10,350 um2 more cell area in 230 cells (over 2% of the base,
# and under 3% of the instances even behind the trial's own repair), on
# one with a flop taken off its clock net, and on timing figures that
# miss.
ECO_BAD = $(ECO_BUILD)/check_bad

eco-check-bad: $(ECO_DB)
	rm -rf $(ECO_BAD) && mkdir -p $(ECO_BAD)
	awk 'FNR == 1 { pass++ } /^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	    pass == 1 && inside && !/__(fill|tapvpwrvgnd)_/ { cells++ } \
	    pass == 2 && inside && / sky130_fd_sc_hd__nand2_1 / && resized < 0.04 * cells + 1 { sub(/nand2_1/, "nand2_2"); resized++ } \
	    pass == 2 { print }' $(ECO_DEF) $(ECO_DEF) > $(ECO_BAD)/resized.def
	awk '/^END COMPONENTS/ { for (cell = 0; cell < 230; cell++) \
	        printf "    - eco_bad_%d sky130_fd_sc_hd__lpflow_isobufsrc_16 + PLACED ( 0 0 ) N ;\n", cell } { print }' \
	    $(ECO_DEF) > $(ECO_BAD)/grown.def
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	    inside && flop == "" && / sky130_fd_sc_hd__sdfxtp_1 / { flop = $$2; next } \
	    /^NETS/ { nets = 1 } \
	    nets && flop != "" { pin = "( " flop " CLK )"; at = index($$0, pin); \
	        if (at) $$0 = substr($$0, 1, at - 1) substr($$0, at + length(pin)) } \
	    { print }' $(ECO_DEF) > $(ECO_BAD)/flop.def
	for bad in resized grown flop; do ! cmp -s $(ECO_DEF) $(ECO_BAD)/$$bad.def || exit 1; done
	reports="$(ECO_ROUND_REPORTS)"; \
	keep=$$(awk '$$1 == "keep" { print $$2 }' $$(echo $$reports | awk '{ print $$NF }')); \
	timed=$(ECO_BUILD)/round$$((keep + 1))/round.rpt; \
	sed -E 's/^worst +[^ ]+/worst -0.010/' $$timed > $(ECO_BAD)/round.rpt; \
	! cmp -s $$timed $(ECO_BAD)/round.rpt || exit 1; \
	rounds=$$(printf -- '--round %s ' $$reports); \
	for bad in resized grown flop; do \
	    if $(ECO_CHECK) $$rounds --def $(ECO_BAD)/$$bad.def > $(ECO_BAD)/$$bad.log 2>&1; then \
	        echo "eco-check passed the layout $(ECO_BAD)/$$bad.def"; exit 1; fi; \
	done; \
	if $(ECO_CHECK) $${rounds/$$timed/$(ECO_BAD)/round.rpt} --def $(ECO_DEF) > $(ECO_BAD)/timing.log 2>&1; then \
	    echo "eco-check passed timing figures that miss"; exit 1; fi
	grep -q "^FAIL  touched" $(ECO_BAD)/resized.log
	grep -q "^FAIL  area" $(ECO_BAD)/grown.log
	grep -q "^PASS  touched" $(ECO_BAD)/grown.log
	grep -q "^FAIL  flops" $(ECO_BAD)/flop.log
	grep -q "^FAIL  clock_tree" $(ECO_BAD)/flop.log
	grep -q "^FAIL  timing" $(ECO_BAD)/timing.log
	! grep -q "^PASS  unchanged" $(ECO_BAD)/resized.log
	grep -H "^FAIL" $(ECO_BAD)/*.log

# ===================================================================
# GDS
# ===================================================================
$(ECO_GDS): $(ECO_DEF) flow/gds.py $(ECO_SRAM_LEF)
	rm -rf $(@D) && mkdir -p $(@D)
	$(PYTHON_EXE) flow/gds.py --def $(ECO_DEF) --tech $(PLATFORM_DIR)/sky130hd.lyt \
	    --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	    --lef $(ECO_SRAM_LEF) $(addprefix --gds ,$(KIT_GDS)) --out $@ > $(@D)/gds.log 2>&1 \
	    || { tail -20 $(@D)/gds.log; exit 1; }
	cat $(@D)/gds.log

# ===================================================================
# Equivalence of the ECO netlist with the RTL
# ===================================================================
ECO_EQUIV = $(ECO_BUILD)/equiv

eco-equiv: $(ECO_NETLIST)
	mkdir -p $(ECO_EQUIV)
	$(PYTHON) scripts/strip_netlist.py $(ECO_NETLIST) $(ECO_EQUIV)/routed.v \
	    --port scan_out --cell sky130_fd_sc_hd__tapvpwrvgnd_1 --cell sky130_fd_sc_hd__diode_2
	$(call equivalence_setup,$$(realpath $(ECO_EQUIV)),$(RTL_FILES),$(ECO_EQUIV)/routed.v,$(ECO_BASE)/synth/stages)
	cd $$(realpath $(ECO_EQUIV)) && $(EQUIV_CHECK)

# The same with the output buffer of dm_data[0] an inverter, which must
# fail
eco-equiv-bad: $(ECO_NETLIST)
	mkdir -p $(ECO_EQUIV)_bad
	$(PYTHON) scripts/strip_netlist.py $(ECO_NETLIST) $(ECO_EQUIV)_bad/good.v \
	    --port scan_out --cell sky130_fd_sc_hd__tapvpwrvgnd_1 --cell sky130_fd_sc_hd__diode_2
	perl -0pe 's/sky130_fd_sc_hd__buf_(\d+)( \S+ \(\.A\(\S+\),\s*)\.X\(dm_data\[0\]\)/sky130_fd_sc_hd__inv_$$1$$2.Y(dm_data[0])/' \
	    $(ECO_EQUIV)_bad/good.v > $(ECO_EQUIV)_bad/routed.v
	! cmp -s $(ECO_EQUIV)_bad/good.v $(ECO_EQUIV)_bad/routed.v
	$(call equivalence_setup,$$(realpath $(ECO_EQUIV)_bad),$(RTL_FILES),$(ECO_EQUIV)_bad/routed.v,$(ECO_BASE)/synth/stages)
	if ( cd $$(realpath $(ECO_EQUIV)_bad) && $(EQUIV_CHECK) ); then \
	    echo "eco-equiv passed a netlist with an inverted output"; exit 1; fi

# ===================================================================
# Sign-off of the ECO revision
# ===================================================================
eco-timing: $(ECO_GDS)
	$(ECO_SIGNOFF) --only timing,frozen --out $(ECO_BUILD)/signoff

eco-signoff: $(ECO_GDS)
	$(SIGNOFF) run $(ECO_CONFIG) -D base=$(ECO_BASE) -D eco=$(ECO_BUILD) $(SIGNOFF_FLAGS)

# ===================================================================
# Trial of the rounds
# ===================================================================
# The ECO's own rounds, check and equivalence, run by make again in a
# folder of their own on a signed-off base at a shorter period, and with
# the hold uncertainty of every clock raised so that both setup and hold
# repair run. A trial makes no revision. The base closes at 10.0 ns, so
# its trial runs below that period. Another base may need other values,
# and the check's item exercised fails where round 0 does not miss both
# setup and hold. Run 041's base met setup at 9.45 ns (+0.303 ns), and at
# 9.10 ns it missed setup by 0.037 ns at 5 endpoints, which round 1
# repaired; run 040's base could not be repaired at 9.15 ns (0.375 ns).
ECO_TRIAL_PERIOD           ?= 9.10
ECO_TRIAL_HOLD_UNCERTAINTY ?= 0.18
ECO_TRIAL_BUILD            ?= $(if $(filter command line,$(origin ECO_BUILD)),$(ECO_BUILD),build/fdc_trial)
ECO_TRIAL = test "$(abspath $(ECO_TRIAL_BUILD))" != "$(abspath build/fdc_eco)" \
    || { echo "eco: a trial never runs in the ECO revision's folder"; exit 1; }; \
    $(MAKE) --no-print-directory ECO_BUILD=$(ECO_TRIAL_BUILD) ECO_PERIOD=$(ECO_TRIAL_PERIOD) \
    ECO_HOLD_UNCERTAINTY=$(ECO_TRIAL_HOLD_UNCERTAINTY)

.PHONY: eco-trial eco-trial-check-bad eco-trial-equiv eco-trial-figures-bad

eco-trial:
	$(ECO_TRIAL) eco-check

eco-trial-check-bad:
	$(ECO_TRIAL) eco-check-bad eco-trial-figures-bad

eco-trial-equiv:
	$(ECO_TRIAL) eco-equiv

# A trial layout is made again when the period, uncertainty or base
# changes.
ifneq ($(ECO_HOLD_UNCERTAINTY),)
$(ECO_DB): $(ECO_BUILD)/trial.key

$(ECO_BUILD)/trial.key: FORCE
	@mkdir -p $(@D)
	@echo "base $(ECO_BASE) parasitics $(ECO_PARASITICS) period $(ECO_PERIOD) hold uncertainty $(ECO_HOLD_UNCERTAINTY)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: trial settings changed"; fi
endif

# The trial's own items must fail on a round timed with another hold
# uncertainty and on a base that meets hold, and the ECO's check must
# refuse the trial's rounds.
ECO_TRIAL_BAD = $(ECO_BUILD)/trial_bad

eco-trial-figures-bad: $(ECO_DB)
	test -n "$(ECO_HOLD_UNCERTAINTY)"
	rm -rf $(ECO_TRIAL_BAD) && mkdir -p $(ECO_TRIAL_BAD)
	reports="$(ECO_ROUND_REPORTS)"; \
	first=$$(echo $$reports | awk '{ print $$1 }'); \
	sed -E 's/^hold_uncertainty .*/hold_uncertainty 0.050/' $$first > $(ECO_TRIAL_BAD)/other.rpt; \
	sed -E 's/^worst +([^ ]+) +([^ ]+) +[^ ]+/worst \1 \2 0.010/' $$first > $(ECO_TRIAL_BAD)/met.rpt; \
	rounds=$$(printf -- '--round %s ' $$reports); \
	for bad in other met; do \
	    cmp -s $$first $(ECO_TRIAL_BAD)/$$bad.rpt; test $$? = 1 || exit 1; \
	    changed=$${rounds/$$first/$(ECO_TRIAL_BAD)/$$bad.rpt}; \
	    test "$$changed" != "$$rounds" || exit 1; \
	    if $(ECO_CHECK) $$changed --def $(ECO_DEF) > $(ECO_TRIAL_BAD)/$$bad.log 2>&1; then \
	        echo "eco-check passed the trial's round $(ECO_TRIAL_BAD)/$$bad.rpt"; exit 1; fi; \
	done; \
	if $(ECO_CHECK_LIMITS) $$rounds --def $(ECO_DEF) > $(ECO_TRIAL_BAD)/limits.log 2>&1; then \
	    echo "eco-check passed the trial's rounds without the trial's uncertainty"; exit 1; fi
	grep -q "^FAIL  uncertainty" $(ECO_TRIAL_BAD)/other.log
	grep -q "^FAIL  exercised" $(ECO_TRIAL_BAD)/met.log
	grep -q "trial hold uncertainty" $(ECO_TRIAL_BAD)/limits.log
	grep -H "^FAIL\|trial hold uncertainty" $(ECO_TRIAL_BAD)/*.log
