# ===================================================================
# cts.tcl : clock trees, timing repair and clock reports
# ===================================================================

source [file dirname [info script]]/corners.tcl

set out_dir $::env(FDC_STAGE_DIR)

# ===================================================================
# Tree
# ===================================================================
# The trunk, column, row and tap levels are placed by hand (see
# clock_tree.tcl), with a copy of each clock gate at every tap that has
# its registers. The builder adds the local trees below the tap roots,
# and the roots are then balanced with delay cells.
source [file dirname [info script]]/clock_tree.tcl

clock_tree_synthesis \
    -clk_nets  $root_nets \
    -root_buf  sky130_fd_sc_hd__clkbuf_16 \
    -buf_list  {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -max_slew  0.18 \
    -max_skew  0.15 \
    -no_gate_clones

# ===================================================================
# Timing after the tree
# ===================================================================
set_propagated_clock [all_clocks]
set core_roots [lmap name $root_nets { if {[string match clk_fe* $name]} continue; set name }]
balance_clock_roots $core_roots sky130_fd_sc_hd__clkbuf_2 0.15 6
detailed_placement

# Port budgets count from the registers' mean clock arrival, which
# exists only now, so the constraints are read again.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

repair_design -slew_margin 10 -cap_margin 10
# Setup repair changes the cells of the paths that miss the margin
# alone. Sizing every cell together, the repair's default before
# detailed routing, bought slack that the base does not need with
# about 9,000 um2 of larger cells.
if {$::env(FDC_SETUP_REPAIR)} {
    repair_timing -setup -setup_margin 0.05 -few_cells
}
repair_timing -hold  -hold_margin 0.10
detailed_placement
check_placement -verbose

write_db  $out_dir/fdc.odb
write_def $out_dir/fdc.def
write_verilog $out_dir/fdc.v

# ===================================================================
# Reports
# ===================================================================
estimate_parasitics -placement
source [file dirname [info script]]/clock_report.tcl
