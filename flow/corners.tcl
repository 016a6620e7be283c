# ===================================================================
# corners.tcl : slow and fast views for the tree and routing stages
# ===================================================================

set platform   $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set build_dir  $::env(FDC_BUILD)
set views_dir  $build_dir/views
set sram_name  sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lib   $views_dir/${sram_name}_TT_1p8V_25C.lib
set sram_lef   $views_dir/${sram_name}.lef

set_thread_count 8

# ===================================================================
# Timing views
# ===================================================================
# Setup is repaired at the slow corner and hold at the fast one. The
# SRAM has a typical view only, which both corners take; the SDC derates
# it.
define_corners slow fast
read_liberty -corner slow $cell_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $sram_lib

read_db $::env(FDC_STAGE_INPUT)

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

set_dont_use {
    sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe*
    sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp_*
}
set_routing_layers -signal met1-met4 -clock met3-met4

# conb_1 and and2_0 beside some cells break the poly rule npc.2, and2_0
# next to o21ai, buf_1 and clkbuf_1 among them
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
