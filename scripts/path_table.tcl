# ===================================================================
# path_table.tcl : setup paths of a trial layout at the slow corner
# ===================================================================

set platform  $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set build_dir $::env(FDC_BUILD)
set sram_lib  $build_dir/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
set db_file   $::env(PATH_DB)
set out_file  $::env(PATH_OUT)
set margin    $::env(PATH_MARGIN)

read_liberty $cell_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $sram_lib
read_db $db_file

# Functional mode with the built tree
set SIGNOFF_MODE func
set CORE_PERIOD $::env(CORE_PERIOD)
set ::clock_tree_built 1
read_sdc $::env(FDC_SDC)
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
source [file dirname [info script]]/../flow/parasitics.tcl
estimate_parasitics -placement

# ===================================================================
# Worst path of every endpoint below the margin
# ===================================================================
# Cell delay is an output pin's arrival less that of the input pin
# before it; wire delay is an input pin's arrival less that of its
# driver. Depth counts the cells of the data path, buffers apart.
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin]
set channel [open $out_file w]
puts $channel [join {endpoint startpoint slack depth buffers cell_ns wire_ns group} "\t"]
foreach path $paths {
    set points [get_property $path points]
    set depth 0
    set buffers 0
    set cell_delay 0.0
    set wire_delay 0.0
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            set step [expr {$arrival - [lindex $previous 1]}]
            if {[get_property $pin direction] eq "output"} {
                set cell_delay [expr {$cell_delay + $step}]
                set master [get_property [get_cells -of_objects $pin] ref_name]
                if {[regexp {__(buf|clkbuf|inv|clkinv)_} $master]} {
                    incr buffers
                } else {
                    incr depth
                }
            } else {
                set wire_delay [expr {$wire_delay + $step}]
            }
        }
        set previous [list $pin $arrival]
    }
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    set group [get_property [get_property $path endpoint_clock] full_name]
    puts $channel [join [list $end $start [format %.3f [get_property $path slack]] $depth $buffers \
        [format %.3f $cell_delay] [format %.3f $wire_delay] $group] "\t"]
}
close $channel
puts "path table: [llength $paths] endpoints below $margin ns"
