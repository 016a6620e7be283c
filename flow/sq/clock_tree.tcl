# ===================================================================
# clock_tree.tcl : trunk, spines, band and tap levels of the square
# ===================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Every hand line is cut into stages of at most 450 um, which keeps the
# slew of its wire under the tree's target at the slow corner.
set tree_buffer  sky130_fd_sc_hd__clkbuf_16
set trunk_step   450.0
set column_step  450.0
set row_step     450.0
set line_stages  3

create_ndr -name clock_trunk -spacing {met3 0.7 met4 0.7} -width {met3 0.3 met4 0.3}

proc um {value} { expr {$value / double([[ord::get_db_block] getDefUnits])} }
proc dbu {value} { expr {int(round($value * [[ord::get_db_block] getDefUnits]))} }

# ===================================================================
# Floorplan positions
# ===================================================================
# Spines stand in the end columns and the middle gap; each band of a
# spine (south strip, channel A, middle strip, channel B, north strip)
# gets a tap.
set plan [sq_floorplan]
set columns $sq_columns
set rows [dict get $plan taps]
set side {0 west 1 middle 2 east}
lassign [dict get $plan hub] hub_x middle_y
set core [$block getCoreArea]

proc row_of {y} { sq_band_of $y }
proc column_of {x} { sq_column_of $x }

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
# clk_core: trunk, spines and taps
# ===================================================================
# The trunk runs from the west pin along the middle strip to the middle
# gap. Each spine gets three drivers from the hub along the strip, each
# band three along the spine, so that every tap lies the same number of
# cells from the pin. Drivers of a short line stand together.
proc port_position {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [$bterm getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set port_net [$block findNet clk_core]
set port_sinks [lmap term [$port_net getITerms] { set term }]
lassign [port_position clk_core] pin_x pin_y
set core_x0 [um [$core xMin]]

set trunk_net [tree_line clk_core_trunk $port_net [expr {$core_x0 + 5.0}] $pin_y $hub_x $middle_y $trunk_step]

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

# An outer strip with only a few sinks of a spine joins the spine's
# channel tap, so that no tap drives a small tree two levels shallower
# than the others. The channels keep their own taps: joined to the
# middle strip, a gate copy there reaches across a macro row and its
# builder nets run over the slew target.
set least_sinks 100
foreach {row inner} {south channel_a north channel_b} {
    foreach column {0 1 2} {
        set key [list $column $row]
        set count 0
        foreach group {taps gated} {
            if {[dict exists [set $group] $key]} { incr count [llength [dict get [set $group] $key]] }
        }
        if {!$count || $count >= $least_sinks} continue
        foreach group {taps gated} {
            if {![dict exists [set $group] $key]} continue
            foreach item [dict get [set $group] $key] { dict lappend $group [list $column $inner] $item }
            dict unset $group $key
        }
        puts "clock tree: [dict get $side $column] $row ($count sinks) joins the $inner tap"
    }
}

# Tap nets: free sinks and the gate copies' clock pins hang directly on
# the row driver, and the builder grows one tree from each tap net
# through the copies.
set tap_nets {}
set copies 0
foreach column [lsort -integer -unique [lmap key [concat [dict keys $taps] [dict keys $gated]] { lindex $key 0 }]] {
    set column_x [lindex $columns $column]
    set column_name [dict get $side $column]
    set column_net [tree_line clk_core_column_$column_name $trunk_net $hub_x $middle_y $column_x $middle_y $column_step $line_stages]
    foreach row {south channel_a middle channel_b north} {
        set key [list $column $row]
        if {![dict exists $taps $key] && ![dict exists $gated $key]} continue
        set row_y [dict get $rows $row]
        set tap_net [tree_line clk_core_row_${column_name}_$row $column_net $column_x $middle_y $column_x $row_y $row_step $line_stages]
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
# from the tap net alone. The trunk runs down the west edge and east
# along the south strip, since a straight line to the tap would cross
# the input buffers, and a driver placed over a macro is moved far off
# its line.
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
set fe_net [tree_line clk_fe_trunk_west $port_net [expr {$core_x0 + 5.0}] $pin_y [expr {$core_x0 + 5.0}] $fe_y $trunk_step]
set fe_net [tree_line clk_fe_trunk_south $fe_net [expr {$core_x0 + 5.0}] $fe_y $fe_x $fe_y $trunk_step]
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
