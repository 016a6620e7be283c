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
# its registers.
source [file dirname [info script]]/clock_tree.tcl

# clk_fe: local tree below its tap
clock_tree_synthesis \
    -clk_nets  [$fe_tap_net getName] \
    -root_buf  sky130_fd_sc_hd__clkbuf_16 \
    -buf_list  {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -max_slew  0.18 \
    -max_skew  0.15 \
    -no_gate_clones

# The clk_core call below builds every clock from its pin, so the clk_fe
# tree is fixed and left out of it. Rebuilt from the pin, clk_fe
# spreads over about 0.1 ns at ss.
set fe_cells {}
set fe_nets {}
set nets [list $fe_tap_net]
while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend fe_nets [$net getName]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        if {![string match *clkbuf* [[$inst getMaster] getName]]} continue
        lappend fe_cells [$inst getName]
        lappend nets [[$inst findITerm X] getNet]
    }
}
set_dont_touch [get_cells $fe_cells]
set_cts_config -skip_nets $fe_nets

# clk_core: one tree from the pin through the hand levels and the gate
# copies, with the branches behind the copies balanced against the free
# ones. The builder lets the nets inside the tree reach 0.89 to 0.95 of
# the clock-path slew limit by its placement estimate, and sign-off's
# extraction of the routed wires adds up to 13% on a few of them. This
# call therefore sees 0.28 ns in place of the SDC's 0.30 ns, and the
# constraints are read again after the tree.
set_max_transition -clock_path 0.28 [all_clocks]

# The tree is built without regard to the data paths, because skew on
# purpose would move the port registers and the SRAM read registers away
# from the clock that their budgets assume. The leaves aim at 0.19 ns.
# The builder's balance of the gated branches moves with both settings
# and with the netlist (run 031), so the skew targets allow for it.
clock_tree_synthesis \
    -root_buf  sky130_fd_sc_hd__clkbuf_16 \
    -buf_list  {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -max_slew  0.19 \
    -max_skew  0.15 \
    -no_timing \
    -no_gate_clones

# ===================================================================
# Timing after the tree
# ===================================================================
set_propagated_clock [all_clocks]

# Balance by the size of the builder's cells and the gate copies below
# the hand levels (clock_trim.tcl). A branch early by more than 0.10 ns
# that no size can slow gets a buffer in front: u_ts1's east_south port
# gate was 0.14 ns early with no size left and set the routed skew at
# every corner (run 041).
source [file dirname [info script]]/clock_trim.tcl
trim_clock_tree clk_core $hand_cells -placement 0.05 0.20 8 0.10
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
