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
    CLOCK_TREE_TCL=flow/sq/clock_tree.tcl CTS_TCL=flow/sq/cts.tcl ROUTE_TCL=flow/sq/route.tcl LAYOUT_EXTRA=flow/sq/bands.tcl SLEW_LAYOUT=square

sq-%: $(SYNTH_NETLIST)
	$(MAKE) --no-print-directory $(SQ_VARS) $*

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
