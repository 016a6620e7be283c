# ===================================================================
# route.mk : routing and GDS of the release 1.2 metal stepping
# ===================================================================

include tools/tools.mk

PYTHON       ?= python3
PYTHON_EXE   ?= $(PYTHON)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
KIT_GDS      ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
                $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds

METAL_BASE         ?= build/fdc
METAL_BUILD        ?= build/fdc_metal
METAL_PATCH_DB     ?= $(METAL_BUILD)/patch/fdc.odb
METAL_CHANGED_NETS ?= $(METAL_BUILD)/patch/changed_nets.txt
METAL_ROUTE_DIR    ?= $(METAL_BUILD)/route
METAL_GDS          ?= $(METAL_BUILD)/gds/fdc.gds
METAL_THREADS      ?= 4

METAL_DB       = $(METAL_ROUTE_DIR)/fdc.odb
METAL_DEF      = $(METAL_ROUTE_DIR)/fdc.def
METAL_SRAM_LEF = $(METAL_BASE)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
METAL_TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef

.PHONY: stepping-route stepping-route-bad gds-xor gds-xor-bad

stepping-route: $(METAL_DB) $(METAL_GDS)

# ===================================================================
# Routing of the changed nets
# ===================================================================
# The layout counts only once every unchanged net, instance, pin and
# supply wire of the patched database is found again in its DEF.
$(METAL_DB): $(METAL_PATCH_DB) $(METAL_CHANGED_NETS) eco/route.tcl eco/compare_def.py
	rm -rf $(@D) && mkdir -p $(@D)
	start=$$(date +%s.%N); \
	FDC_STAGE_INPUT=$(METAL_PATCH_DB) FDC_STAGE_DIR=$(@D) METAL_CHANGED_NETS=$(METAL_CHANGED_NETS) \
	    METAL_THREADS=$(METAL_THREADS) \
	    $(LAYOUT_RUN) eco/route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }; \
	$(PYTHON) eco/compare_def.py --base $(METAL_BASE)/route/fdc.def --before $(@D)/input.def --after $(METAL_DEF) \
	    --changed $(METAL_CHANGED_NETS) --lef $(METAL_TECH_LEF) --report $(@D)/compare.rpt > /dev/null \
	    || { cat $(@D)/compare.rpt; rm -f $@; exit 1; }; \
	end=$$(date +%s.%N); \
	{ cat $(@D)/route.rpt; awk -v start=$$start -v end=$$end 'BEGIN { printf "stage time     %.1f s, with the comparison\n\n", end - start }'; \
	  cat $(@D)/compare.rpt; } > $(@D)/stepping.rpt
	cat $(@D)/stepping.rpt

$(METAL_DEF) $(METAL_ROUTE_DIR)/fdc.v: $(METAL_DB)

# The comparison must fail on the stepping's DEF with its first placed
# cell moved by one site and one wire of an unchanged net lengthened.
stepping-route-bad: $(METAL_DB)
	net=$$(awk '/^NETS/ { nets = 1 } nets && $$1 == "-" { name = $$2 } \
	    nets && /^ *\+ ROUTED met1 \( [0-9]+ [0-9]+ \) \( \* [0-9]+ \)/ { print name; exit }' $(METAL_DEF)); \
	grep -qxF "$$net" $(METAL_CHANGED_NETS) && { echo "first routed net $$net is a changed one"; exit 1; }; \
	awk -v net="$$net" '/^COMPONENTS/ { cells = 1 } cells && !moved && / PLACED \( [0-9]+ / { \
	        match($$0, /PLACED \( [0-9]+/); x = substr($$0, RSTART + 9, RLENGTH - 9); \
	        sub(/PLACED \( [0-9]+/, "PLACED ( " x + 460); moved = 1 } \
	    /^NETS/ { nets = 1 } nets && $$1 == "-" { name = $$2 } \
	    nets && name == net && !grown && /^ *\+ ROUTED met1 / { \
	        match($$0, /\( \* [0-9]+ \)/); y = substr($$0, RSTART + 4, RLENGTH - 6); \
	        sub(/\( \* [0-9]+ \)/, "( * " y + 340 " )"); grown = 1 } { print }' \
	    $(METAL_DEF) > $(METAL_ROUTE_DIR)/bad.def
	! cmp -s $(METAL_DEF) $(METAL_ROUTE_DIR)/bad.def
	if $(PYTHON) eco/compare_def.py --before $(METAL_ROUTE_DIR)/input.def --after $(METAL_ROUTE_DIR)/bad.def \
	    --changed $(METAL_CHANGED_NETS) --lef $(METAL_TECH_LEF) --report $(METAL_ROUTE_DIR)/bad.rpt > /dev/null; then \
	    echo "compare_def passed a moved cell and a changed wire"; exit 1; fi
	grep -q '^FAIL  instances ' $(METAL_ROUTE_DIR)/bad.rpt
	grep -q '^FAIL  unchanged nets ' $(METAL_ROUTE_DIR)/bad.rpt
	grep '^FAIL' $(METAL_ROUTE_DIR)/bad.rpt

# ===================================================================
# GDS
# ===================================================================
# Streamed as the base's GDS is, with the base's run-time SRAM LEF
$(METAL_GDS): $(METAL_DB) flow/gds.py
	rm -rf $(@D) && mkdir -p $(@D)
	$(PYTHON_EXE) flow/gds.py --def $(METAL_DEF) --tech $(PLATFORM_DIR)/sky130hd.lyt \
	    --lef $(METAL_TECH_LEF) --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	    --lef $(METAL_SRAM_LEF) $(addprefix --gds ,$(KIT_GDS)) --out $@ > $(@D)/gds.log 2>&1 \
	    || { tail -20 $(@D)/gds.log; exit 1; }
	cat $(@D)/gds.log

# ===================================================================
# Mask layers changed against the base
# ===================================================================
# Layers outside XOR_ALLOW (the metal and via masks) must be equal, so
# that the stepping stays metal-only. The report lists every layer that
# differs, allowed or not.
XOR_BASE_GDS ?= $(METAL_BASE)/gds/fdc.gds
XOR_GDS      ?= $(METAL_GDS)
XOR_REPORT   ?= $(dir $(XOR_GDS))xor.rpt
XOR_ALLOW    ?= li1 mcon met1 via met2 via2 met3 via3 met4 via4 met5
XOR_LAYER_NAMES = $(PLATFORM_DIR)/sky130hd.lyp $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyp
GDS_XOR = $(PYTHON_EXE) eco/gds_xor.py --layers $(XOR_LAYER_NAMES) --threads $(METAL_THREADS) \
    --allow $(XOR_ALLOW)

gds-xor:
	$(GDS_XOR) --base $(XOR_BASE_GDS) --other $(XOR_GDS) --report $(XOR_REPORT)

# The comparison must fail on the stepping's GDS with one poly rectangle
# added to its top cell.
XOR_BAD_GDS = $(dir $(XOR_GDS))xor_bad.gds

gds-xor-bad:
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	    layout.top_cell().shapes(layout.layer(66, 20)).insert(db.Box(100000, 100000, 101000, 100150)); \
	    layout.write(sys.argv[2])' $(XOR_GDS) $(XOR_BAD_GDS)
	if $(GDS_XOR) --base $(XOR_GDS) --other $(XOR_BAD_GDS) --report $(dir $(XOR_GDS))xor_bad.rpt; then \
	    echo "gds-xor passed a changed poly layer"; exit 1; fi
	grep -q '^FAIL  66/20 ' $(dir $(XOR_GDS))xor_bad.rpt
