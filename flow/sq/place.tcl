# ===================================================================
# place.tcl : placement, scan, resets and spares of the square
# ===================================================================

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl
source $flow_dir/synchronizers.tcl
source $flow_dir/reset_tree.tcl
source $flow_dir/spares.tcl
source [file dirname [info script]]/bands.tcl

set out_dir $::env(FDC_STAGE_DIR)
set density 0.60

# conb_1 beside some cells breaks the poly rule npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ===================================================================
# Global placement
# ===================================================================
# The synchronizer nets and the roots of the reset trees are held before
# the placer's timing repair, so that they are still plain nets when the
# stages are placed and the trees built below.
set synchronizers [sync_read_list $::env(FDC_SYNC_LIST)]
set held [hold_synchronizer_nets $synchronizers 1]
set reset_trees {}
set reset_anchor {}
foreach {prefix instances} {rst_core {u_rst_core} rst_fe {u_rst_fe u_rst_core_fe}} {
    set roots {}
    foreach instance $instances {
        set entry [lindex $synchronizers [lsearch -exact [lmap e $synchronizers { dict get $e instance }] $instance]]
        foreach root [reset_roots [lindex [sync_chains $entry] 0 end]] {
            dict set roots [$root getName] $root
            $root setDoNotTouch 1
        }
    }
    dict set reset_trees $prefix $roots
    dict set reset_anchor $prefix [lindex [sync_chains $entry] 0 end]
}

# ===================================================================
# Macro input registers
# ===================================================================
# The write ports of the state macros face the middle strip, away from
# the tracker lanes, and the placer leaves their registers in the row
# ends, so that each input net runs a long met4 stretch up the column to
# its pin. Sign-off takes that stretch's side area against 400, without
# credit for the driver (run 038: three data inputs at 1,153 to 5,988).
# Every register that drives a macro input alone is therefore kept from
# the placer's repair, and stands just outside the macro's halo at its
# pin once placed.
set pinned {}
foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq "" || ![[$driver getMaster] isSequential]} continue
        set loads 0
        foreach term [$net getITerms] {
            if {![$term isOutputSignal] && [$term getInst] ne $driver} { incr loads }
        }
        if {$loads != 1} continue
        $net setDoNotTouch 1
        lappend pinned [list $driver $iterm]
    }
}

global_placement -timing_driven -density $density

# ===================================================================
# Synchronizers and scan chains
# ===================================================================
place_synchronizers $synchronizers

# Macro input registers at their pins
foreach entry $pinned {
    lassign $entry register iterm
    set macro_box [[$iterm getInst] getBBox]
    set box [$iterm getBBox]
    set y [expr {[$box yMin] > ([$macro_box yMin] + [$macro_box yMax]) / 2 ? [$macro_box yMax] + 12000 : [$macro_box yMin] - 15000}]
    $register setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $y
    $register setPlacementStatus PLACED
}
detailed_placement
set pinned [lmap entry $pinned { lindex $entry 0 }]
foreach register $pinned { $register setPlacementStatus FIRM }
puts "macro inputs: [llength $pinned] registers fixed at their pins"


# Stitching reconnects each stage's scan input, which its own output
# holds until then
release_nets $held
foreach register $pinned { [[$register findITerm Q] getNet] setDoNotTouch 0 }
set chains [scan_stitch_chains]
puts $chains
set report [open $out_dir/scan_chains.rpt w]
puts $report $chains
close $report
hold_synchronizer_nets $synchronizers 1

# The fixed registers' outputs also reach the next scan input or a scan
# output, which may lie far off, so a buffer beside each register takes
# that load.
# The output net to the macro pin then stays a plain wire, since a
# repair buffer put back in the row ends would bring the long stretch
# back.
set block [ord::get_db_block]
set scan_buffers 0
foreach register $pinned {
    set net [[$register findITerm Q] getNet]
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] || [[[$term getInst] getMaster] isBlock]} continue
        lappend loads $term
    }
    set ports [$net getBTerms]
    $net setDoNotTouch 0
    if {[llength $loads] || [llength $ports]} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] macro_scan_buffer_$scan_buffers]
        lassign [$register getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set scan_net [odb::dbNet_create $block macro_scan_net_$scan_buffers]
        foreach term $loads {
            $term disconnect
            $term connect $scan_net
        }
        foreach port $ports {
            $port disconnect
            $port connect $scan_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $scan_net
        incr scan_buffers
    }
    $net setDoNotTouch 1
}
detailed_placement
foreach buffer [lsearch -all -inline [lmap inst [$block getInsts] { $inst getName }] macro_scan_buffer_*] {
    [$block findInst $buffer] setPlacementStatus FIRM
}
puts "macro inputs: $scan_buffers scan buffers"

global_placement -incremental -timing_driven -density $density

# ===================================================================
# Port buffers
# ===================================================================
# Every switching port gets its own buffer
estimate_parasitics -placement
release_port_nets $synchronizers
buffer_ports -inputs -outputs
place_port_buffers $synchronizers
hold_synchronizer_nets $synchronizers

# ===================================================================
# Reset trees
# ===================================================================
# The core reset runs from the middle gap to a driver in each column,
# one in each band of the column, and the leaves.
set plan [sq_floorplan]
set regions {}
dict for {column_name x} [dict get $plan columns] {
    set column [lsearch $sq_column_names $column_name]
    dict for {band y} [dict get $plan taps] {
        dict set regions [list $column $band] [list $x $y]
    }
}
proc sq_reset_region_of {x y} { list [sq_column_of $x] [sq_band_of $y] }
set tree_options [dict create leaf_size 16 leaf_cell sky130_fd_sc_hd__buf_4 step 1000.0 \
    drive_cell sky130_fd_sc_hd__buf_16 hub [dict get $plan hub] region_of sq_reset_region_of]
set report [open $out_dir/reset_tree.rpt w]
foreach {prefix regions trunk} [list rst_core $regions 2 rst_fe {} 0] {
    set index 0
    dict for {name root} [dict get $reset_trees $prefix] {
        set sinks [llength [lmap iterm [$root getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]]
        $root setDoNotTouch 0
        set gates [reset_gates_near $root [dict get $reset_anchor $prefix]]
        lassign [build_reset_tree ${prefix}_$index $root $regions $trunk $tree_options] buffers depth
        puts $report [format "%-12s %-32s %5d sinks %4d buffers  depth %d" ${prefix}_$index $name $sinks $buffers $depth]
        hold_reset_tree ${prefix}_$index
        incr index
    }
}
close $report

# ===================================================================
# Spares
# ===================================================================
# Clusters along each band over the whole core width, and in the end
# columns beside each macro row, then two beside each control unit.
set core [[ord::get_db_block] getCoreArea]
set core_x0 [sq_um [$core xMin]]
set core_x1 [sq_um [$core xMax]]
set listing [open $out_dir/spares.txt w]
puts $listing "# Spare cells written by flow/sq/place.tcl at placement"
puts $listing "# instance\tmaster\tcluster"
set cluster 0
foreach {band count} {south 4 channel_a 6 middle 5 channel_b 6 north 4} {
    set y [dict get $plan taps $band]
    for {set column 0} {$column < $count} {incr column} {
        spare_cluster $cluster [expr {$core_x0 + ($core_x1 - $core_x0) * ($column + 0.5) / $count}] $y $listing
        incr cluster
    }
}
foreach row [sq_macro_rows] {
    set y [expr {([lindex $row 0 1] + [lindex $row 0 3]) / 2.0}]
    foreach x [list [dict get $plan columns west] [dict get $plan columns east]] {
        spare_cluster $cluster $x $y $listing
        incr cluster
    }
}
close $listing
insert_unit_spares {u_parser u_ctrl u_coef} 2 $cluster $out_dir/spares.txt
detailed_placement
fix_spares

# ===================================================================
# Electrical repair
# ===================================================================
# High-fanout nets such as scan_en get buffer trees of at most 32 loads.
# The limit is lifted again before the clock trees are built, whose
# leaves drive up to 64 registers.
estimate_parasitics -placement
set_opt_config -default_max_fanout 32
repair_design -slew_margin 10 -cap_margin 10
set_opt_config -default_max_fanout 0

# ===================================================================
# Legalization and setup repair
# ===================================================================
detailed_placement
estimate_parasitics -placement
# A trial without setup repair shows the RTL's own long stages
if {$::env(FDC_SETUP_REPAIR)} {
    repair_timing -setup -setup_margin 0.0
}
detailed_placement
optimize_mirroring
check_placement -verbose

# ===================================================================
# Reports
# ===================================================================
estimate_parasitics -placement
set report [open $out_dir/timing.rpt w]
puts $report [format "%-10s %s" mode layout]
puts $report [format "%-10s %s" corner ss_100C_1v60]
puts $report [format "%-10s %.2f ns" clk_core [get_property [get_clocks clk_core] period]]
puts $report [format "%-10s %.3f ns" wns [sta::worst_slack -max]]
puts $report [format "%-10s %.3f ns" tns [sta::total_negative_slack -max]]
close $report
report_checks -path_delay max -format end -group_path_count 20 >> $out_dir/timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $out_dir/timing.rpt
report_check_types -max_slew -max_capacitance -violators >> $out_dir/timing.rpt
report_design_area

set report [open $out_dir/endpoints.tsv w]
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    puts $report [format "%s\t%.4f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $report

write_db  $out_dir/fdc.odb
write_def $out_dir/fdc.def
write_verilog $out_dir/fdc.v
