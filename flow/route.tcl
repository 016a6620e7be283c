# ===================================================================
# route.tcl : global and detailed routing, antennas, fill, extraction
# ===================================================================

source [file dirname [info script]]/corners.tcl

set out_dir $::env(FDC_STAGE_DIR)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ===================================================================
# Global routing
# ===================================================================
# Signals stay on met1 to met4, below the met5 supply straps. A route
# with overflow stops the run here, before detailed routing.
global_route \
    -congestion_report_file $out_dir/congestion.rpt \
    -critical_nets_percentage 10 \
    -verbose

# ===================================================================
# Repair on global routes
# ===================================================================
global_route -start_incremental
estimate_parasitics -global_routing

# The tree's balance again, on the global routes' wires (clock_trim.tcl)
source [file dirname [info script]]/clock_trim.tcl
set hand_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clk_(core|fe)_(trunk|column|row|tap)} [$inst getName]]} { lappend hand_cells [$inst getName] }
}
trim_clock_tree clk_core $hand_cells -global_routing 0.05 0.20 8 0.10

# Two clock-gate enables of the tracker's gate passed a 20% margin on the
# global routes and read 1.63 ns of slew after extraction, so the margin
# is 30%.
repair_design -slew_margin 30 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -few_cells
repair_timing -hold  -hold_margin 0.10
detailed_placement
global_route -end_incremental

# The SRAM LEF copy gives each macro input a gate area, so nets into
# the macros are repaired here too.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30

# The antenna repair puts repeaters in place of many diodes, which change
# the nets that they join, so the slew is repaired once more.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 10
detailed_placement
global_route -end_incremental
check_placement -verbose

# ===================================================================
# Detailed routing
# ===================================================================
# A route that has not converged after an hour stops with its
# violations left, so that the run reports them.
detailed_route \
    -output_drc $out_dir/route_drc.rpt \
    -droute_time_limit 3600 \
    -bottom_routing_layer met1 \
    -top_routing_layer met4 \
    -verbose 1
check_antennas -report_file $out_dir/antenna.rpt

# ===================================================================
# Fill
# ===================================================================
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

write_db  $out_dir/fdc.odb
write_def $out_dir/fdc.def
write_verilog $out_dir/fdc.v
write_verilog -include_pwr_gnd $out_dir/fdc_pg.v

# ===================================================================
# Extraction and reports
# ===================================================================
extract_corners $out_dir {slow max fast min}
source [file dirname [info script]]/clock_report.tcl
report_design_area
