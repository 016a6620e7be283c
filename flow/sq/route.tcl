# ===================================================================
# route.tcl : routing, antennas, fill and extraction of the square
# ===================================================================

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/corners.tcl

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
source $flow_dir/clock_trim.tcl
set hand_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clk_(core|fe)_(trunk|column|row|tap)} [$inst getName]]} { lappend hand_cells [$inst getName] }
}
trim_clock_tree clk_core $hand_cells -global_routing 0.03

# The global routes' estimate reads about 0.8 of the extracted slew on
# the trees' longest builder nets (run 038: 0.218 against 0.274 ns), so
# drivers over 0.20 ns by this estimate are sized up.
# A sized cell moves its branch early, so the trim runs again and the
# sizing follows it once more.
source [file dirname [info script]]/clock_sizing.tcl
size_clock_drivers 0.20 -global_routing
trim_clock_tree clk_core $hand_cells -global_routing 0.03
size_clock_drivers 0.20 -global_routing
# Port 0 address nets of the banks cross their macro row from channel B
# and read 1.515 ns of slew after extraction against 1.5 ns with a 20%
# margin on the global routes (run 038), so the square keeps 30%.
repair_design -slew_margin 30 -cap_margin 10

# The registers held at the macro pins drive a plain wire, which the
# repair leaves alone, and the state macros' address pins lie up to
# 190 um inside the row from them. The size of each whose pin is over
# 70% of the SRAM's 0.75 ns input limit is raised instead, and the
# legalizer may move it a few sites.
set sized 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isDoNotTouch]} continue
    set driver ""
    set macro_pin ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        } elseif {[[[$term getInst] getMaster] isBlock]} {
            set macro_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"
        }
    }
    if {$driver eq "" || $macro_pin eq "" || ![[$driver getMaster] isSequential]} continue
    if {[get_property [get_pins $macro_pin] slew_max] <= 0.525} continue
    $driver swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdfxtp_4]
    $driver setPlacementStatus PLACED
    incr sized
}
puts "macro inputs: $sized registers sized up for the slew at their pins"
repair_timing -setup -setup_margin 0.05 -few_cells
repair_timing -hold  -hold_margin 0.10

detailed_placement
global_route -end_incremental

# The SRAM LEF copy gives each macro input a gate area, so nets into
# the macros are repaired here too. With the macro input registers at
# their pins a 15% margin keeps sign-off's check clean, where 3.0's 30%
# added about 900 um2 of antenna repeaters on the square (run 038).
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 15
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
source $flow_dir/clock_report.tcl
report_design_area
