# ===================================================================
# stepping.mk : metal-only stepping of the release 1.1 layout
# ===================================================================

METAL_BUILD        ?= build/fdc_metal
METAL_DESIGN        = designs/fdc_metal.json
METAL_RECORD        = runs/020-stepping-base.rst
METAL_PATCH         = $(METAL_BUILD)/patch
METAL_PATCH_DB      = $(METAL_PATCH)/fdc.odb
METAL_CHANGED_NETS  = $(METAL_PATCH)/changed_nets.txt
METAL_USED          = $(METAL_PATCH)/used_spares.txt
METAL_SYNTH         = $(METAL_BUILD)/synth/fdc.v
METAL_DB            = $(METAL_BUILD)/route/fdc.odb
METAL_DEF           = $(METAL_BUILD)/route/fdc.def
METAL_NETLIST       = $(METAL_BUILD)/route/fdc.v
METAL_GDS           = $(METAL_BUILD)/gds/fdc.gds
METAL_CHECK         = $(METAL_BUILD)/check
METAL_RTL_FILES     = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(METAL_DESIGN)"))["files"]))' 2>/dev/null)

.PHONY: stepping stepping-base-check stepping-base-check-bad stepping-patch stepping-synth \
    stepping-cones stepping-cones-bad stepping-equiv stepping-equiv-bad stepping-checks

stepping: $(METAL_GDS)

# ===================================================================
# Base comparison
# ===================================================================
# The stepping is made on the 1.1 die, so the rebuilt base must be the
# released layout: its routed DEF must carry the checksum that the run
# record took from a clean build of the release commit. The GDS carries
# dates in its headers and is compared by layer instead.
METAL_BASE_SUM = sed -n 's/^.*SHA-256 of the routed DEF: *\([0-9a-f]\{64\}\).*$$/\1/p' $(METAL_RECORD)
METAL_BASE_COMPARE = expected=$$($(METAL_BASE_SUM)); \
    test $$(echo "$$expected" | wc -w) = 1 || { echo "stepping: no single checksum in $(METAL_RECORD)"; exit 1; }; \
    actual=$$(sha256sum < $(1) | cut -d' ' -f1); \
    if [ "$$actual" != "$$expected" ]; then \
        echo "stepping: $(1) is not the released layout ($$actual, released $$expected)"; exit 1; fi; \
    echo "stepping: $(1) is the released layout ($$actual)"

$(METAL_BUILD)/base.sha256: $(ROUTED_DEF) $(METAL_RECORD)
	mkdir -p $(@D)
	$(call METAL_BASE_COMPARE,$(ROUTED_DEF))
	sha256sum < $(ROUTED_DEF) | cut -d' ' -f1 > $@

stepping-base-check: $(METAL_BUILD)/base.sha256

# One component moved by one grid step must stop the stepping
stepping-base-check-bad: $(METAL_BUILD)/base.sha256
	mkdir -p $(METAL_CHECK)
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	    inside && !done && /\+ PLACED \( / { for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 1) += 5; break }; done = 1; $$0 = "    " $$0 } \
	    { print }' $(ROUTED_DEF) > $(METAL_CHECK)/base_bad.def
	! cmp -s $(ROUTED_DEF) $(METAL_CHECK)/base_bad.def
	if ( $(call METAL_BASE_COMPARE,$(METAL_CHECK)/base_bad.def) ) > $(METAL_CHECK)/base_bad.log 2>&1; then \
	    echo "stepping-base-check passed a changed DEF"; exit 1; fi
	grep -q "is not the released layout" $(METAL_CHECK)/base_bad.log
	cat $(METAL_CHECK)/base_bad.log

# ===================================================================
# Synthesis of the patched RTL
# ===================================================================
$(METAL_SYNTH): stepping-source FORCE
	$(MAKE) --no-print-directory -f flow/flow.mk synth DESIGN_JSON=$(METAL_DESIGN) FDC_BUILD=$(METAL_BUILD)

stepping-synth: $(METAL_SYNTH)

# Registers whose next state differs between the 1.1 and the stepping
# netlists, paired by name. The list must equal the patch's own.
METAL_CONES = $(METAL_BUILD)/cones

stepping-cones: $(SYNTH_NETLIST) $(METAL_SYNTH) eco/changed_registers.txt
	mkdir -p $(METAL_CONES)
	$(call netlist_comparison_setup,$$(realpath $(METAL_CONES)),$(SYNTH_NETLIST),$(METAL_SYNTH))
	cd $$(realpath $(METAL_CONES)) && { $(EQUIV_CHECK) > run.log 2>&1; test $$? = 1; } \
	    || { tail -5 $(METAL_CONES)/run.log; echo "stepping: the comparison found no difference or did not finish"; exit 1; }
	$(PYTHON) tools/changed_registers.py --report $(METAL_CONES)/$(EQUIV_REPORT) \
	    --expected eco/changed_registers.txt --out $(METAL_CONES)/changed_registers.txt

# The list must fail once a changed register is left off the expected one
stepping-cones-bad: stepping-cones
	grep -v 'u_parser.cfg_q\[6\]' eco/changed_registers.txt > $(METAL_CONES)/expected_bad.txt
	! cmp -s eco/changed_registers.txt $(METAL_CONES)/expected_bad.txt
	if $(PYTHON) tools/changed_registers.py --report $(METAL_CONES)/$(EQUIV_REPORT) \
	    --expected $(METAL_CONES)/expected_bad.txt --out $(METAL_CONES)/changed_bad.txt > $(METAL_CONES)/bad.log 2>&1; then \
	    echo "stepping-cones passed a list without cfg_q[6]"; exit 1; fi
	grep "changed but not expected" $(METAL_CONES)/bad.log

# ===================================================================
# Logical patch on the spares
# ===================================================================
$(METAL_BUILD)/patch.key: $(METAL_BUILD)/base.sha256 eco/spares.tcl $(SPARE_LIST) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "patch: inputs changed"; fi

$(METAL_PATCH_DB): $(METAL_BUILD)/patch.key
	rm -rf $(@D) && mkdir -p $(@D)
	METAL_BASE_DB=$(ROUTED_DB) METAL_SPARE_LIST=$(SPARE_LIST) FDC_STAGE_DIR=$(@D) \
	    $(LAYOUT_RUN) eco/spares.tcl > $(@D)/spares.log 2>&1 || { tail -20 $(@D)/spares.log; exit 1; }
	grep '^spares:' $(@D)/spares.log
	cat $(METAL_USED)

$(METAL_CHANGED_NETS) $(METAL_USED): $(METAL_PATCH_DB)

stepping-patch: $(METAL_PATCH_DB)

# ===================================================================
# Equivalence of the stepping's routed netlist with the patched RTL
# ===================================================================
stepping-equiv: $(METAL_NETLIST) $(METAL_SYNTH)
	mkdir -p $(METAL_BUILD)/equiv
	$(PYTHON) scripts/strip_netlist.py $(METAL_NETLIST) $(METAL_BUILD)/equiv/routed.v \
	    --port scan_out --cell sky130_fd_sc_hd__tapvpwrvgnd_1 --cell sky130_fd_sc_hd__diode_2
	$(call equivalence_setup,$$(realpath $(METAL_BUILD))/equiv,$(METAL_RTL_FILES),$(METAL_BUILD)/equiv/routed.v,$(METAL_BUILD)/synth/stages)
	cd $$(realpath $(METAL_BUILD))/equiv && $(EQUIV_CHECK)

# The released 1.1 netlist, without the patch, must fail against the
# patched RTL
stepping-equiv-bad: $(METAL_SYNTH) $(ROUTED_DB)
	mkdir -p $(METAL_BUILD)/equiv_bad
	$(PYTHON) scripts/strip_netlist.py $(FINAL_NETLIST) $(METAL_BUILD)/equiv_bad/routed.v \
	    --port scan_out --cell sky130_fd_sc_hd__tapvpwrvgnd_1 --cell sky130_fd_sc_hd__diode_2
	$(call equivalence_setup,$$(realpath $(METAL_BUILD))/equiv_bad,$(METAL_RTL_FILES),$(METAL_BUILD)/equiv_bad/routed.v,$(METAL_BUILD)/synth/stages)
	if ( cd $$(realpath $(METAL_BUILD))/equiv_bad && $(EQUIV_CHECK) ); then \
	    echo "stepping-equiv passed the unpatched netlist"; exit 1; fi

# ===================================================================
# Own checks on the stepping's layout
# ===================================================================
METAL_CONNECTIONS = $(METAL_CHECK)/routed_connections.def

$(METAL_CONNECTIONS): $(METAL_DEF)
	mkdir -p $(@D)
	awk '/^NETS/ { nets = 1 } /^END NETS/ { nets = 0 } \
	    nets && /^ *(\+ ROUTED|NEW) / { wiring = 1 } \
	    wiring { if (/; *$$/) { print "      ;"; wiring = 0 } next } { print }' $< > $@

# Spares: the used ones driven and loaded, the others tied and free
stepping-check-spares: $(METAL_CONNECTIONS) $(METAL_USED)
	$(FLOORPLAN_CHECK) --def $(METAL_CONNECTIONS) --used-spares $(METAL_USED)

# The check must fail once a used spare is left off the list
stepping-check-spares-bad: $(METAL_CONNECTIONS) $(METAL_USED)
	spare=$$(awk -F'\t' '!/^#/ && $$5 == "mux2" { print $$1; exit }' $(METAL_USED)); \
	test -n "$$spare" || { echo "no used mux2 in $(METAL_USED)"; exit 1; }; \
	grep -v "^$$spare	" $(METAL_USED) > $(METAL_CHECK)/used_bad.txt; \
	! cmp -s $(METAL_USED) $(METAL_CHECK)/used_bad.txt || exit 1; \
	if $(FLOORPLAN_CHECK) --def $(METAL_CONNECTIONS) --used-spares $(METAL_CHECK)/used_bad.txt \
	    > $(METAL_CHECK)/spares_bad.log 2>&1; then echo "check-spares passed a used spare left off the list"; exit 1; fi; \
	grep -q "^FAIL  spare inputs: .*$$spare/" $(METAL_CHECK)/spares_bad.log || exit 1; \
	grep -q "^FAIL  spare outputs: .*$$spare/X" $(METAL_CHECK)/spares_bad.log || exit 1
	grep '^FAIL' $(METAL_CHECK)/spares_bad.log

# Scan shift and reset on the stepping's routed netlist
stepping-check-scan: $(METAL_NETLIST)
	mkdir -p $(METAL_CHECK)
	$(call SCAN_SIM,$(METAL_NETLIST)) > $(METAL_CHECK)/scan.log 2>&1 || { grep '^scan' $(METAL_CHECK)/scan.log; exit 1; }
	grep '^scan' $(METAL_CHECK)/scan.log
	grep -q '^scan: done' $(METAL_CHECK)/scan.log

stepping-check-scan-bad: $(METAL_NETLIST)
	mkdir -p $(METAL_CHECK)
	perl -0pe "s/(sky130_fd_sc_hd__sdf\w+ [^;]*?\.SCE\()[^)]*\)/\$${1}1'b0)/" $(METAL_NETLIST) > $(METAL_CHECK)/scan_bad.v
	! cmp -s $(METAL_NETLIST) $(METAL_CHECK)/scan_bad.v
	if $(call SCAN_SIM,$(METAL_CHECK)/scan_bad.v) > $(METAL_CHECK)/scan_bad.log 2>&1; then \
	    echo "check-scan passed a broken chain"; exit 1; fi
	grep -q 'scan: chain [0-7] failed' $(METAL_CHECK)/scan_bad.log

stepping-check-reset-known: $(METAL_NETLIST)
	mkdir -p $(METAL_CHECK)
	$(call RESET_SIM,$(METAL_NETLIST)) > $(METAL_CHECK)/reset.log 2>&1 || { grep '^reset' $(METAL_CHECK)/reset.log; exit 1; }
	grep '^reset' $(METAL_CHECK)/reset.log

stepping-check-reset-known-bad: $(METAL_NETLIST)
	mkdir -p $(METAL_CHECK)
	perl -0pe "s/\.A\([^)]*\),(\s*)\.X\(dm_valid\)/.A(1'bx),\$${1}.X(dm_valid)/" $(METAL_NETLIST) > $(METAL_CHECK)/reset_bad.v
	! cmp -s $(METAL_NETLIST) $(METAL_CHECK)/reset_bad.v
	if $(call RESET_SIM,$(METAL_CHECK)/reset_bad.v) > $(METAL_CHECK)/reset_bad.log 2>&1; then \
	    echo "check-reset-known passed an unknown dm_valid"; exit 1; fi
	grep -q 'control outputs unknown' $(METAL_CHECK)/reset_bad.log

# ===================================================================
# Bars of the metal change
# ===================================================================
# Every cell, port and supply wire in place, nets rerouted only where the
# patch changed them, under 3% of the instances touched and the cell area
# within 2%; the report lists the nets and the layers of their change.
METAL_LEFS = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)
STEPPING_CHECK = $(PYTHON) eco/check_stepping.py --base-def $(ROUTED_DEF) $(addprefix --lef ,$(METAL_LEFS)) \
    --changed-nets $(METAL_CHANGED_NETS)

stepping-check: $(METAL_DEF) $(METAL_CHANGED_NETS)
	mkdir -p $(METAL_CHECK)
	$(STEPPING_CHECK) --def $(METAL_DEF) --report $(METAL_CHECK)/stepping_nets.rpt

# The check must fail on the stepping's layout with one cell moved by a
# site, and with 230 cells added (10,350 um2, over 2% of the area)
stepping-check-bad: $(METAL_DEF) $(METAL_CHANGED_NETS)
	mkdir -p $(METAL_CHECK)
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	    inside && !done && /\+ PLACED \( / { for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 1) += 460; break }; done = 1; $$0 = "    " $$0 } \
	    { print }' $(METAL_DEF) > $(METAL_CHECK)/moved.def
	awk '/^COMPONENTS/ { sub(/[0-9]+/, $$2 + 230) } /^END COMPONENTS/ { for (cell = 0; cell < 230; cell++) \
	        printf "    - stepping_bad_%d sky130_fd_sc_hd__lpflow_isobufsrc_16 + PLACED ( 0 0 ) N ;\n", cell } { print }' \
	    $(METAL_DEF) > $(METAL_CHECK)/grown.def
	for bad in moved grown; do \
	    ! cmp -s $(METAL_DEF) $(METAL_CHECK)/$$bad.def || exit 1; \
	    if $(STEPPING_CHECK) --def $(METAL_CHECK)/$$bad.def > $(METAL_CHECK)/$$bad.log 2>&1; then \
	        echo "stepping-check passed the layout $(METAL_CHECK)/$$bad.def"; exit 1; fi; \
	done
	grep -q "^FAIL  cells .* 1 added, removed, moved or resized" $(METAL_CHECK)/moved.log
	grep -q "^FAIL  area" $(METAL_CHECK)/grown.log
	grep -H "^FAIL" $(METAL_CHECK)/moved.log $(METAL_CHECK)/grown.log

# Mask layers that differ from the released GDS, the hand-off's mask list
stepping-masks: $(METAL_GDS) $(FINAL_GDS)
	$(MAKE) --no-print-directory gds-xor XOR_BASE_GDS=$(FINAL_GDS) XOR_GDS=$(METAL_GDS) XOR_REPORT=$(METAL_CHECK)/masks.rpt \
	    -o $(METAL_GDS) -o $(FINAL_GDS)
	grep "^layers differing\|^result" $(METAL_CHECK)/masks.rpt

# ===================================================================
# Picture
# ===================================================================
stepping-picture: $(METAL_BUILD)/pictures/stepping.png

$(METAL_BUILD)/pictures/stepping.png: $(METAL_GDS) $(METAL_DEF) $(METAL_USED) eco/stepping_picture.py
	mkdir -p $(@D)
	$(PYTHON_EXE) eco/stepping_picture.py --gds $(METAL_GDS) --def $(METAL_DEF) \
	    --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef --spares $(SPARE_LIST) \
	    --used $(METAL_USED) --nets $(METAL_CHANGED_NETS) --out $@

# ===================================================================
# Sign-off of both speed grades
# ===================================================================
# Each whole run judges the stepping's one layout; the patched paths'
# slack is read from the first's tables afterwards.
METAL_SIGNOFF     = build/signoff/fdc-metal
METAL_SIGNOFF_ECO = build/signoff/fdc-metal-eco

stepping-signoff: $(METAL_GDS) $(METAL_SYNTH) stepping-cases
	status=0; \
	$(SIGNOFF) run signoff/fdc_metal.toml $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/fdc_metal_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

stepping-slack: $(METAL_DEF) $(METAL_CHANGED_NETS)
	mkdir -p $(METAL_CHECK)
	for config in $(METAL_SIGNOFF) $(METAL_SIGNOFF_ECO); do \
	    $(PYTHON) eco/patched_slack.py --signoff $$config --def $(METAL_DEF) --nets $(METAL_CHANGED_NETS) \
	        --registers eco/changed_registers.txt --out $(METAL_CHECK)/slack_$$(basename $$config).rpt || exit 1; \
	done

# Own checks of the stepping, each with its bad input, run by make signoff
STEPPING_CHECKS = stepping-base-check-bad stepping-cones stepping-cones-bad stepping-equiv stepping-equiv-bad \
    stepping-route-bad stepping-check stepping-check-bad stepping-check-spares stepping-check-spares-bad \
    stepping-check-scan stepping-check-scan-bad stepping-check-reset-known stepping-check-reset-known-bad \
    stepping-masks gds-xor-bad stepping-model-test stepping-picture
