# ===================================================================
# synth.tcl : gate-level synthesis of the fdc block
# ===================================================================

set manifest  $::env(DESIGN_JSON)
set out       $::env(SYNTH_DIR)
set sdc_file  $::env(SDC_FILE)
set libs      $::env(PDK_ROOT)/sky130A/libs.ref
set platform  $::env(FLOW_HOME)/platforms/sky130hd

# Sources named by the design manifest
set channel [open $manifest]
set manifest_text [read $channel]
close $channel
if {![regexp {"top"\s*:\s*"([^"]+)"} $manifest_text -> top]} { error "no top in $manifest" }
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $manifest_text -> listed]} { error "no files in $manifest" }
set sources [lmap quoted [regexp -all -inline {"[^"]+"} $listed] { string trim $quoted {"} }]
set includes {}
if {[regexp {"inc"\s*:\s*\[([^\]]*)\]} $manifest_text -> listed]} {
    set includes [lmap quoted [regexp -all -inline {"[^"]+"} $listed] { string trim $quoted {"} }]
}

set_thread_count 8

# Libraries, slow corner first
# Scan flops come in after the floorplan, and enable flops have no fast scan twin.
set dont_use {
    sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp_*
    sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*
}
read_liberty -dont_use $dont_use $libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $libs/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_lef $platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $libs/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Design rules
# Registers keep their RTL names and polarity so that the layout and the
# equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

foreach dir $includes { read_rtl -include $dir }
read_rtl -top $top {*}$sources
link_design $top

# Constraints
set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff $sdc_file

# Instantiated clock gates stay, also those held open. Each is the cell
# u_gate of an fdc_cg wrapper.
set clock_gates [get_cells -hierarchical *u_gate]
if {![llength $clock_gates]} { error "synthesis: no clock gate found" }
puts "clock gates kept: [llength $clock_gates]"
set_dont_touch $clock_gates

synthesize -stages $out/stages

# Reports and netlist
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 > $out/checks.rpt
write_netlist -flat -paths $out/fdc.v
