# ===================================================================
# eco.tcl : timing ECO rounds on the routed database
# ===================================================================

source [file dirname [info script]]/corners.tcl

set out_dir $::env(FDC_STAGE_DIR)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set max_rounds 3
set rules_file $platform/rcx_patterns.rules
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# ===================================================================
# Procedures for each round
# ===================================================================
# Worst and total negative slack of one check at one corner
proc slack_figures {delay corner} {
    set worst 1e9
    set total 0.0
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
    }
    if {$worst == 1e9} {
        set worst [get_property [lindex [find_timing_paths -path_delay $delay -scenes $corner] 0] slack]
    }
    list $worst $total
}

# Master, origin and orientation of every cell but fill and taps
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { continue }
        dict set states [$inst getName] [list [$master getName] {*}[$inst getOrigin] [$inst getOrient]]
    }
    return $states
}

# Standard-cell area in um2, macros, fill and taps aside
proc cell_area {} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP BLOCK}} { continue }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / ($units * $units)}]
    }
    return $area
}

# Cells added, removed, resized or moved since a snapshot
proc touched_cells {before after} {
    set touched {}
    dict for {name state} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $state} { lappend touched $name }
    }
    dict for {name state} $before {
        if {![dict exists $after $name]} { lappend touched $name }
    }
    return $touched
}

proc extract_and_time {} {
    extract_parasitics -ext_model_file $::rules_file -for_timing
    concat [slack_figures max slow] [slack_figures min fast]
}

# ===================================================================
# Base database at the ECO period
# ===================================================================
set base_states [cell_states]
set base_area   [cell_area]
set base_count  [dict size $base_states]

set rounds [open $out_dir/eco_rounds.rpt w]
puts $rounds [format "%-6s %10s %10s %10s %10s %8s %8s %8s %12s %7s" \
    round setup_wns setup_tns hold_wns hold_tns touched added resized cell_area growth]
puts $rounds "period $CORE_PERIOD ns, setup at slow, hold at fast; touched counts every cell changed since the base, fill and taps aside"
set figures [extract_and_time]
puts $rounds [format "%-6s %10.3f %10.3f %10.3f %10.3f %8d %8d %8d %12.1f %6.2f%%" \
    base {*}$figures 0 0 0 $base_area 0.0]
flush $rounds

# ===================================================================
# Rounds
# ===================================================================
# Only sizing and buffering are allowed, and the repair keeps off the
# clock tree, because the ECO must keep the netlist's function and the
# tree's topology.
for {set round 1} {$round <= $max_rounds} {incr round} {
    lassign $figures setup_wns setup_tns hold_wns hold_tns
    if {$setup_wns >= 0.0 && $hold_wns >= 0.0} {
        puts $rounds "round $round: setup and hold met at $CORE_PERIOD ns, no repair needed"
        break
    }
    set before [cell_states]

    # Repair on the extracted parasitics
    remove_fillers
    global_route -start_incremental
    if {$setup_wns < 0.0} {
        repair_timing -setup -setup_margin 0.05 -sequence {size buffer} \
            -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_remap -skip_last_gasp -skip_vt_swap
    }
    repair_timing -hold -hold_margin 0.05 -skip_size_down

    # Detailed placement of the changed cells only
    # Every other cell is locked, so the legalizer moves only new and
    # resized cells, and unlocked again before the database is written.
    set changed_now [touched_cells $before [cell_states]]
    set movable {}
    foreach name $changed_now { dict set movable $name 1 }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    # Incremental routing of the touched nets
    set touched_now [touched_cells $before [cell_states]]
    set block [ord::get_db_block]
    set nets {}
    foreach name $touched_now {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { continue }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} { continue }
            dict set nets [$net getName] $net
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_route \
        -output_drc $out_dir/route_drc_$round.rpt \
        -droute_time_limit 3600 \
        -bottom_routing_layer met1 \
        -top_routing_layer met4 \
        -verbose 1
    check_antennas -report_file $out_dir/antenna_$round.rpt

    # Fill and supplies
    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    set figures [extract_and_time]
    set states [cell_states]
    set touched [touched_cells $base_states $states]
    set added 0
    set resized 0
    foreach name $touched {
        if {![dict exists $base_states $name]} {
            incr added
        } elseif {[dict exists $states $name] && [lindex [dict get $states $name] 0] ne [lindex [dict get $base_states $name] 0]} {
            incr resized
        }
    }
    set area [cell_area]
    puts $rounds [format "%-6s %10.3f %10.3f %10.3f %10.3f %8d %8d %8d %12.1f %6.2f%%" \
        $round {*}$figures [llength $touched] $added $resized $area [expr {100.0 * ($area - $base_area) / $base_area}]]
    puts $rounds "round $round: [llength $nets] nets rerouted, [format %.2f [expr {100.0 * [llength $touched] / $base_count}]]% of $base_count instances touched"
    flush $rounds
}
if {$round > $max_rounds} {
    puts $rounds "stopped after $max_rounds rounds"
}

# ===================================================================
# Limits of the ECO
# ===================================================================
# The rounds stop on a miss of these, and the database is still written
# so that the miss can be read.
set touched [touched_cells $base_states [cell_states]]
set touched_share [expr {100.0 * [llength $touched] / $base_count}]
set growth [expr {100.0 * ([cell_area] - $base_area) / $base_area}]
lassign $figures setup_wns setup_tns hold_wns hold_tns
set verdict PASS
if {$setup_wns < 0.0 || $hold_wns < 0.0 || $touched_share >= 3.0 || $growth > 2.0} {
    set verdict FAIL
}
puts $rounds [format "eco %s: setup %.3f ns, hold %.3f ns, %d of %d instances touched (%.2f%%, under 3%%), cell area growth %.2f%% (at most 2%%)" \
    $verdict $setup_wns $hold_wns [llength $touched] $base_count $touched_share $growth]
close $rounds

# ===================================================================
# ECO database and reports
# ===================================================================
write_db  $out_dir/fdc.odb
write_def $out_dir/fdc.def
write_verilog $out_dir/fdc.v
source [file dirname [info script]]/clock_report.tcl
report_design_area

if {$verdict ne "PASS"} {
    error "eco: limits missed, see $out_dir/eco_rounds.rpt"
}
