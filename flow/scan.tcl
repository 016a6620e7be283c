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

# Each synchronizer's stages follow one another in the chain, from the
# first stage of each bit to the last, where the location order meets
# the first of them, so that the scan path between stages is the wire
# that already joins them.
proc scan_group_order {order groups} {
    set in_group {}
    dict for {instance members} $groups {
        foreach flop $members { dict set in_group [$flop getName] $instance }
    }
    set result {}
    set done {}
    foreach flop $order {
        set name [$flop getName]
        if {![dict exists $in_group $name]} { lappend result $flop; continue }
        set instance [dict get $in_group $name]
        if {[dict exists $done $instance]} continue
        dict set done $instance 1
        set present [lmap member $order { if {[dict exists $in_group [$member getName]] && [dict get $in_group [$member getName]] eq $instance} { set member } else continue }]
        foreach member [dict get $groups $instance] {
            if {$member in $present} { lappend result $member }
        }
    }
    return $result
}

proc scan_stitch_chains {} {
    set block [ord::get_db_block]

    # Scan flops by clock
    set clock_of {}
    foreach clock {clk_core clk_fe} {
        foreach cell [all_registers -clock $clock -cells] {
            set name [[sta::sta_to_db_inst $cell] getName]
            if {[dict exists $clock_of $name]} { error "scan: $name is clocked by both clk_core and clk_fe" }
            dict set clock_of $name $clock
        }
    }
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
        if {![dict exists $clock_of [$inst getName]]} { error "scan: [$inst getName] is clocked by neither clk_core nor clk_fe" }
        lappend flops $inst
    }

    # Synchronizer stages
    # Taken from the synchronizer instances of the RTL, each as its
    # chains of stages from the first to the last
    set synchronizer {}
    set groups {}
    foreach entry [sync_read_list $::env(FDC_SYNC_LIST)] {
        set members {}
        foreach chain [sync_chains $entry] {
            foreach flop $chain {
                dict set synchronizer [$flop getName] [dict get $entry instance]
                lappend members $flop
            }
        }
        dict set groups [dict get $entry instance] $members
    }
    if {![dict size $synchronizer]} { error "scan: no synchronizer stage found" }

    # Seven balanced core chains, cut by height, and one clk_fe chain
    set core_flops {}
    set fe_flops {}
    foreach flop $flops {
        if {[dict get $clock_of [$flop getName]] eq "clk_fe"} { lappend fe_flops $flop } else { lappend core_flops $flop }
    }
    set core_chains 7
    set by_y [lsort -integer -index 1 [lmap flop $core_flops { list $flop [lindex [$flop getLocation] 1] }]]
    set count [llength $by_y]
    set chains {}
    set chain_clocks {}
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set first [expr {$chain * $count / $core_chains}]
        set last  [expr {($chain + 1) * $count / $core_chains - 1}]
        lappend chains [scan_group_order [scan_loop_order [lmap entry [lrange $by_y $first $last] { lindex $entry 0 }]] $groups]
        lappend chain_clocks clk_core
    }
    lappend chains [scan_group_order [scan_loop_order $fe_flops] $groups]
    lappend chain_clocks clk_fe

    set end_length 8
    set summary {}
    set listing {}
    foreach order $chains chain {0 1 2 3 4 5 6 7} clock $chain_clocks {
        if {![llength $order]} { error "scan: chain $chain is empty" }

        # Ordinary flops at the chain end
        # A first stage samples an asynchronous source and can still be
        # metastable after capture, so no synchronizer stage may drive
        # scan_out. The last eight flops of every chain are ordinary ones,
        # and a stage that the location order puts among them moves just
        # ahead of them, so the stages stay beside their neighbors.
        set end_flops {}
        set moved {}
        set index [expr {[llength $order] - 1}]
        while {[llength $end_flops] < $end_length} {
            if {$index < 0} { error "scan: chain $chain has fewer than $end_length ordinary flops to end on" }
            set flop [lindex $order $index]
            if {[dict exists $synchronizer [$flop getName]]} {
                set moved [linsert $moved 0 $flop]
            } else {
                set end_flops [linsert $end_flops 0 $flop]
            }
            incr index -1
        }
        set order [concat [lrange $order 0 $index] $moved $end_flops]

        # One clock per chain
        foreach flop $order {
            set flop_clock [dict get $clock_of [$flop getName]]
            if {$flop_clock ne $clock} { error "scan: chain $chain on $clock would hold [$flop getName] of $flop_clock" }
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

        # Report lines
        set stages 0
        foreach flop $order {
            set kind ordinary
            if {[dict exists $synchronizer [$flop getName]]} {
                set kind synchronizer
                incr stages
            }
            lappend listing [format "%d  %-8s  %-12s  %s" $chain $clock $kind [$flop getName]]
        }
        lappend summary [format "chain %d  %-8s %6d flops  %3d synchronizer stages  %2d moved  last %s" \
            $chain $clock [llength $order] $stages [llength $moved] [[lindex $order end] getName]]
    }
    return [join [concat $summary [list ""] $listing] \n]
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
