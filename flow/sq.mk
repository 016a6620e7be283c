# ===================================================================
# sq.mk : the square derivative fdc-sq
# ===================================================================
# The derivative lays out release 3.0's netlist with its own floorplan,
# grid, placement and clock tree scripts, in its own build folder. Any
# target of the flow runs on it as sq-TARGET (make sq-route,
# make sq-check-scan).

SQ_BUILD ?= build/fdc_sq
SQ_VARS   = FDC_BUILD=$(SQ_BUILD) SYNTH_FROM=$(FDC_BUILD)/synth CORE_PERIOD=10.0 \
    FLOORPLAN_TCL=flow/sq/floorplan.tcl PDN_TCL=flow/sq/pdn.tcl PLACE_TCL=flow/sq/place.tcl \
    CLOCK_TREE_TCL=flow/sq/clock_tree.tcl CTS_TCL=flow/sq/cts.tcl ROUTE_TCL=flow/sq/route.tcl ROUTE_EXTRA=flow/sq/clock_sizing.tcl LAYOUT_EXTRA=flow/sq/bands.tcl SLEW_LAYOUT=square \
    FLOORPLAN_LAYOUT=square FLOORPLAN_BAD_MACRO=u_bank2 FLOORPLAN_BAD_ORIENT=FS FLOORPLAN_BAD_TURNED=N

# Own checks read the derivative's sign-off folder. The skew check's
# fault is a clkbuf_2 above the latest registers of clk_core (the parser's
# packet registers behind their gate copy in the west column, run 040).
SQ_SIGNOFF     = build/signoff/fdc-sq
SQ_CHECK_VARS  = SIGNOFF_TIMING=$(SQ_SIGNOFF)/timing SIGNOFF_PARASITICS=$(SQ_SIGNOFF)/parasitics \
    POWER_SIGNOFF=$(SQ_SIGNOFF) POWER_LIMITS=signoff/fdc_sq.limits.toml POWER_CASE=workload_fast \
    POWER_PLUSARGS="+test=workload +case=workload_fast +seed=1 +period_ns=10.0" \
    GATE_SLACK_SIGNOFF=$(SQ_SIGNOFF) GATE_SLACK_PERIODS=10.0 FROZEN_TOML=signoff/fdc_sq.toml EARLY_TOML=signoff/fdc_sq.toml \
    SKEW_BAD_CELL=clkbuf_leaf_2_u_parser_u_cg_packet_u_gate_west_channel_a_gclk SKEW_BAD_MASTER=sky130_fd_sc_hd__clkbuf_2

sq-%: $(SYNTH_NETLIST)
	$(MAKE) --no-print-directory $(SQ_VARS) $(SQ_CHECK_VARS) $*

# ===================================================================
# Own checks of the derivative
# ===================================================================
# Those that make signoff runs for fdc-fast, on the derivative's layout
# and its sign-off run. The skew fault slows the buffer above the
# latest butterfly registers, behind the middle spine's channel B copy
# of their gate.
SQ_CHECKS = check-scan check-scan-bad check-reset-known check-reset-known-bad \
    check-clock-slew check-clock-slew-bad check-clock-skew-bad check-floorplan-routed check-floorplan-routed-bad \
    equiv-routed equiv-routed-bad check-sync check-sync-bad sync-mtbf reset-tree reset-tree-bad \
    check-spares check-spares-bad area-growth area-growth-bad power-breakdown power-breakdown-bad \
    gate-enable-slack gate-enable-slack-bad frozen-footprint-bad bench-fast bench-fast-reset bench-load-start

.PHONY: sq-signoff-checks sq-handoff sq-handoff-check

sq-signoff-checks: $(SYNTH_NETLIST)
	$(MAKE) --no-print-directory -k $(SQ_VARS) $(SQ_CHECK_VARS) $(SQ_CHECKS)

# ===================================================================
# Hand-off
# ===================================================================
handoff_sq = HANDOFF_BUILD=$(SQ_BUILD) HANDOFF_PERIOD=10.0 HANDOFF_SIGNOFF=$(SQ_SIGNOFF) \
    HANDOFF_SOURCE_DB=$(SQ_BUILD)/route/fdc.odb HANDOFF_SOURCE_DEF=$(SQ_BUILD)/route/fdc.def \
    HANDOFF_SOURCE_GDS=$(SQ_BUILD)/gds/fdc.gds \
    -o $(SQ_BUILD)/route/fdc.odb -o $(SQ_BUILD)/route/fdc.def -o $(SQ_BUILD)/gds/fdc.gds

sq-handoff: sq-gds
	$(MAKE) $(HANDOFF_MAKEFLAGS) $(SQ_VARS) handoff-revision $(handoff_sq)

sq-handoff-check: sq-handoff
	$(MAKE) $(HANDOFF_MAKEFLAGS) $(SQ_VARS) handoff-revision-check $(handoff_sq)

# ===================================================================
# Footprint
# ===================================================================
# Die, rows, macros and pins of the derivative, frozen from the routed
# layout of the floorplan freeze
SQ_FOOTPRINT_DEF     = signoff/footprint/fdc_sq.def
SQ_FOOTPRINT_RELEASE = 4.0 (run 038, commit d3544c0)

.PHONY: sq-footprint

sq-footprint:
	$(PYTHON) scripts/footprint_def.py $(SQ_BUILD)/route/fdc.def --release "$(SQ_FOOTPRINT_RELEASE)" \
	    --target sq-footprint --out $(SQ_FOOTPRINT_DEF)

# ===================================================================
# Port slack table of the integration notes
# ===================================================================
# Setup and hold at 10.0 ns from the derivative's sign-off run, given
# with the target (make sq-port-table PORT_TABLE_RUN=039)
.PHONY: sq-port-table

sq-port-table:
	$(PYTHON) scripts/port_table.py --fast-setup $(SQ_SIGNOFF)/timing/func/ss_100C_1v60/sta.tsv \
	    --base-hold $(SQ_SIGNOFF)/timing/func/ff_n40C_1v95/sta.tsv --run "$(PORT_TABLE_RUN)" \
	    --target sq-port-table --out doc/port_slack_sq.inc
