# ===================================================================
# bands.tcl : bands and columns of the square derivative
# ===================================================================

# Macro rows from south: input buffers (R0), tracker state (MX), banks
# 0 and 1 (R0), banks 2 and 3 (MX). The tap rows lie between and beyond
# them, the columns at the row ends and in the middle gap.
set sq_row_patterns {{u_ib*} {u_ts*} {u_bank0* u_bank1*} {u_bank2* u_bank3*}}
set sq_band_names   {south channel_a middle channel_b north}
set sq_column_names {west middle east}

proc sq_um {value} { expr {$value / double([[ord::get_db_block] getDefUnits])} }

proc sq_macro_rows {} {
    global sq_row_patterns
    set rows {}
    foreach patterns $sq_row_patterns {
        set boxes {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]]} {
                    set box [$inst getBBox]
                    lappend boxes [list [sq_um [$box xMin]] [sq_um [$box yMin]] [sq_um [$box xMax]] [sq_um [$box yMax]]]
                }
            }
        }
        if {[llength $boxes] != 2} { error "bands: expected two macros matching $patterns, found [llength $boxes]" }
        lappend rows [lsort -real -index 0 $boxes]
    }
    return $rows
}

# Tap heights, column positions and the bounds between bands
proc sq_floorplan {} {
    global sq_band_names sq_column_names sq_bounds sq_columns
    set core [[ord::get_db_block] getCoreArea]
    set core_x0 [sq_um [$core xMin]]
    set core_x1 [sq_um [$core xMax]]
    set core_y0 [sq_um [$core yMin]]
    set core_y1 [sq_um [$core yMax]]
    set rows [sq_macro_rows]

    set edges [list $core_y0]
    foreach row $rows { lappend edges [lindex $row 0 1] [lindex $row 0 3] }
    lappend edges $core_y1
    set taps {}
    set sq_bounds {}
    foreach name $sq_band_names {bottom top} $edges {
        dict set taps $name [expr {($bottom + $top) / 2.0}]
    }
    foreach row $rows { lappend sq_bounds [expr {([lindex $row 0 1] + [lindex $row 0 3]) / 2.0}] }

    set west  [lindex $rows 0 0]
    set east  [lindex $rows 0 1]
    set sq_columns [list \
        [expr {($core_x0 + [lindex $west 0]) / 2.0}] \
        [expr {([lindex $west 2] + [lindex $east 0]) / 2.0}] \
        [expr {([lindex $east 2] + $core_x1) / 2.0}]]
    set columns {}
    foreach name $sq_column_names x $sq_columns { dict set columns $name $x }
    return [dict create taps $taps columns $columns \
        hub [list [lindex $sq_columns 1] [dict get $taps middle]]]
}

# Band and column of a point, each split halfway between tap lines
proc sq_band_of {y} {
    global sq_band_names sq_bounds
    foreach bound $sq_bounds name [lrange $sq_band_names 0 end-1] {
        if {$y < $bound} { return $name }
    }
    lindex $sq_band_names end
}

proc sq_column_of {x} {
    global sq_columns
    set best 0
    foreach column $sq_columns index {0 1 2} {
        if {abs($x - $column) < abs($x - [lindex $sq_columns $best])} { set best $index }
    }
    return $best
}
