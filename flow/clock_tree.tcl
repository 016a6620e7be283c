# ===================================================================
# clock_tree.tcl : trunk, column, row and tap levels of the clock trees
# ===================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set tree_buffer  sky130_fd_sc_hd__clkbuf_16
set trunk_step   1100.0
set column_step  450.0
set row_step     900.0

# The long tree nets keep twice the usual spacing on met3 and met4, which
# cuts their coupling capacitance and so the slew at the far end.
create_ndr -name clock_trunk -spacing {met3 0.7 met4 0.7} -width {met3 0.3 met4 0.3}

proc um {value} { expr {$value / double([[ord::get_db_block] getDefUnits])} }
proc dbu {value} { expr {int(round($value * [[ord::get_db_block] getDefUnits]))} }

# ===================================================================
# Floorplan positions
# ===================================================================
# Columns stand in the gaps between the macros, where the tree reaches
# the outer strips. Rows are the middle of the north strip, the central
# channel and the south strip.
set north_macros {}
set south_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[string match u_bank* [$inst getName]]} { lappend north_macros $inst } else { lappend south_macros $inst }
}
proc boxes_of {insts} {
    lsort -real -index 0 [lmap inst $insts {
        set box [$inst getBBox]
        list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
    }]
}
set north_boxes [boxes_of $north_macros]
set south_boxes [boxes_of $south_macros]
set columns {}
foreach left [lrange $north_boxes 0 end-1] right [lrange $north_boxes 1 end] {
    lappend columns [expr {([lindex $left 2] + [lindex $right 0]) / 2.0}]
}
set core [$block getCoreArea]
set core_y0   [um [$core yMin]]
set core_y1   [um [$core yMax]]
set north_top [lindex $north_boxes 0 3]
set north_bottom [lindex $north_boxes 0 1]
set south_top [lindex $south_boxes 0 3]
set south_bottom [lindex $south_boxes 0 1]
set rows [dict create \
    north   [expr {($north_top + $core_y1) / 2.0}] \
    channel [expr {($north_bottom + $south_top) / 2.0}] \
    south   [expr {($core_y0 + $south_bottom) / 2.0}]]
set hub_x [lindex $columns [expr {[llength $columns] / 2}]]

# Row of a sink: the outer strips take the outer half of each macro band
proc row_of {y} {
    upvar #0 north_top north_top north_bottom north_bottom south_top south_top south_bottom south_bottom
    if {$y > ($north_top + $north_bottom) / 2.0} { return north }
    if {$y < ($south_top + $south_bottom) / 2.0} { return south }
    return channel
}

proc column_of {x} {
    upvar #0 columns columns
    set best 0
    set distance 1e12
    foreach column $columns {
        if {abs($x - $column) < $distance} {
            set distance [expr {abs($x - $column)}]
            set best $column
        }
    }
    lsearch $columns $best
}

# ===================================================================
# Tree cells
# ===================================================================
proc tree_cell {name master x y input_net} {
    set block [ord::get_db_block]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $cell setLocation [dbu $x] [dbu $y]
    $cell setPlacementStatus PLACED
    set input [lindex [lmap term [$cell getITerms] { if {[$term isInputSignal]} { set term } else continue }] 0]
    $input connect $input_net
    set output_net [odb::dbNet_create $block "${name}_out"]
    [$cell findITerm X] connect $output_net
    $output_net setSigType CLOCK
    assign_ndr -ndr clock_trunk -net [$output_net getName]
    return $output_net
}

# Drivers along a line, each at the start of its stretch of wire. The
# returned net ends at the far point.
proc tree_line {prefix net x0 y0 x1 y1 step {least 1}} {
    upvar #0 tree_buffer tree_buffer
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set stages [expr {max($least, int(ceil($length / $step)))}]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set x [expr {$x0 + ($x1 - $x0) * $stage / double($stages)}]
        set y [expr {$y0 + ($y1 - $y0) * $stage / double($stages)}]
        set name [expr {$stages == 1 ? $prefix : "${prefix}_[expr {$stage + 1}]"}]
        set net [tree_cell $name $tree_buffer $x $y $net]
    }
    return $net
}

# Position of a sink pin
proc sink_position {term} {
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$term getBBox]
        return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    lassign [$inst getLocation] x y
    list [um $x] [um $y]
}

proc is_clock_gate {inst} { string match *dlclkp* [[$inst getMaster] getName] }

# ===================================================================
# clk_core: trunk, columns, rows and taps
# ===================================================================
# The trunk runs from the west pin along the channel to the middle gap.
# Each column gets two drivers from the hub, each row one driver in the
# column, so that every tap lies the same number of cells from the pin.
# The middle column's two drivers stand together at the hub.
proc port_position {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [$bterm getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set port_net [$block findNet clk_core]
set port_sinks [lmap term [$port_net getITerms] { set term }]
lassign [port_position clk_core] pin_x pin_y
set core_x0 [um [$core xMin]]
set channel_y [dict get $rows channel]

set trunk_net [tree_line clk_core_trunk $port_net [expr {$core_x0 + 5.0}] $pin_y $hub_x $channel_y $trunk_step]

# Sinks by tap
set taps {}
foreach term $port_sinks {
    lassign [sink_position $term] x y
    dict lappend taps [list [column_of $x] [row_of $y]] $term
}
set gated {}
foreach term $port_sinks {
    set inst [$term getInst]
    if {![is_clock_gate $inst]} continue
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$sink isOutputSignal]} continue
        lassign [sink_position $sink] x y
        dict lappend gated [list [column_of $x] [row_of $y]] [list $inst $sink]
    }
}

# A strip with only a few sinks of a column joins the column's channel
# tap. Its tree would otherwise be two levels shallower than the others
# and clock its registers about 0.8 ns early, which the builder does not
# pad out.
set side {0 west 1 middle 2 east}
set least_sinks 100
foreach key [lsort -unique [concat [dict keys $taps] [dict keys $gated]]] {
    lassign $key column row
    if {$row eq "channel"} continue
    set count 0
    foreach group {taps gated} {
        if {[dict exists [set $group] $key]} { incr count [llength [dict get [set $group] $key]] }
    }
    if {$count >= $least_sinks} continue
    foreach group {taps gated} {
        if {![dict exists [set $group] $key]} continue
        foreach item [dict get [set $group] $key] { dict lappend $group [list $column channel] $item }
        dict unset $group $key
    }
    puts "clock tree: [dict get $side $column] $row strip ($count sinks) joins the channel tap"
}

# Tap nets: free sinks and the gate copies' clock pins hang directly on
# the row driver, and the builder grows one tree from each tap net
# through the copies.
set tap_nets {}
set copies 0
foreach column [lsort -integer -unique [lmap key [concat [dict keys $taps] [dict keys $gated]] { lindex $key 0 }]] {
    set column_x [lindex $columns $column]
    set column_name [dict get $side $column]
    set column_net [tree_line clk_core_column_$column_name $trunk_net $hub_x $channel_y $column_x $channel_y $column_step 2]
    foreach row {north channel south} {
        set key [list $column $row]
        if {![dict exists $taps $key] && ![dict exists $gated $key]} continue
        set row_y [dict get $rows $row]
        set tap_net [tree_line clk_core_row_${column_name}_$row $column_net $column_x $channel_y $column_x $row_y $row_step]
        lappend tap_nets [$tap_net getName]

        # Free registers and macros
        if {[dict exists $taps $key]} {
            foreach term [dict get $taps $key] {
                if {[is_clock_gate [$term getInst]]} continue
                $term disconnect
                $term connect $tap_net
            }
        }

        # Gated registers behind a copy of their gate at the tap
        if {![dict exists $gated $key]} continue
        set by_gate {}
        foreach pair [dict get $gated $key] {
            dict lappend by_gate [[lindex $pair 0] getName] [lindex $pair 1]
        }
        dict for {gate_name sinks} $by_gate {
            set gate [$block findInst $gate_name]
            set copy [odb::dbInst_create $block [$gate getMaster] "${gate_name}_${column_name}_$row"]
            foreach pin {GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$copy findITerm CLK] connect $tap_net
            set gated_net [odb::dbNet_create $block "${gate_name}_${column_name}_${row}_gclk"]
            $gated_net setSigType CLOCK
            [$copy findITerm GCLK] connect $gated_net
            foreach sink $sinks {
                $sink disconnect
                $sink connect $gated_net
            }
            $copy setLocation [dbu $column_x] [dbu $row_y]
            $copy setPlacementStatus PLACED
            incr copies
        }
    }
}

# The original gates now drive nothing
foreach term $port_sinks {
    set inst [$term getInst]
    if {![is_clock_gate $inst]} continue
    set gclk [[$inst findITerm GCLK] getNet]
    foreach term [$inst getITerms] { $term disconnect }
    odb::dbInst_destroy $inst
    if {![llength [$gclk getITerms]]} { odb::dbNet_destroy $gclk }
}
puts "clock tree: [llength $tap_nets] taps of clk_core, $copies gate copies"

# ===================================================================
# clk_fe: trunk to the middle of its registers
# ===================================================================
# One tap there drives the whole local tree, which the builder grows
# from the tap net alone.
set port_net [$block findNet clk_fe]
set sinks [lmap term [$port_net getITerms] { set term }]
set sum_x 0.0
set sum_y 0.0
foreach term $sinks {
    lassign [sink_position $term] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set fe_x [expr {$sum_x / [llength $sinks]}]
set fe_y [expr {$sum_y / [llength $sinks]}]
lassign [port_position clk_fe] pin_x pin_y
set fe_net [tree_line clk_fe_trunk $port_net [expr {$core_x0 + 5.0}] $pin_y $fe_x $fe_y $trunk_step]
set fe_tap_net [tree_cell clk_fe_tap $tree_buffer $fe_x $fe_y $fe_net]
foreach term $sinks {
    $term disconnect
    $term connect $fe_tap_net
}
detailed_placement

# ===================================================================
# Hand cells
# ===================================================================
# The builder's clk_core call starts at the clock pins, so the hand
# levels are kept as they stand and the nets into them are left out of
# its trees.
set hand_cells {}
set hand_nets {}
foreach inst [$block getInsts] {
    if {![regexp {^clk_(core|fe)_(trunk|column|row|tap)} [$inst getName]]} continue
    lappend hand_cells [$inst getName]
    set input [lindex [lmap term [$inst getITerms] { if {[$term isInputSignal]} { set term } else continue }] 0]
    lappend hand_nets [[$input getNet] getName]
}
set_dont_touch [get_cells $hand_cells]
set_cts_config -skip_nets [lsort -unique $hand_nets]
