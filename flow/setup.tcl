# ===================================================================
# setup.tcl : views, design and constraints for each stage
# ===================================================================

set platform   $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram_dir   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram_name  sky130_sram_2kbyte_1rw1r_32x512_8
set build_dir  $::env(FDC_BUILD)
set views_dir  $build_dir/views
set design_top fdc

set_thread_count 8

# ===================================================================
# Run-time SRAM views
# ===================================================================
# The SRAM Liberty's tables end at 0.04 ns, and it limits the address
# and mask inputs to that slew, which no cell meets at the slow corner.
# The copy holds every data, address, mask and select input to 0.75 ns,
# half the cells' own limit that the SDC leaves on the logic. Layout
# repair and sign-off both read this copy. Its LEF has no antenna data,
# so the copy gives each input a gate area and the router protects those
# nets.
file mkdir $views_dir
set sram_lib $views_dir/${sram_name}_TT_1p8V_25C.lib
set sram_lef $views_dir/${sram_name}.lef

set channel [open $sram_dir/lib/${sram_name}_TT_1p8V_25C.lib]
set text [read $channel]
close $channel
regsub -all -line {^(\s*)max_transition\s*:\s*0\.04\s*;\s*$} $text "\\1max_transition : 0.75 ;" text
set inputs [regsub -all {((?:bus\(din0\)|pin\((?:csb0|csb1|web0)\))\{[^\{\}]*?\n(\s*)direction\s*:\s*input\s*;[^\n]*\n)} \
    $text "\\1\\2max_transition : 0.75 ;\n" text]
if {$inputs != 4 || [regexp {max_transition\s*:\s*0\.04} $text]} {
    error "setup: SRAM Liberty copy holds $inputs of its 4 unlimited inputs to 0.75 ns"
}
set channel [open $sram_lib.tmp w]
puts -nonewline $channel $text
close $channel
file rename -force $sram_lib.tmp $sram_lib

set channel [open $sram_dir/lef/${sram_name}.lef]
set text [read $channel]
close $channel
regsub -all -line {^(\s*)DIRECTION INPUT ;\s*$} $text "&\n\\1ANTENNAGATEAREA 0.06 ;" text
set channel [open $sram_lef.tmp w]
puts -nonewline $channel $text
close $channel
file rename -force $sram_lef.tmp $sram_lef

# ===================================================================
# Timing views, slow corner
# ===================================================================
read_liberty $cell_lib/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $sram_lib

# ===================================================================
# Design
# ===================================================================
# The first stage starts from the netlist, later ones from the database
# of the stage before.
set stage_input $::env(FDC_STAGE_INPUT)
if {[file extension $stage_input] eq ".odb"} {
    read_db $stage_input
} else {
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    read_lef $sram_lef
    read_verilog $stage_input
    link_design $design_top
}

# ===================================================================
# Constraints and parasitics
# ===================================================================
set SIGNOFF_MODE layout
if {[info exists ::env(CORE_PERIOD)]} {
    set CORE_PERIOD $::env(CORE_PERIOD)
}
set sdc_file $::env(FDC_SDC)
read_sdc $sdc_file

source $platform/setRC.tcl
source [file dirname [info script]]/parasitics.tcl

# Cells that the flow never places
set_dont_use {
    sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe*
    sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp_*
}

# Signal layers, once the tracks exist
if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal met1-met4 -clock met3-met4
}
