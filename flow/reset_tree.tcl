# ===================================================================
# reset_tree.tcl : buffered distribution of the synchronized resets
# ===================================================================

proc reset_um {value} { expr {$value / double([[ord::get_db_block] getDefUnits])} }
proc reset_dbu {value} { expr {int(round($value * [[ord::get_db_block] getDefUnits]))} }

proc reset_is_async_pin {iterm} {
    expr {[[$iterm getMTerm] getName] in {RESET_B SET_B} && [[[$iterm getInst] getMaster] isSequential]}
}

# Nets behind a reset synchronizer's last stage, through its bypass mux
# and any gate that merges resets, that reach asynchronous reset or set
# pins
proc reset_roots {last_stage} {
    set roots {}
    set seen {}
    set nets [list [[$last_stage findITerm Q] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set async 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[reset_is_async_pin $iterm]} { incr async; continue }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
        if {$async} { lappend roots $net }
    }
    return $roots
}

# The gates between a synchronizer's last stage and a root (the scan
# bypass mux, the merge of the front-end resets) stand next to that
# stage, so that the tree starts there
proc reset_gates_near {root anchor} {
    lassign [$anchor getLocation] x y
    set moved {}
    set nets [list $root]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set gate [$iterm getInst]
            if {[[$gate getMaster] isSequential] || $gate in $moved} continue
            set port_fed 0
            foreach input [$gate getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]]} { set port_fed 1 }
            }
            if {$port_fed} continue
            $gate setLocation [expr {$x + 13000 + 4000 * [llength $moved]}] $y
            $gate setPlacementStatus PLACED
            lappend moved $gate
            foreach input [$gate getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} { lappend nets [$input getNet] }
            }
        }
    }
    return $moved
}

proc reset_cell {name master x y input_net} {
    set block [ord::get_db_block]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $cell setLocation [reset_dbu $x] [reset_dbu $y]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $input_net
    set output_net [odb::dbNet_create $block "${name}_out"]
    [$cell findITerm X] connect $output_net
    return $output_net
}

proc reset_position {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    list [reset_um $x] [reset_um $y]
}

# Clusters of nearby sinks, at most size each, by k-means seeded along
# the sinks' order in x
proc reset_clusters {sinks size} {
    set count [expr {max(1, int(ceil([llength $sinks] / double($size))))}]
    set points [lmap sink $sinks { reset_position $sink }]
    set order [lsort -real -index 0 $points]
    set centres {}
    for {set k 0} {$k < $count} {incr k} {
        lappend centres [lindex $order [expr {int(($k + 0.5) * [llength $order] / $count)}]]
    }
    for {set pass 0} {$pass < 12} {incr pass} {
        set members [lrepeat $count {}]
        foreach sink $sinks point $points {
            lassign $point x y
            set best 0
            set distance 1e18
            for {set k 0} {$k < $count} {incr k} {
                lassign [lindex $centres $k] cx cy
                set d [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$d < $distance} { set distance $d; set best $k }
            }
            lset members $best [concat [lindex $members $best] [list [list $sink $x $y]]]
        }
        set centres [lmap group $members centre $centres {
            if {![llength $group]} { set centre } else {
                set sx 0.0; set sy 0.0
                foreach entry $group { set sx [expr {$sx + [lindex $entry 1]}]; set sy [expr {$sy + [lindex $entry 2]}] }
                list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
            }
        }]
    }

    # Oversized clusters are split along their longer side
    set clusters {}
    foreach group $members {
        if {![llength $group]} continue
        set pending [list $group]
        while {[llength $pending]} {
            set pending [lassign $pending group]
            if {[llength $group] <= $size} { lappend clusters $group; continue }
            set xs [lmap entry $group { lindex $entry 1 }]
            set ys [lmap entry $group { lindex $entry 2 }]
            set index [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
            set sorted [lsort -real -index $index $group]
            set half [expr {[llength $sorted] / 2}]
            lappend pending [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
        }
    }
    return $clusters
}

proc reset_centre {entries} {
    set sx 0.0; set sy 0.0
    foreach entry $entries { set sx [expr {$sx + [lindex $entry 1]}]; set sy [expr {$sy + [lindex $entry 2]}] }
    list [expr {$sx / [llength $entries]}] [expr {$sy / [llength $entries]}]
}

# ===================================================================
# Floorplan regions
# ===================================================================
# Columns are the gaps between the north macros, rows the middle of the
# north strip, the channel and the south strip, as for the clock tree.
proc reset_floorplan {} {
    global reset_columns reset_rows reset_bands
    set block [ord::get_db_block]
    set north {}
    set south {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set entry [list [reset_um [$box xMin]] [reset_um [$box yMin]] [reset_um [$box xMax]] [reset_um [$box yMax]]]
        if {[string match u_bank* [$inst getName]]} { lappend north $entry } else { lappend south $entry }
    }
    set north [lsort -real -index 0 $north]
    set south [lsort -real -index 0 $south]
    set reset_columns {}
    foreach left [lrange $north 0 end-1] right [lrange $north 1 end] {
        lappend reset_columns [expr {([lindex $left 2] + [lindex $right 0]) / 2.0}]
    }
    set core [$block getCoreArea]
    set core_y0 [reset_um [$core yMin]]
    set core_y1 [reset_um [$core yMax]]
    set reset_bands [list [lindex $north 0 1] [lindex $north 0 3] [lindex $south 0 1] [lindex $south 0 3]]
    lassign $reset_bands north_bottom north_top south_bottom south_top
    set reset_rows [dict create \
        north   [expr {($north_top + $core_y1) / 2.0}] \
        channel [expr {($north_bottom + $south_top) / 2.0}] \
        south   [expr {($core_y0 + $south_bottom) / 2.0}]]
    set regions {}
    foreach column [lsort -integer [lsearch -all $reset_columns *]] {
        foreach row {north channel south} {
            dict set regions [list $column $row] [list [lindex $reset_columns $column] [dict get $reset_rows $row]]
        }
    }
    return [dict create regions $regions \
        hub [list [lindex $reset_columns [expr {[llength $reset_columns] / 2}]] [dict get $reset_rows channel]]]
}

proc reset_region_of {x y} {
    global reset_columns reset_bands
    lassign $reset_bands north_bottom north_top south_bottom south_top
    set row channel
    if {$y > ($north_top + $north_bottom) / 2.0} { set row north }
    if {$y < ($south_top + $south_bottom) / 2.0} { set row south }
    set best 0
    set distance 1e18
    foreach column $reset_columns index [lsearch -all $reset_columns *] {
        if {abs($x - $column) < $distance} { set distance [expr {abs($x - $column)}]; set best $index }
    }
    list $best $row
}

# ===================================================================
# Tree
# ===================================================================
# Every sink lies the same number of buffers from the root: a trunk
# along the channel to the middle column, one driver for each column,
# one for each row of the column (north strip, channel, south strip),
# a region driver and a leaf buffer for each cluster of sinks.
proc build_reset_tree {prefix root regions trunk_stages options} {
    set block [ord::get_db_block]
    set leaf_size  [dict get $options leaf_size]
    set leaf_cell  [dict get $options leaf_cell]
    set drive_cell [dict get $options drive_cell]
    set sinks [lmap iterm [$root getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    set driver [lindex [lmap iterm [$root getITerms] { if {[$iterm isOutputSignal]} { $iterm getInst } else continue }] 0]
    lassign [$driver getLocation] x y
    set x [reset_um $x]
    set y [reset_um $y]

    # Small trees: a line of drivers from the source to the sinks, then
    # one leaf buffer, or leaves under a last driver
    if {![llength $regions]} {
        set clusters [reset_clusters $sinks $leaf_size]
        set all {}
        foreach cluster $clusters { set all [concat $all $cluster] }
        lassign [reset_centre $all] cx cy
        set stages [expr {int(ceil((abs($cx - $x) + abs($cy - $y)) / [dict get $options step]))}]
        if {[llength $clusters] > 1} { set stages [expr {max($stages, 1)}] }
        set net $root
        for {set stage 0} {$stage < $stages} {incr stage} {
            set sx [expr {$x + ($cx - $x) * ($stage + 1) / double($stages + 1)}]
            set sy [expr {$y + ($cy - $y) * ($stage + 1) / double($stages + 1)}]
            set net [reset_cell ${prefix}_trunk_[expr {$stage + 1}] $drive_cell $sx $sy $net]
        }
        set leaves 0
        foreach cluster $clusters {
            lassign [reset_centre $cluster] lx ly
            set leaf [reset_cell ${prefix}_leaf_$leaves $leaf_cell $lx $ly $net]
            foreach entry $cluster { [lindex $entry 0] disconnect; [lindex $entry 0] connect $leaf }
            incr leaves
        }
        return [list [expr {$stages + $leaves}] [expr {$stages + 1}]]
    }

    # Trunk from the source to the hub
    lassign [dict get $options hub] hub_x hub_y
    set net $root
    for {set stage 0} {$stage < $trunk_stages} {incr stage} {
        set sx [expr {$x + ($hub_x - $x) * $stage / double($trunk_stages)}]
        set sy [expr {$y + ($hub_y - $y) * $stage / double($trunk_stages)}]
        set net [reset_cell ${prefix}_trunk_[expr {$stage + 1}] $drive_cell $sx $sy $net]
    }
    set trunk_net $net
    set buffers $trunk_stages

    # Sinks by region, each region a column and row
    set by_region {}
    foreach sink $sinks {
        lassign [reset_position $sink] sx sy
        dict lappend by_region [{*}[dict get $options region_of] $sx $sy] $sink
    }
    set column_nets {}
    dict for {region members} $by_region {
        lassign $region column row
        lassign [dict get $regions $region] rx ry
        if {![dict exists $column_nets $column]} {
            dict set column_nets $column [reset_cell ${prefix}_column_$column $drive_cell $rx $hub_y $trunk_net]
            incr buffers
        }
        set row_net [reset_cell ${prefix}_row_${column}_$row $drive_cell $rx $ry [dict get $column_nets $column]]
        incr buffers
        set leaves 0
        foreach cluster [reset_clusters $members $leaf_size] {
            lassign [reset_centre $cluster] cx cy
            set leaf [reset_cell ${prefix}_leaf_${column}_${row}_$leaves $leaf_cell $cx $cy $row_net]
            foreach entry $cluster { [lindex $entry 0] disconnect; [lindex $entry 0] connect $leaf }
            incr leaves
            incr buffers
        }
    }
    return [list $buffers [expr {$trunk_stages + 3}]]
}

# Cells and nets of the trees stay as built, so that repair neither
# rebuffers nor resizes them
proc hold_reset_tree {prefix} {
    set held 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ${prefix}_* [$inst getName]]} continue
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { $net setDoNotTouch 1; incr held }
        }
    }
    return $held
}
