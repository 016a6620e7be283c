# ===================================================================
# cts.tcl : clock trees, timing repair and clock reports
# ===================================================================

source [file dirname [info script]]/corners.tcl

set out_dir $::env(FDC_STAGE_DIR)

# ===================================================================
# Tree
# ===================================================================
# clk_core enters on the west edge at the height of the central channel,
# where most of its sinks lie, so the trunk runs east along the channel
# and branches reach the outer strips and the port 0 pins through the
# gaps. clk_fe has about 800 sinks in the south strip and gets a small
# tree of its own. The clock gates of fdc_cg stay, and the builder
# balances their branches against the free ones.
#
# The SRAM clock pins stay sinks of the same tree as their read data
# registers. Hanging them on those registers' leaf nets after the tree
# left 0.35 to 0.44 ns of slew at the pins, because the nearest leaf
# driver lies up to 200 um from the port 1 clock pin.
#
# The slew aim binds only the register pins. The trunk nets along the
# channel reached 0.36 ns at the slow corner with maximum RC, so no tree
# wire may run over 250 um between two cells.
clock_tree_synthesis \
    -root_buf  sky130_fd_sc_hd__clkbuf_16 \
    -buf_list  {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -max_slew  0.18 \
    -max_skew  0.15 \
    -distance_between_buffers 250 \
    -no_gate_clones

# ===================================================================
# Timing after the tree
# ===================================================================
# Port budgets count from the registers' mean clock arrival, which
# exists only now, so the constraints are read again.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Repair skips nets under case analysis, so scan_mode, which the layout
# mode holds at 0, gets its repair with the case lifted.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin 0.05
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
