# ===================================================================
# trial_readings.tcl : port, macro, gate and crossing slack of a trial
# ===================================================================

set cell_lib  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set platform  $::env(FLOW_HOME)/platforms/sky130hd
set build_dir $::env(FDC_BUILD)
set sram_lib  $build_dir/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

read_liberty $cell_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $sram_lib
read_db $::env(PATH_DB)

set SIGNOFF_MODE func
set CORE_PERIOD $::env(CORE_PERIOD)
set ::clock_tree_built 1
read_sdc $::env(FDC_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source [file dirname [info script]]/../flow/parasitics.tcl
estimate_parasitics -placement

set channel [open $::env(READINGS_OUT) w]
proc reading {channel label paths} {
    if {![llength $paths]} {
        puts $channel [format "%-44s %s" $label "no path"]
        return
    }
    set path [lindex $paths 0]
    puts $channel [format "%-44s %8.3f ns  %s -> %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

puts $channel "Slow corner, func mode, clk_core $CORE_PERIOD ns, placement parasitics"
puts $channel ""

# Clock gate copies, checked at their clock pins
set gates [get_pins -quiet */GATE]
reading $channel "worst gate copy enable" [find_timing_paths -path_delay max -to $gates -group_path_count 1]

# Demodulator ready into the output stage
reading $channel "dm_ready to registers" [find_timing_paths -path_delay max -from [get_ports dm_ready] -group_path_count 1]

# Macro reads, from the falling-edge read data to the first register
foreach macro [get_cells -quiet u_*.u_macro] {
    set name [get_full_name $macro]
    reading $channel "$name read data" [find_timing_paths -path_delay max -from [get_pins $name/dout1*] -group_path_count 1]
}

# Crossings under set_max_delay
reading $channel "Gray write pointer" [find_timing_paths -path_delay max -from [get_cells u_fe_fifo.wr_gray*] -group_path_count 1]
reading $channel "Gray read pointer" [find_timing_paths -path_delay max -from [get_cells u_fe_fifo.rd_gray*] -group_path_count 1]
reading $channel "overflow flag" [find_timing_paths -path_delay max -from [get_cells u_fe_fifo.overflow_fe*] -group_path_count 1]
reading $channel "FIFO words" [find_timing_paths -path_delay max -from [get_cells u_fe_fifo.entry*] -to [get_clocks clk_core] -group_path_count 1]
reading $channel "reset inputs" [find_timing_paths -path_delay max -from [get_ports {rst_core_n rst_fe_n}] -group_path_count 1]
close $channel
