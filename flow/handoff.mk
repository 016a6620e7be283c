# ===================================================================
# handoff.mk : hand-off views of the three clocks and the square
# ===================================================================

HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES   = func shift
HANDOFF_SCRIPT  = flow/handoff.tcl
HANDOFF_SRAM    = $(FDC_BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# The parasitics are extracted as sign-off extracts them, in openroad
# from the routed DEF and these LEF files (flow/handoff.tcl)
HANDOFF_EXTRACT_RUN = openroad -exit -no_init -no_splash -threads 1
HANDOFF_EXTRACT_LEFS = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)

# Sign-off folder of each revision, whose reported slack the hand-off
# parasitics are held to. make signoff runs sign-off before the
# hand-off checks.
HANDOFF_SIGNOFF_BASE      ?= build/signoff/fdc
HANDOFF_SIGNOFF_ECO       ?= build/signoff/fdc-eco
HANDOFF_SIGNOFF_FAST      ?= build/signoff/fdc-fast

# Extraction rules of each corner
rc_ss_100C_1v60 = max
rc_tt_025C_1v80 = nom
rc_ff_n40C_1v95 = min

.PHONY: handoff handoff-check handoff-check-bad \
    handoff-revision handoff-revision-check handoff-revision-check-bad

# ===================================================================
# Revisions
# ===================================================================
# flow/eco.mk is read after this file, so a revision's settings are
# expanded in recipes only, and each revision's views are made by a
# make call of its own. The routed layouts are made here first, and
# that call takes them as they are (-o). The base layout is handed off at
# 13.0 ns and, in a folder of its own, at 10.0 ns.
handoff_base = HANDOFF_BUILD=$(FDC_BUILD) HANDOFF_PERIOD=$(BASE_PERIOD) HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF_BASE) \
    HANDOFF_SOURCE_DB=$(ROUTED_DB) HANDOFF_SOURCE_DEF=$(ROUTED_DEF) HANDOFF_SOURCE_GDS=$(FINAL_GDS) \
    -o $(ROUTED_DB) -o $(ROUTED_DEF) -o $(FINAL_GDS)
handoff_fast = HANDOFF_BUILD=$(FDC_BUILD)/fast HANDOFF_PERIOD=$(FAST_PERIOD) HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF_FAST) \
    HANDOFF_SOURCE_DB=$(ROUTED_DB) HANDOFF_SOURCE_DEF=$(ROUTED_DEF) HANDOFF_SOURCE_GDS=$(FINAL_GDS) \
    -o $(ROUTED_DB) -o $(ROUTED_DEF) -o $(FINAL_GDS)
handoff_eco  = HANDOFF_BUILD=$(ECO_BUILD) HANDOFF_PERIOD=$(ECO_PERIOD) HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF_ECO) \
    HANDOFF_SOURCE_DB=$(ECO_DB) HANDOFF_SOURCE_DEF=$(ECO_DEF) HANDOFF_SOURCE_GDS=$(ECO_GDS) \
    -o $(ECO_DB) -o $(ECO_DEF) -o $(ECO_GDS)

HANDOFF_MAKEFLAGS = --no-print-directory -f $(firstword $(MAKEFILE_LIST))

handoff: gds eco-gds
	$(MAKE) $(HANDOFF_MAKEFLAGS) handoff-revision $(handoff_base)
	$(MAKE) $(HANDOFF_MAKEFLAGS) handoff-revision $(handoff_eco)
	$(MAKE) $(HANDOFF_MAKEFLAGS) handoff-revision $(handoff_fast)
	$(MAKE) $(HANDOFF_MAKEFLAGS) sq-handoff

handoff-check: handoff
	$(MAKE) $(HANDOFF_MAKEFLAGS) handoff-revision-check $(handoff_base)
	$(MAKE) $(HANDOFF_MAKEFLAGS) handoff-revision-check $(handoff_eco)
	$(MAKE) $(HANDOFF_MAKEFLAGS) handoff-revision-check $(handoff_fast)
	$(MAKE) $(HANDOFF_MAKEFLAGS) sq-handoff-check

# The bad views are made from the base revision's
handoff-check-bad: handoff
	$(MAKE) $(HANDOFF_MAKEFLAGS) handoff-revision-check-bad $(handoff_base)

ifdef HANDOFF_BUILD

HANDOFF_DIR     = $(HANDOFF_BUILD)/handoff
HANDOFF_WORK    = $(HANDOFF_DIR)/work
HANDOFF_DB      = $(HANDOFF_DIR)/fdc.odb
HANDOFF_DEF     = $(HANDOFF_DIR)/fdc.def
HANDOFF_GDS     = $(HANDOFF_DIR)/fdc.gds
HANDOFF_LEF     = $(HANDOFF_DIR)/fdc.lef
HANDOFF_NETLIST = $(HANDOFF_DIR)/fdc.v
HANDOFF_PG      = $(HANDOFF_DIR)/fdc_pg.v
HANDOFF_SPEFS   = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/fdc_$(corner).spef)
HANDOFF_SDCS    = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/fdc_$(mode).sdc)
HANDOFF_LIBS    = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/fdc_$(mode)_$(corner).lib))
HANDOFF_SLOW    = $(HANDOFF_DIR)/fdc_ss_100C_1v60.spef

handoff-revision: $(HANDOFF_DB) $(HANDOFF_DEF) $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_PG) \
    $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_LIBS)

# ===================================================================
# View keys
# ===================================================================
# A view is made again when the hash of its inputs or settings
# changes, as a stage of flow.mk is.
define handoff_key
$(HANDOFF_WORK)/$(1).key: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "handoff $(1): inputs changed"; fi
endef

HANDOFF_TIMING_INPUTS = $(HANDOFF_DB) $(HANDOFF_SCRIPT) $(FDC_SDC) $(HANDOFF_SRAM)

$(eval $(call handoff_key,layout,$(HANDOFF_SOURCE_DB) $(HANDOFF_SOURCE_DEF) $(HANDOFF_SOURCE_GDS),copy))
$(eval $(call handoff_key,abstract,$(HANDOFF_DB) $(HANDOFF_SCRIPT),abstract))
$(eval $(call handoff_key,netlist,$(HANDOFF_DB) $(HANDOFF_SCRIPT),netlist))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_key,spef_$(corner),$(HANDOFF_DEF) $(HANDOFF_EXTRACT_LEFS) $(HANDOFF_SCRIPT) flow/parasitics.tcl,rc $(rc_$(corner)) $(HANDOFF_EXTRACT_RUN))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_key,sdc_$(mode),$(HANDOFF_TIMING_INPUTS) $(HANDOFF_SLOW),period $(HANDOFF_PERIOD))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval \
    $(call handoff_key,model_$(mode)_$(corner),$(HANDOFF_TIMING_INPUTS) $(HANDOFF_DIR)/fdc_$(corner).spef,period $(HANDOFF_PERIOD)))))

HANDOFF_RUN = HANDOFF_DB=$(HANDOFF_DB) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_SRAM_LIB=$(HANDOFF_SRAM) \
    HANDOFF_SDC=$(FDC_SDC) HANDOFF_PERIOD=$(HANDOFF_PERIOD) $(LAYOUT_RUN) $(HANDOFF_SCRIPT)

# ===================================================================
# Layout views
# ===================================================================
$(HANDOFF_DB) $(HANDOFF_DEF) $(HANDOFF_GDS) &: $(HANDOFF_WORK)/layout.key
	cp $(HANDOFF_SOURCE_DB) $(HANDOFF_DB).tmp && mv $(HANDOFF_DB).tmp $(HANDOFF_DB)
	cp $(HANDOFF_SOURCE_DEF) $(HANDOFF_DEF).tmp && mv $(HANDOFF_DEF).tmp $(HANDOFF_DEF)
	cp $(HANDOFF_SOURCE_GDS) $(HANDOFF_GDS).tmp && mv $(HANDOFF_GDS).tmp $(HANDOFF_GDS)

$(HANDOFF_LEF): $(HANDOFF_WORK)/abstract.key
	HANDOFF_VIEW=abstract HANDOFF_OUTPUT=$@ \
	    $(HANDOFF_RUN) > $(HANDOFF_WORK)/abstract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }
	grep '^handoff:' $(HANDOFF_WORK)/abstract.log

$(HANDOFF_NETLIST) $(HANDOFF_PG) &: $(HANDOFF_WORK)/netlist.key
	HANDOFF_VIEW=netlist HANDOFF_OUTPUT=$(HANDOFF_NETLIST) HANDOFF_OUTPUT_PG=$(HANDOFF_PG) \
	    $(HANDOFF_RUN) > $(HANDOFF_WORK)/netlist.log 2>&1 || { tail -20 $(HANDOFF_WORK)/netlist.log; exit 1; }

# ===================================================================
# Parasitics and timing views
# ===================================================================
# Extracted in openroad as sign-off does, from the DEF
$(HANDOFF_DIR)/fdc_%.spef: $(HANDOFF_WORK)/spef_%.key
	HANDOFF_VIEW=spef HANDOFF_OUTPUT=$@ HANDOFF_RC=$(rc_$*) HANDOFF_DEF=$(HANDOFF_DEF) \
	    HANDOFF_LEFS="$(HANDOFF_EXTRACT_LEFS)" HANDOFF_SRAM_LIB=$(HANDOFF_SRAM) \
	    $(HANDOFF_EXTRACT_RUN) $(HANDOFF_SCRIPT) > $(HANDOFF_WORK)/spef_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/spef_$*.log; exit 1; }

# Constraints of a mode, as read with the slow corner and its parasitics
$(HANDOFF_DIR)/fdc_%.sdc: $(HANDOFF_WORK)/sdc_%.key
	HANDOFF_VIEW=sdc HANDOFF_OUTPUT=$@ HANDOFF_MODE=$* HANDOFF_CORNER=ss_100C_1v60 HANDOFF_SPEF=$(HANDOFF_SLOW) \
	    $(HANDOFF_RUN) > $(HANDOFF_WORK)/sdc_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }

# Timing model of one mode and corner (fdc_MODE_CORNER.lib)
model_mode   = $(firstword $(subst _, ,$(1)))
model_corner = $(patsubst $(call model_mode,$(1))_%,%,$(1))

$(HANDOFF_DIR)/fdc_%.lib: $(HANDOFF_WORK)/model_%.key
	HANDOFF_VIEW=model HANDOFF_OUTPUT=$@ HANDOFF_MODE=$(call model_mode,$*) HANDOFF_CORNER=$(call model_corner,$*) \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/fdc_$(call model_corner,$*).spef \
	    $(HANDOFF_RUN) > $(HANDOFF_WORK)/model_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/model_$*.log; exit 1; }

# ===================================================================
# Checks
# ===================================================================
# Each view is read back. Timing models are held to the clock-to-output
# that an openroad session finds from the netlist, SPEF and SDC of the
# same corner and mode, within 0.05 ns. Each SPEF is timed in every mode
# as sign-off times its own (its Liberty, SDC and settings, read from
# sign-off's sta.tcl), and held to sign-off's slack (sta.tsv) within
# 0.05 ns at the 100 worst setup and the 100 worst hold endpoints, both
# sign-off's and its own.
HANDOFF_CHECK = $(PYTHON) scripts/check_handoff.py --work $(HANDOFF_WORK)/check --period $(HANDOFF_PERIOD) \
    --tech-lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef --cell-lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
    --sram-lef $(SRAM_LEF) --sram-lib $(HANDOFF_SRAM) --cell-lib-dir $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib \
    --tolerance 0.05

HANDOFF_SOURCES = --source-db $(HANDOFF_SOURCE_DB) --source-def $(HANDOFF_SOURCE_DEF) --source-gds $(HANDOFF_SOURCE_GDS)

HANDOFF_SIGNOFF_CHECK = --signoff $(HANDOFF_SIGNOFF) --endpoints 100 --slack-tolerance 0.05 --jobs 3

handoff-revision-check: handoff-revision
	@test -n "$(HANDOFF_SIGNOFF)" || { echo "handoff-revision-check: HANDOFF_SIGNOFF names no sign-off folder"; exit 1; }
	$(HANDOFF_CHECK) $(HANDOFF_SOURCES) --db $(HANDOFF_DB) --def $(HANDOFF_DEF) --gds $(HANDOFF_GDS) \
	    --lef $(HANDOFF_LEF) --netlist $(HANDOFF_NETLIST) --netlist-pg $(HANDOFF_PG) \
	    $(HANDOFF_SIGNOFF_CHECK) $(addprefix --signoff-mode ,$(HANDOFF_MODES)) \
	    $(addprefix --spef ,$(HANDOFF_SPEFS)) $(addprefix --sdc ,$(HANDOFF_SDCS)) $(addprefix --liberty ,$(HANDOFF_LIBS)) \
	    > $(HANDOFF_WORK)/check.log 2>&1 || { cat $(HANDOFF_WORK)/check.log; exit 1; }
	cat $(HANDOFF_WORK)/check.log

# Bad views, each kind in a folder of its own and checked with the good
# views it needs. Each must fail with the messages grepped after it.
HANDOFF_BAD = $(HANDOFF_WORK)/bad
BAD_LIB     = fdc_func_ss_100C_1v60.lib
BAD_TIMING  = --def $(HANDOFF_DEF) --netlist $(HANDOFF_NETLIST) --spef $(HANDOFF_SLOW) --sdc $(HANDOFF_DIR)/fdc_func.sdc
BAD_KINDS   = abstract obstruction copy gds model delay port netlist sdc spef empty slack signoff

# $(1) kind, $(2) view options of the run
define handoff_bad_run
	if $(HANDOFF_CHECK) $(2) > $(HANDOFF_BAD)/$(1).log 2>&1; then \
	    echo "handoff-check passed the bad $(1) view"; exit 1; fi
	grep '^FAIL' $(HANDOFF_BAD)/$(1).log
endef

handoff-revision-check-bad: handoff-revision
	rm -rf $(HANDOFF_BAD) && mkdir -p $(addprefix $(HANDOFF_BAD)/,$(BAD_KINDS))

	# Abstract without the pin dm_valid, clk_core on another layer
	sed -e '/^  PIN dm_valid$$/,/^  END dm_valid$$/d' -e '/^  PIN clk_core$$/,/^  END clk_core$$/s/LAYER met3 ;/LAYER met4 ;/' \
	    $(HANDOFF_LEF) > $(HANDOFF_BAD)/abstract/fdc.lef
	$(call handoff_bad_run,abstract,--def $(HANDOFF_DEF) --lef $(HANDOFF_BAD)/abstract/fdc.lef)
	grep -q -E '^FAIL  lef .*: pins missing: dm_valid$$' $(HANDOFF_BAD)/abstract.log
	grep -q -E '^FAIL  lef .*: pins that differ from the DEF .*: clk_core shapes$$' $(HANDOFF_BAD)/abstract.log

	# Abstract with met1 and the met5 straps left open
	awk '/^  OBS/ { obs = 1 } obs && /LAYER met[15] ;/ { skip = 1; print; next } \
	    skip && /RECT/ { next } { skip = 0; print }' $(HANDOFF_LEF) > $(HANDOFF_BAD)/obstruction/fdc.lef
	$(call handoff_bad_run,obstruction,--def $(HANDOFF_DEF) --lef $(HANDOFF_BAD)/obstruction/fdc.lef)
	grep -q -E '^FAIL  lef .*: met1 open over' $(HANDOFF_BAD)/obstruction.log
	grep -q -E '^FAIL  lef .*: met5 straps open over' $(HANDOFF_BAD)/obstruction.log

	# DEF that is no copy of the revision's, one component moved
	sed '0,/ + PLACED ( /s// + PLACED ( 1/' $(HANDOFF_DEF) > $(HANDOFF_BAD)/copy/fdc.def
	$(call handoff_bad_run,copy,--def $(HANDOFF_BAD)/copy/fdc.def --source-def $(HANDOFF_SOURCE_DEF))
	grep -q -E '^FAIL  copy .*: differs from' $(HANDOFF_BAD)/copy.log

	# GDS without the met2 pin shapes of its top cell
	$(PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	    layout.top_cell().shapes(layout.layer(69, 16)).clear(); layout.write(sys.argv[2])' \
	    $(HANDOFF_GDS) $(HANDOFF_BAD)/gds/fdc.gds
	$(call handoff_bad_run,gds,--def $(HANDOFF_DEF) --gds $(HANDOFF_BAD)/gds/fdc.gds)
	grep -q -E '^FAIL  gds .*: DEF pin shapes missing on their pin or drawing datatype: dm_data' $(HANDOFF_BAD)/gds.log

	# Slow functional model without its first setup arc and first clock tree delay
	perl -0p -e 's{\s*timing\(\) (\{(?:[^{}]++|(?1))*\})}{(!$$arc && $$1 =~ /setup_rising/) ? ($$arc = 1, "")[1] : $$&}ge;' \
	    -e 's{\s*timing\(\) (\{(?:[^{}]++|(?1))*\})}{(!$$tree && $$1 =~ /clock_tree_path/) ? ($$tree = 1, "")[1] : $$&}ge' \
	    $(HANDOFF_DIR)/$(BAD_LIB) > $(HANDOFF_BAD)/model/$(BAD_LIB)
	$(call handoff_bad_run,model,$(BAD_TIMING) --liberty $(HANDOFF_BAD)/model/$(BAD_LIB))
	grep -q -E '^FAIL  liberty .*: arcs missing: .* setup_rising' $(HANDOFF_BAD)/model.log
	grep -q -E '^FAIL  liberty .*: clock tree delays missing: ' $(HANDOFF_BAD)/model.log

	# The same model with the early clock-to-output of dm_valid 1 ns late
	perl -0p -e 'my $$table = qr{pin\("dm_valid"\).*?timing_type : rising_edge;.*?cell_rise\(\w+\) \{\s*values\(}s;' \
	    -e 's{($$table)([^)]*)}{my ($$head, $$rows) = ($$1, $$2); $$head . ($$rows =~ s/(\d+\.\d+)/$$1 + 1/ger)}se' \
	    $(HANDOFF_DIR)/$(BAD_LIB) > $(HANDOFF_BAD)/delay/$(BAD_LIB)
	$(call handoff_bad_run,delay,$(BAD_TIMING) --liberty $(HANDOFF_BAD)/delay/$(BAD_LIB))
	grep -q -E '^FAIL  liberty .*: clock-to-output off by more than 0.05 ns: dm_valid min rise' $(HANDOFF_BAD)/delay.log

	# The same model without the pin st_overrun
	sed 's/pin("st_overrun")/pin("st_overrun_unused")/' $(HANDOFF_DIR)/$(BAD_LIB) > $(HANDOFF_BAD)/port/$(BAD_LIB)
	$(call handoff_bad_run,port,$(BAD_TIMING) --liberty $(HANDOFF_BAD)/port/$(BAD_LIB))
	grep -q -E '^FAIL  liberty .*: pins missing: st_overrun$$' $(HANDOFF_BAD)/port.log

	# Netlist without its first instance, dm_last renamed
	perl -0pe 's/\n [a-z]\w* \S+ \([^;]*\);//; s/\bdm_last\b/dm_last_out/g' $(HANDOFF_NETLIST) > $(HANDOFF_BAD)/netlist/fdc.v
	$(call handoff_bad_run,netlist,--def $(HANDOFF_DEF) --netlist $(HANDOFF_BAD)/netlist/fdc.v)
	grep -q -E '^FAIL  netlist .*: instances missing: ' $(HANDOFF_BAD)/netlist.log
	grep -q -E '^FAIL  netlist .*: ports missing: dm_last$$' $(HANDOFF_BAD)/netlist.log

	# Functional constraints that source a file, name a port that does
	# not exist and give clk_core a period of 1 ns
	{ echo 'source /opt/signoff/sdc.tcl'; sed -e 's/\[get_ports {dm_valid}\]/[get_ports {dm_valid_out}]/' \
	    -e 's/^\(create_clock -name clk_core -period \)[0-9.]*/\11.0000/' $(HANDOFF_DIR)/fdc_func.sdc; } \
	    > $(HANDOFF_BAD)/sdc/fdc_func.sdc
	$(call handoff_bad_run,sdc,--def $(HANDOFF_DEF) --netlist $(HANDOFF_NETLIST) --sdc $(HANDOFF_BAD)/sdc/fdc_func.sdc)
	grep -q -E '^FAIL  sdc .*: commands outside SDC: source$$' $(HANDOFF_BAD)/sdc.log
	grep -q -E '^FAIL  sdc .*: [0-9]+ warnings while read with the netlist: .*dm_valid_out' $(HANDOFF_BAD)/sdc.log
	grep -q -E '^FAIL  sdc .*: clk_core period 1.0000, not ' $(HANDOFF_BAD)/sdc.log

	# Slow parasitics that are the fast ones, typical ones without their first net
	cp $(HANDOFF_DIR)/fdc_ff_n40C_1v95.spef $(HANDOFF_BAD)/spef/fdc_ss_100C_1v60.spef
	perl -0pe 's/\n\*D_NET .*?\n\*END\n/\n/s' $(HANDOFF_DIR)/fdc_tt_025C_1v80.spef > $(HANDOFF_BAD)/spef/fdc_tt_025C_1v80.spef
	$(call handoff_bad_run,spef,--def $(HANDOFF_DEF) --spef $(HANDOFF_BAD)/spef/fdc_ss_100C_1v60.spef \
	    --spef $(HANDOFF_BAD)/spef/fdc_tt_025C_1v80.spef --spef $(HANDOFF_DIR)/fdc_ff_n40C_1v95.spef)
	grep -q -E '^FAIL  spef .*fdc_tt_025C_1v80.spef: routed nets missing: ' $(HANDOFF_BAD)/spef.log
	grep -q -E '^FAIL  spef: total capacitance does not fall from slow to fast' $(HANDOFF_BAD)/spef.log

	# Empty parasitics
	: > $(HANDOFF_BAD)/empty/fdc_tt_025C_1v80.spef
	$(call handoff_bad_run,empty,--def $(HANDOFF_DEF) --spef $(HANDOFF_BAD)/empty/fdc_tt_025C_1v80.spef)
	grep -q -E '^FAIL  empty .*fdc_tt_025C_1v80.spef$$' $(HANDOFF_BAD)/empty.log

	# Slow parasitics with every capacitance 5 % up, about what the
	# router's own extractor adds there, timed in the functional mode
	awk '/^\*D_NET / { $$3 = sprintf("%.6g", $$3 * 1.05) } /^\*CAP/ { cap = 1; print; next } \
	    /^\*(RES|END)/ { cap = 0 } cap && NF >= 3 { $$NF = sprintf("%.6g", $$NF * 1.05) } { print }' \
	    $(HANDOFF_SLOW) > $(HANDOFF_BAD)/slack/fdc_ss_100C_1v60.spef
	$(call handoff_bad_run,slack,--def $(HANDOFF_DEF) --netlist $(HANDOFF_NETLIST) \
	    --spef $(HANDOFF_BAD)/slack/fdc_ss_100C_1v60.spef $(HANDOFF_SIGNOFF_CHECK) --signoff-mode func)
	grep -q -E '^FAIL  spef .*fdc_ss_100C_1v60.spef: func setup slack off sign-off.s by more than 0.05 ns' $(HANDOFF_BAD)/slack.log

	# A sign-off folder of another layout, whose slow functional report
	# is cut short and that has no shift mode
	mkdir -p $(HANDOFF_BAD)/signoff/fdc/timing/func/ss_100C_1v60
	sed -E 's/("[^"]*\.def": ")[0-9a-f]+"/\10123456789abcdef"/' $(HANDOFF_SIGNOFF)/report.json > $(HANDOFF_BAD)/signoff/fdc/report.json
	cp $(HANDOFF_SIGNOFF)/timing/func/ss_100C_1v60/sta.tcl $(HANDOFF_BAD)/signoff/fdc/timing/func/ss_100C_1v60/
	head -n 20000 $(HANDOFF_SIGNOFF)/timing/func/ss_100C_1v60/sta.tsv > $(HANDOFF_BAD)/signoff/fdc/timing/func/ss_100C_1v60/sta.tsv
	$(call handoff_bad_run,signoff,--def $(HANDOFF_DEF) --netlist $(HANDOFF_NETLIST) --spef $(HANDOFF_SLOW) \
	    --signoff $(HANDOFF_BAD)/signoff/fdc --signoff-mode func --signoff-mode shift)
	grep -q -E '^FAIL  signoff .*: report.json is of another layout' $(HANDOFF_BAD)/signoff.log
	grep -q -E '^FAIL  signoff .*func/ss_100C_1v60/sta.tsv: cut short' $(HANDOFF_BAD)/signoff.log
	grep -q -E '^FAIL  signoff .*shift/ss_100C_1v60: no sign-off timing' $(HANDOFF_BAD)/signoff.log

endif
