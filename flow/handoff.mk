# ===================================================================
# handoff.mk : hand-off views of the routed block
# ===================================================================

HANDOFF_DIR     = $(FDC_BUILD)/handoff
HANDOFF_WORK    = $(HANDOFF_DIR)/work
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES   = func shift
HANDOFF_SCRIPT  = flow/handoff.tcl

# Extraction rules of each corner
rc_ss_100C_1v60 = max
rc_tt_025C_1v80 = nom
rc_ff_n40C_1v95 = min

HANDOFF_GDS     = $(HANDOFF_DIR)/fdc.gds
HANDOFF_LEF     = $(HANDOFF_DIR)/fdc.lef
HANDOFF_NETLIST = $(HANDOFF_DIR)/fdc.v
HANDOFF_PG      = $(HANDOFF_DIR)/fdc_pg.v
HANDOFF_LIBS    = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/fdc_$(corner).lib)
HANDOFF_SPEFS   = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/fdc_$(corner).spef)
HANDOFF_SDCS    = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/fdc_$(mode).sdc)
HANDOFF_SLOW    = $(HANDOFF_DIR)/fdc_ss_100C_1v60.spef
HANDOFF_SRAM    = $(FDC_BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

HANDOFF_RUN = HANDOFF_DB=$(ROUTED_DB) HANDOFF_WORK=$(HANDOFF_WORK) $(LAYOUT_RUN) $(HANDOFF_SCRIPT)

.PHONY: handoff handoff-check handoff-check-bad

handoff: $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS)

# ===================================================================
# Stage keys
# ===================================================================
$(eval $(call stage_key,handoff/work/gds,$(FINAL_GDS),handoff gds))
$(eval $(call stage_key,handoff/work/abstract,$(ROUTED_DB) $(HANDOFF_SCRIPT),handoff abstract))
$(eval $(call stage_key,handoff/work/netlist,$(ROUTED_DB) $(HANDOFF_SCRIPT),handoff netlist))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call stage_key,handoff/work/spef_$(corner),$(ROUTED_DB) $(HANDOFF_SCRIPT),rc $(rc_$(corner)))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call stage_key,handoff/work/model_$(corner),$(ROUTED_DB) $(HANDOFF_SCRIPT) $(FDC_SDC) $(HANDOFF_SRAM) $(HANDOFF_DIR)/fdc_$(corner).spef,period $(CORE_PERIOD))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call stage_key,handoff/work/sdc_$(mode),$(ROUTED_DB) $(HANDOFF_SCRIPT) $(FDC_SDC) $(HANDOFF_SRAM) $(HANDOFF_SLOW),period $(CORE_PERIOD))))

# ===================================================================
# Layout views
# ===================================================================
$(HANDOFF_GDS): $(HANDOFF_WORK)/gds.key
	cp $(FINAL_GDS) $@.tmp && mv $@.tmp $@

$(HANDOFF_LEF): $(HANDOFF_WORK)/abstract.key
	HANDOFF_VIEW=abstract HANDOFF_OUTPUT=$@ \
	    $(HANDOFF_RUN) > $(HANDOFF_WORK)/abstract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }
	grep '^handoff:' $(HANDOFF_WORK)/abstract.log

$(HANDOFF_NETLIST): $(HANDOFF_WORK)/netlist.key
	HANDOFF_VIEW=netlist HANDOFF_OUTPUT=$@ HANDOFF_OUTPUT_PG=$(HANDOFF_PG) \
	    $(HANDOFF_RUN) > $(HANDOFF_WORK)/netlist.log 2>&1 || { tail -20 $(HANDOFF_WORK)/netlist.log; exit 1; }

$(HANDOFF_PG): $(HANDOFF_NETLIST)

# ===================================================================
# Parasitics and timing views
# ===================================================================
$(HANDOFF_DIR)/fdc_%.spef: $(HANDOFF_WORK)/spef_%.key
	HANDOFF_VIEW=spef HANDOFF_OUTPUT=$@ HANDOFF_RC=$(rc_$*) \
	    $(HANDOFF_RUN) > $(HANDOFF_WORK)/spef_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/spef_$*.log; exit 1; }

$(HANDOFF_DIR)/fdc_%.lib: $(HANDOFF_WORK)/model_%.key
	HANDOFF_VIEW=model HANDOFF_OUTPUT=$@ HANDOFF_CORNER=$* HANDOFF_SPEF=$(HANDOFF_DIR)/fdc_$*.spef \
	    $(HANDOFF_RUN) > $(HANDOFF_WORK)/model_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/model_$*.log; exit 1; }

# Mode constraints as read with SIGNOFF_MODE set, at the slow corner
$(HANDOFF_DIR)/fdc_%.sdc: $(HANDOFF_WORK)/sdc_%.key
	HANDOFF_VIEW=sdc HANDOFF_OUTPUT=$@ HANDOFF_CORNER=ss_100C_1v60 HANDOFF_MODE=$* HANDOFF_SPEF=$(HANDOFF_SLOW) \
	    $(HANDOFF_RUN) > $(HANDOFF_WORK)/sdc_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }

# ===================================================================
# Checks
# ===================================================================
HANDOFF_CHECK = $(PYTHON) scripts/check_handoff.py --gds $(HANDOFF_GDS) --netlist $(HANDOFF_NETLIST) \
    --netlist-pg $(HANDOFF_PG) $(addprefix --spef ,$(HANDOFF_SPEFS)) $(addprefix --sdc ,$(HANDOFF_SDCS))

handoff-check: handoff
	$(HANDOFF_CHECK) --lef $(HANDOFF_LEF) $(addprefix --liberty ,$(HANDOFF_LIBS))

# The check must fail on an abstract without the pin dm_valid, on a
# slow model without st_overrun and on an empty SPEF.
HANDOFF_BAD = $(HANDOFF_WORK)/bad

handoff-check-bad: handoff
	mkdir -p $(HANDOFF_BAD)
	sed '/^  PIN dm_valid$$/,/^  END dm_valid$$/d' $(HANDOFF_LEF) > $(HANDOFF_BAD)/fdc.lef
	! cmp -s $(HANDOFF_LEF) $(HANDOFF_BAD)/fdc.lef
	if $(HANDOFF_CHECK) --lef $(HANDOFF_BAD)/fdc.lef $(addprefix --liberty ,$(HANDOFF_LIBS)) \
	    > $(HANDOFF_BAD)/lef.log 2>&1; then echo "handoff-check passed an abstract without dm_valid"; exit 1; fi
	grep -q '^FAIL  pins .*: ports without a pin: dm_valid$$' $(HANDOFF_BAD)/lef.log
	grep '^FAIL' $(HANDOFF_BAD)/lef.log
	sed 's/pin("st_overrun")/pin("st_overrun_unused")/' $(HANDOFF_DIR)/fdc_ss_100C_1v60.lib > $(HANDOFF_BAD)/fdc_ss_100C_1v60.lib
	! cmp -s $(HANDOFF_DIR)/fdc_ss_100C_1v60.lib $(HANDOFF_BAD)/fdc_ss_100C_1v60.lib
	if $(HANDOFF_CHECK) --lef $(HANDOFF_LEF) --liberty $(HANDOFF_BAD)/fdc_ss_100C_1v60.lib \
	    > $(HANDOFF_BAD)/liberty.log 2>&1; then echo "handoff-check passed a model without st_overrun"; exit 1; fi
	grep -q '^FAIL  liberty .*fdc_ss_100C_1v60.lib: ports without a pin: st_overrun$$' $(HANDOFF_BAD)/liberty.log
	grep '^FAIL' $(HANDOFF_BAD)/liberty.log
	: > $(HANDOFF_BAD)/fdc_tt_025C_1v80.spef
	if $(PYTHON) scripts/check_handoff.py --gds $(HANDOFF_GDS) --lef $(HANDOFF_LEF) --netlist $(HANDOFF_NETLIST) \
	    --netlist-pg $(HANDOFF_PG) --spef $(HANDOFF_BAD)/fdc_tt_025C_1v80.spef > $(HANDOFF_BAD)/empty.log 2>&1; then \
	    echo "handoff-check passed an empty SPEF"; exit 1; fi
	grep -q '^FAIL  empty .*fdc_tt_025C_1v80.spef$$' $(HANDOFF_BAD)/empty.log
	grep '^FAIL' $(HANDOFF_BAD)/empty.log
