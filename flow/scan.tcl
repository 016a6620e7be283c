# ===================================================================
# scan.tcl : scan flop swap and chain stitching
# ===================================================================

# ===================================================================
# Swap, after the floorplan
# ===================================================================
# Every flop takes its scan twin (df* to sdf*), with SCE on scan_en. SCD
# holds the flop's own output until the chains are stitched.
proc scan_replace_flops {} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set enable [$block findNet scan_en]
    if {$enable eq "NULL"} { error "scan: no scan_en net" }

    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} [$master getName] -> base]} continue
        set twin [$db findMaster sky130_fd_sc_hd__s$base]
        if {$twin eq "NULL"} { error "scan: [$master getName] has no scan twin" }

        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
        }
        set name [$inst getName]
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections { [$flop findITerm $pin] connect $net }

        set output [[$flop findITerm Q] getNet]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block ${name}_scan_q]
            [$flop findITerm Q] connect $output
        }
        [$flop findITerm SCE] connect $enable
        [$flop findITerm SCD] connect $output
        incr swapped
    }
    puts "scan: $swapped flops swapped to scan flops"
}

# ===================================================================
# Stitching, after the first global placement
# ===================================================================
# A first stage of a synchronizer has a constant data input (reset
# synchronizer) or data from the other clock or from an asynchronous
# port. A chain must not end there, so that scan_out never carries a
# metastable value.
proc scan_first_stage {flop domain_of} {
    set data [get_pins -quiet [$flop getName]/D]
    if {$data eq ""} { return 0 }
    set starts [get_fanin -to $data -flat -startpoints_only]
    if {![llength $starts]} { return 1 }
    foreach start $starts {
        if {[$start is_top_level_port]} {
            if {[get_full_name $start] in {rst_core_n rst_fe_n}} { return 1 }
            continue
        }
        set source [[sta::sta_to_db_inst [$start instance]] getName]
        if {[dict exists $domain_of $source] && [dict get $domain_of $source] ne [dict get $domain_of [$flop getName]]} {
            return 1
        }
    }
    return 0
}

# Orders a group of flops as a loop that starts and ends at the west edge:
# east along the lower half of the group's band, back west along the
# upper half.
proc scan_loop_order {flops} {
    set by_y [lsort -integer -index 1 [lmap flop $flops { list $flop [lindex [$flop getLocation] 1] [lindex [$flop getLocation] 0] }]]
    set half [expr {[llength $by_y] / 2}]
    set outward [lsort -integer -index 2 [lrange $by_y 0 [expr {$half - 1}]]]
    set inward  [lsort -integer -decreasing -index 2 [lrange $by_y $half end]]
    lmap entry [concat $outward $inward] { lindex $entry 0 }
}

proc scan_stitch_chains {} {
    set block [ord::get_db_block]

    # Scan flops by clock domain
    set domain_of {}
    foreach cell [all_registers -clock clk_fe -cells] { dict set domain_of [[sta::sta_to_db_inst $cell] getName] fe }
    set core_flops {}
    set fe_flops {}
    foreach inst [$block getInsts] {
        if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
        if {[dict exists $domain_of [$inst getName]]} {
            lappend fe_flops $inst
        } else {
            dict set domain_of [$inst getName] core
            lappend core_flops $inst
        }
    }

    # Seven balanced core chains, cut by height, and one clk_fe chain
    set core_chains 7
    set by_y [lsort -integer -index 1 [lmap flop $core_flops { list $flop [lindex [$flop getLocation] 1] }]]
    set count [llength $by_y]
    set chains {}
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set first [expr {$chain * $count / $core_chains}]
        set last  [expr {($chain + 1) * $count / $core_chains - 1}]
        lappend chains [scan_loop_order [lmap entry [lrange $by_y $first $last] { lindex $entry 0 }]]
    }
    lappend chains [scan_loop_order $fe_flops]

    set report {}
    foreach order $chains chain {0 1 2 3 4 5 6 7} {
        if {![llength $order]} { error "scan: chain $chain is empty" }

        # Move a synchronizer first stage away from the chain's end
        set end [expr {[llength $order] - 1}]
        set moved 0
        for {set index $end} {$index >= 0 && [scan_first_stage [lindex $order $index] $domain_of]} {incr index -1} {}
        if {$index < 0} { error "scan: chain $chain holds only synchronizer first stages" }
        if {$index != $end} {
            set keep [lindex $order $index]
            set order [concat [lreplace $order $index $index] [list $keep]]
            set moved 1
        }

        # Scan input
        set input [$block findBTerm "scan_in\[$chain\]"]
        set net [$input getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $input connect $net
        }
        foreach flop $order {
            set data [$flop findITerm SCD]
            $data disconnect
            $data connect $net
            set net [[$flop findITerm Q] getNet]
        }

        # Scan output, which the RTL ties low until now
        set output [$block findBTerm "scan_out\[$chain\]"]
        set tie [$output getNet]
        $output disconnect
        $output connect $net
        if {$tie ne "NULL"} { scan_remove_unloaded $tie }

        lappend report [format "chain %d  %-8s %6d flops%s" $chain \
            [expr {$chain < $core_chains ? "clk_core" : "clk_fe"}] [llength $order] \
            [expr {$moved ? "  (end moved off a synchronizer)" : ""}]]
    }
    return [join $report \n]
}

# Removes the tie cells and buffers that drove a scan output, once nothing
# reads their nets.
proc scan_remove_unloaded {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver "NULL"
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads || $driver eq "NULL"} { return }
        set next "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set next [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}
