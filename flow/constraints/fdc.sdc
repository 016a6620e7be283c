# ===================================================================
# fdc.sdc : fdc timing constraints for every mode
# ===================================================================

# Mode and core period
# SIGNOFF_MODE is func, shift or layout. The layout mode is the functional
# one with scan_en left free, so that the flow also repairs hold on the
# shift paths.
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
# Scan controls are static within a mode, so each mode holds them
# constant. The layout mode keeps scan_mode at 0 for the functional reset
# path and leaves scan_en free.
switch $mode {
    func {
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports scan_mode]
    }
    shift {
        set_case_analysis 1 [get_ports scan_en]
        set_case_analysis 1 [get_ports scan_mode]
    }
    layout {
        set_case_analysis 0 [get_ports scan_mode]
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
# Port electrical environment
# ===================================================================
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 0.75 [current_design]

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
# The resets assert asynchronously and are released through fdc_rst_sync,
# and in shift mode they reach every register through its bypass. A bound
# of one ECO core period keeps their tree short, and removal is left to
# the synchronizers.
set resets [get_ports {rst_core_n rst_fe_n}]
set_max_delay 12.5 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# The two clocks are asynchronous. Every path between them is a Gray
# pointer or reset into an fdc_sync or fdc_rst_sync first stage, or a FIFO
# word qualified by a synchronized pointer. Each keeps a bound of one ECO
# core period, so that the pointer bits arrive within one destination
# cycle, and no hold check.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_fe]   -to [get_clocks clk_core]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fe]
set_false_path -hold -from [get_clocks clk_fe]   -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fe]

# Timed as a constant in both sign-off modes
if {$mode eq "layout"} {
    set_false_path -from [get_ports scan_en]
}
