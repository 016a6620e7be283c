# ===================================================================
# fdc.sdc : fdc timing constraints for every mode
# ===================================================================

# Mode and core period
# SIGNOFF_MODE is func, shift or layout. The layout mode is the functional
# one with scan_en and scan_mode left free, so that the flow also repairs
# hold on the shift paths and times the reset bypass of the shift mode.
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set core_period 13.0
if {[info exists ::CORE_PERIOD]} {
    set core_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
}
set fe_period 31.25
if {$mode eq "shift"} {
    set core_period 40.0
    set fe_period   40.0
} elseif {$mode ni {func layout}} {
    error "fdc.sdc: unknown mode '$mode'"
}

# ===================================================================
# Clocks
# ===================================================================
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fe   -period $fe_period   [get_ports clk_fe]

set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -setup [expr {0.03 * $fe_period}]   [get_clocks clk_fe]
set_clock_uncertainty -hold  0.05                         [get_clocks {clk_core clk_fe}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ===================================================================
# Mode settings
# ===================================================================
# Scan controls are static within a mode, so each sign-off mode holds
# them constant.
switch $mode {
    func {
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports scan_mode]
    }
    shift {
        set_case_analysis 1 [get_ports scan_en]
        set_case_analysis 1 [get_ports scan_mode]
    }
}

# ===================================================================
# On-chip variation
# ===================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its delays and setup checks carry a
# wider derate to cover the slow and fast corners. An early derate on its
# checks would shrink the hold requirement, so none is set.
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late  1.10 -cell_delay $sram
set_timing_derate -late  1.10 -cell_check $sram

# ===================================================================
# Clock tree
# ===================================================================
# The tree is built for 0.18 ns at the slow corner. This limit holds
# every clock pin to it with some room, and keeps the typical corner
# under the 150 ps that sign-off allows at register clock pins.
set_max_transition -clock_path 0.30 [all_clocks]

# ===================================================================
# Port electrical environment
# ===================================================================
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The logic takes the cells' own 1.5 ns limit. The SRAM's data, address,
# mask and select inputs are held to 0.75 ns by the macro's Liberty view
# that layout and sign-off read, because the timer takes no slew limit on
# a pin or an instance.
set_max_transition 1.5 [current_design]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]
set fe_reference   [at_mean_arrival clk_fe]

# ===================================================================
# clk_fe interfaces
# ===================================================================
# Front-end stream
set front_end [get_ports {fe_valid fe_data[*]}]
if {$mode eq "shift"} {
    set_input_delay {*}$fe_reference -max [expr {0.40 * $fe_period}] $front_end
} else {
    set_input_delay {*}$fe_reference -max 12.0 $front_end
}
set_input_delay {*}$fe_reference -min 0.0 $front_end

# Scan chain 7
set_input_delay  {*}$fe_reference -max [expr {0.40 * $fe_period}] [get_ports {scan_in[7]}]
set_input_delay  {*}$fe_reference -min 0.0                        [get_ports {scan_in[7]}]
set_output_delay {*}$fe_reference -max [expr {0.40 * $fe_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$fe_reference -min 0.0                        [get_ports {scan_out[7]}]

# ===================================================================
# clk_core interfaces
# ===================================================================
# Demodulator stream
if {$mode eq "shift"} {
    set ready_share 0.40
} else {
    set ready_share 0.45
}
set_input_delay  {*}$core_reference -max [expr {$ready_share * $core_period}] [get_ports dm_ready]
set_input_delay  {*}$core_reference -min 0.0                                  [get_ports dm_ready]

set core_outputs [get_ports {dm_valid dm_data[*] dm_last st_*}]
set_output_delay {*}$core_reference -max [expr {0.40 * $core_period}] $core_outputs
set_output_delay {*}$core_reference -min 0.0                          $core_outputs

# Scan chains 0 to 6
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_reference -max [expr {0.40 * $core_period}] $core_scan_in
set_input_delay  {*}$core_reference -min 0.0                          $core_scan_in
set_output_delay {*}$core_reference -max [expr {0.40 * $core_period}] $core_scan_out
set_output_delay {*}$core_reference -min 0.0                          $core_scan_out

# ===================================================================
# Asynchronous inputs and clock crossings
# ===================================================================
# Crossings and reset inputs are bound to one period of the 100 MHz
# grade, which every configuration of the one layout shares.
set crossing_bound 10.0

# The resets assert asynchronously and are released through fdc_rst_sync,
# and in shift mode they reach every register through its bypass. The
# bound keeps their tree short, and removal is left to the synchronizers.
set resets [get_ports {rst_core_n rst_fe_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# The two clocks are asynchronous, and four sets of registers cross
# between them. Each crossing keeps the bound, so that the bits of a Gray
# pointer arrive within one destination cycle, and no hold check.
#   Gray write pointer into its four-stage fdc_sync in clk_core
#   Gray read pointer into its two-stage fdc_sync in clk_fe
#   Overflow flag into its two-stage fdc_sync in clk_core
#   FIFO words, read in clk_core through the read pointer only after the
#   synchronized write pointer shows them written
#
# Synthesis keeps the hierarchy (u_fe_fifo/wr_gray), the layout is flat
# with the path in the cell name (u_fe_fifo.wr_gray).
set sep .
if {![llength [get_cells -quiet u_fe_fifo.*]]} {
    set sep /
}
set wr_gray       [get_cells u_fe_fifo${sep}wr_gray*]
set rd_gray       [get_cells u_fe_fifo${sep}rd_gray*]
set overflow_fe   [get_cells u_fe_fifo${sep}overflow_fe*]
set fifo_words    [get_cells u_fe_fifo${sep}entry*]
set wr_gray_sync  [get_cells u_fe_fifo${sep}u_wr_gray_sync${sep}stage\[0\]*]
set rd_gray_sync  [get_cells u_fe_fifo${sep}u_rd_gray_sync${sep}stage\[0\]*]
set overflow_sync [get_cells u_fe_fifo${sep}u_overflow_sync${sep}stage\[0\]*]

# Gray write pointer into clk_core
set_max_delay $crossing_bound -ignore_clock_latency -from $wr_gray -to $wr_gray_sync
# Gray write pointer, no hold check across the clocks
set_false_path -hold -from $wr_gray -to $wr_gray_sync

# Gray read pointer into clk_fe
set_max_delay $crossing_bound -ignore_clock_latency -from $rd_gray -to $rd_gray_sync
# Gray read pointer, no hold check across the clocks
set_false_path -hold -from $rd_gray -to $rd_gray_sync

# Overflow flag into clk_core
set_max_delay $crossing_bound -ignore_clock_latency -from $overflow_fe -to $overflow_sync
# Overflow flag, no hold check across the clocks
set_false_path -hold -from $overflow_fe -to $overflow_sync

# FIFO words read in clk_core
set_max_delay $crossing_bound -ignore_clock_latency -from $fifo_words -to [get_clocks clk_core]
# FIFO words, no hold check across the clocks
set_false_path -hold -from $fifo_words -to [get_clocks clk_core]

# Timed as a constant in both sign-off modes
if {$mode eq "layout"} {
    set_false_path -from [get_ports scan_en]
}
