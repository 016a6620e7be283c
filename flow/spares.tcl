# ===================================================================
# spares.tcl : spare cell clusters for metal-only changes
# ===================================================================

# One cluster: a tie cell whose low output holds every spare input
set spare_mix {
    sky130_fd_sc_hd__inv_2      2
    sky130_fd_sc_hd__nand2_2    2
    sky130_fd_sc_hd__nor2_2     2
    sky130_fd_sc_hd__a21oi_2    1
    sky130_fd_sc_hd__a22o_2     1
    sky130_fd_sc_hd__mux2_2     1
    sky130_fd_sc_hd__sdfxtp_1   2
}

# One cluster at x y: the tie cell, then the spares to its east
proc spare_cluster {cluster x y listing} {
    global spare_mix
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDefUnits]
    set name spare_$cluster
    set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] ${name}_tie]
    $tie setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $tie setPlacementStatus PLACED
    set low [odb::dbNet_create $block ${name}_tie_lo]
    [$tie findITerm LO] connect $low
    puts $listing "[$tie getName]\tsky130_fd_sc_hd__conb_1\t$cluster"
    set cells 1
    set offset 3.0
    set held {}
    foreach {master count} $spare_mix {
        for {set copy 0} {$copy < $count} {incr copy} {
            set cell_name ${name}_[regsub {^sky130_fd_sc_hd__} $master {}]_$copy
            set inst [odb::dbInst_create $block [$db findMaster $master] $cell_name]
            $inst setLocation [expr {int(($x + $offset) * $dbu)}] [expr {int($y * $dbu)}]
            $inst setPlacementStatus PLACED
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $low }
            }
            if {![[$inst getMaster] isSequential]} { lappend held $inst }
            set offset [expr {$offset + [[$inst getMaster] getWidth] / double($dbu) + 0.46}]
            puts $listing "$cell_name\t$master\t$cluster"
            incr cells
        }
    }
    $low setDoNotTouch 1
    $tie setDoNotTouch 1
    foreach inst $held { $inst setDoNotTouch 1 }
    return $cells
}

# Clusters stand along the north strip, the channel and the south
# strip, evenly over the length of the macro rows, where the logic is.
# The gates are dont_touch, so that repair neither sizes nor removes
# them. The flops stay free, because a dont_touch flop stops the tree
# builder; their clock pin is tied like every other input, so no tree
# reaches them.
proc insert_spares {columns rows list_file} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDefUnits]
    set x0 1e12
    set x1 -1e12
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin] / double($dbu))}]
        set x1 [expr {max($x1, [$box xMax] / double($dbu))}]
    }
    set listing [open $list_file w]
    puts $listing "# Spare cells written by flow/spares.tcl at placement"
    puts $listing "# instance\tmaster\tcluster"
    set cluster 0
    set cells 0
    foreach row_y $rows {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$x0 + ($x1 - $x0) * ($column + 0.5) / $columns}]
            set cells [expr {$cells + [spare_cluster $cluster $x $row_y $listing]}]
            incr cluster
        }
    }
    close $listing
    puts "spares: $cells cells in $cluster clusters"
    return $cluster
}

# Functional changes land mostly in the control units, so each of them
# gets clusters of its own at the middle of its placed cells, one to the
# west and one to the east, appended to the list.
proc insert_unit_spares {units per_unit first list_file} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set listing [open $list_file a]
    set cluster $first
    set cells 0
    foreach unit $units {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach inst [$block getInsts] {
            if {![string match $unit.* [$inst getName]]} continue
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {!$count} { error "spares: no placed cell of $unit" }
        set center_x [expr {$sum_x / $count / $dbu}]
        set center_y [expr {$sum_y / $count / $dbu}]
        for {set copy 0} {$copy < $per_unit} {incr copy} {
            set side [expr {($copy % 2) ? 1 : -1}]
            set step [expr {($copy / 2 + 1) * 30.0}]
            set x [expr {$center_x + $side * $step}]
            set y [expr {$center_y + ($copy / 2) * 10.0}]
            set cells [expr {$cells + [spare_cluster $cluster $x $y $listing]}]
            incr cluster
        }
    }
    close $listing
    puts "spares: $cells cells in [expr {$cluster - $first}] clusters beside [join $units {, }]"
    return $cluster
}

# Spares are legalized with the rest and then fixed
proc fix_spares {} {
    set fixed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus FIRM; incr fixed }
    }
    return $fixed
}
