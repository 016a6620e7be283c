# ===================================================================
# synchronizers.tcl : synchronizer stages placed together and held
# ===================================================================

proc sync_um {value} { expr {$value / double([[ord::get_db_block] getDefUnits])} }
proc sync_dbu {value} { expr {int(round($value * [[ord::get_db_block] getDefUnits]))} }
proc sync_plain {name} { string map {\\ {}} $name }

# Synchronizer instances of the RTL, as scripts/sync_list.py lists them
proc sync_read_list {path} {
    set entries {}
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign [split $line \t] instance module clock stages width kind source
        lappend entries [dict create instance $instance module $module clock $clock \
            stages $stages width $width kind $kind source $source]
    }
    close $channel
    if {![llength $entries]} { error "synchronizers: $path lists none" }
    return $entries
}

proc sync_driver {net} {
    if {$net eq "NULL"} { return NULL }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# Stages of one synchronizer, as one chain of flops per bit from the
# first stage to the last, found by the D connections between the flops
# of the instance
proc sync_chains {entry} {
    set block [ord::get_db_block]
    set prefix "[dict get $entry instance]."
    set members {}
    foreach inst [$block getInsts] {
        if {[string first $prefix [sync_plain [$inst getName]]] != 0} continue
        if {![[$inst getMaster] isSequential]} continue
        dict set members [$inst getName] $inst
    }
    set next {}
    set firsts {}
    dict for {name flop} $members {
        set driver [sync_driver [[$flop findITerm D] getNet]]
        if {$driver ne "NULL" && [dict exists $members [$driver getName]]} {
            dict set next [$driver getName] $flop
        } else {
            lappend firsts $flop
        }
    }
    set chains {}
    foreach flop $firsts {
        set chain [list $flop]
        while {[dict exists $next [[lindex $chain end] getName]]} {
            lappend chain [dict get $next [[lindex $chain end] getName]]
        }
        lappend chains $chain
    }
    set stages [dict get $entry stages]
    if {[llength $chains] != [dict get $entry width]} {
        error "synchronizers: [dict get $entry instance] has [llength $chains] stage chains, not [dict get $entry width]"
    }
    foreach chain $chains {
        if {[llength $chain] != $stages} {
            error "synchronizers: [dict get $entry instance] has a chain of [llength $chain] stages, not $stages"
        }
    }
    lsort -command sync_compare_chains $chains
}

proc sync_compare_chains {a b} {
    string compare [[lindex $a 0] getName] [[lindex $b 0] getName]
}

# Net that the first stage samples: D of a data synchronizer, the reset
# pin of a reset synchronizer, whose D is a constant
proc sync_input_net {entry first} {
    if {[dict get $entry module] eq "fdc_rst_sync"} {
        return [[$first findITerm RESET_B] getNet]
    }
    [$first findITerm D] getNet
}

# Buffer that buffer_ports put on an input port, or NULL
proc sync_port_buffer {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} { error "synchronizers: no port $port" }
    set loads [lmap iterm [[$bterm getNet] getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} { return $inst }
    }
    return NULL
}

proc sync_port_position {port} {
    set box [[[ord::get_db_block] findBTerm $port] getBBox]
    list [sync_um [expr {([$box xMin] + [$box xMax]) / 2}]] [sync_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ===================================================================
# Placement
# ===================================================================
# Each synchronizer's stages stand in a row, one bit a row, starting
# next to its source: the source registers, or for a pin-fed one the
# west core edge beside its pin, where the port's input buffer goes.
# The stages are put on free sites between the taps and fixed before
# the rest is legalized, so that they stay side by side; the source
# registers are fixed once legalized.
proc sync_free_x {spans x width {directions {1 -1}}} {
    set best ""
    foreach direction $directions {
        set candidate $x
        for {set step 0} {$step < 400} {incr step} {
            set free 1
            foreach span $spans {
                if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} { set free 0; break }
            }
            if {$free} {
                if {$best eq "" || abs($candidate - $x) < abs($best - $x)} { set best $candidate }
                break
            }
            incr candidate [expr {$direction * 460}]
        }
    }
    if {$best eq ""} { error "synchronizers: no free sites near $x" }
    return $best
}

proc place_synchronizers {entries} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]

    # Rows, and the spans that fixed cells take in each
    set rows {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] row_x row_y
        dict set rows $row_y [list [$row getOrient] $row_x [[$row getBBox] xMax]]
    }
    set row_ys [lsort -integer [dict keys $rows]]
    set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
    set spans {}
    set blocked {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed] && ![[$inst getMaster] isBlock] && ![string match *tapvpwrvgnd* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        foreach row_y $row_ys {
            if {$row_y >= [$box yMax] || $row_y + $row_height <= [$box yMin]} continue
            dict lappend spans $row_y [list [$box xMin] [$box xMax]]
            if {[[$inst getMaster] isBlock]} { dict lappend blocked $row_y [list [$box xMin] [$box xMax]] }
        }
    }

    # Rows that a macro splits share a height, of which the table above
    # keeps one, so the gaps between the segments and the space beyond the
    # core's ends are taken as well
    set segments {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
    }
    dict for {row_y row_segments} $segments {
        set previous [$core xMin]
        foreach segment [lsort -integer -index 0 $row_segments] {
            if {[lindex $segment 0] > $previous} { dict lappend spans $row_y [list $previous [lindex $segment 0]] }
            set previous [lindex $segment 1]
        }
        dict lappend spans $row_y [list $previous [expr {[$core xMax] + 100000}]]
        dict lappend spans $row_y [list -100000 [$core xMin]]
    }
    # Macros, the gaps between a row's segments and the space beyond the
    # core's ends, which a chain's stretch must not meet: a stage put
    # past one stands a macro's width from the stage before it
    dict for {row_y row_spans} $spans {
        foreach span $row_spans {
            if {[lindex $span 0] < [$core xMin] || [lindex $span 1] > [$core xMax]} { dict lappend blocked $row_y $span }
        }
    }
    dict for {row_y row_segments} $segments {
        set previous [$core xMin]
        foreach segment [lsort -integer -index 0 $row_segments] {
            if {[lindex $segment 0] > $previous} { dict lappend blocked $row_y [list $previous [lindex $segment 0]] }
            set previous [lindex $segment 1]
        }
        if {$previous < [$core xMax]} { dict lappend blocked $row_y [list $previous [$core xMax]] }
    }

    # A free site for one cell: the row nearest the target whose stretch
    # from x holds no other synchronizer, then the free site there
    # nearest x between the taps
    proc sync_put {inst x target length} {
        upvar 1 rows rows row_ys row_ys spans spans reserved reserved blocked blocked
        set order [lsort -integer -command [list apply {{target a b} {
            expr {abs($a - $target) - abs($b - $target)}
        }} $target] $row_ys]
        set row_y [lindex $order 0]
        # The first cell of a chain takes the nearest row whose stretch
        # from x holds no other synchronizer and meets no macro or row end
        foreach candidate [expr {$length > 0 ? [lrange $order 0 40] : {}}] {
            set clear 1
            foreach table {reserved blocked} {
                set table_spans [expr {[dict exists [set $table] $candidate] ? [dict get [set $table] $candidate] : {}}]
                foreach span $table_spans {
                    if {$x < [lindex $span 1] && $x + $length > [lindex $span 0]} { set clear 0; break }
                }
                if {!$clear} break
            }
            if {$clear} { set row_y $candidate; break }
        }
        # A row that a macro covers near x has no free site there, so the
        # next rows by distance are tried
        set width [[$inst getMaster] getWidth]
        set found 0
        foreach try_y [concat [list $row_y] [lsearch -all -inline -not -exact $order $row_y]] {
            lassign [dict get $rows $try_y] orient row_x0 row_x1
            set site_x [expr {$row_x0 + (($x - $row_x0) / 460) * 460}]
            set row_spans [expr {[dict exists $spans $try_y] ? [dict get $spans $try_y] : {}}]
            if {![catch {sync_free_x $row_spans $site_x $width [expr {$length > 0 ? {1 -1} : {1}}]} free_x]} {
                set site_x $free_x
                set row_y $try_y
                set found 1
                break
            }
        }
        if {!$found} { error "synchronizers: no free sites near $x in any row" }
        $inst setOrient $orient
        $inst setLocation $site_x $row_y
        $inst setPlacementStatus FIRM
        dict lappend spans $row_y [list $site_x [expr {$site_x + $width}]]
        dict lappend reserved $row_y [list $x [expr {$x + $length}]]
        return [list $site_x $row_y]
    }

    set reserved {}
    set pin_rows {}
    set sources {}
    set placed 0
    foreach entry $entries {
        set chains [sync_chains $entry]
        if {[dict get $entry kind] eq "pin"} {
            set port [dict get $entry source]
            lassign [sync_port_position $port] pin_x pin_y
            set used [expr {[dict exists $pin_rows $port] ? [dict get $pin_rows $port] : 0}]
            set x0 [expr {[$core xMin] + [sync_dbu 8.0]}]
            set y0 [expr {[sync_dbu $pin_y] + $used * $row_height}]
            dict set pin_rows $port [expr {$used + [llength $chains]}]
        } else {
            set sum_x 0
            set sum_y 0
            foreach chain $chains {
                set source [sync_driver [sync_input_net $entry [lindex $chain 0]]]
                if {$source eq "NULL" || ![$source isPlaced]} {
                    error "synchronizers: [dict get $entry instance] has no placed source"
                }
                lassign [$source getLocation] x y
                incr sum_x $x
                incr sum_y $y
                lappend sources $source
            }
            set x0 [expr {$sum_x / [llength $chains] + [sync_dbu 14.0]}]
            set y0 [expr {$sum_y / [llength $chains] - ([llength $chains] / 2) * $row_height}]
        }
        # Each bit: its source register (if any), then its stages, in one
        # row kept clear of the other synchronizers
        set bit 0
        foreach chain $chains {
            set target [expr {$y0 + $bit * $row_height}]
            set cells $chain
            set start $x0
            if {[dict get $entry kind] eq "register"} {
                set source [sync_driver [sync_input_net $entry [lindex $chain 0]]]
                set cells [concat [list $source] $chain]
                set start [expr {$x0 - [sync_dbu 14.0]}]
            }
            set length [expr {[llength $cells] * [sync_dbu 15.0]}]
            set previous [lindex $cells 0]
            lassign [sync_put $previous $start $target $length] x row_y
            foreach cell [lrange $cells 1 end] {
                lassign [sync_put $cell [expr {$x + [[$previous getMaster] getWidth] + 460}] $row_y 0] x row_y
                set previous $cell
            }
            incr placed [llength $chain]
            incr bit
        }
    }
    detailed_placement
    puts "synchronizers: [llength $entries] placed, $placed stages and [llength $sources] sources fixed"
}

# The input buffer of a pin-fed synchronizer's port goes beside the
# port, at the start of the synchronizer's row
proc place_port_buffers {entries} {
    set block [ord::get_db_block]
    set core_x0 [[$block getCoreArea] xMin]
    foreach entry $entries {
        if {[dict get $entry kind] ne "pin"} continue
        set buffer [sync_port_buffer [dict get $entry source]]
        if {$buffer eq "NULL"} { error "synchronizers: port [dict get $entry source] has no input buffer" }
        lassign [sync_port_position [dict get $entry source]] pin_x pin_y
        $buffer setLocation [expr {$core_x0 + [sync_dbu 2.0]}] [sync_dbu $pin_y]
        $buffer setPlacementStatus PLACED
    }
}

# ===================================================================
# Nets kept as wires
# ===================================================================
# The nets between stages and the net into each first stage stay as
# they are, so that repair puts no cell there. For a pin-fed
# synchronizer that net is the one behind the port's input buffer; until
# the port buffers exist it is the port's own net, which is released
# again for buffer_ports.
proc hold_synchronizer_nets {entries {before_ports 0}} {
    set held {}
    foreach entry $entries {
        foreach chain [sync_chains $entry] {
            set input [sync_input_net $entry [lindex $chain 0]]
            if {[dict get $entry kind] eq "pin" && !$before_ports} {
                set buffer [sync_port_buffer [dict get $entry source]]
                if {$buffer eq "NULL"} { error "synchronizers: port [dict get $entry source] has no input buffer" }
                if {[sync_driver $input] ne $buffer} {
                    error "synchronizers: [[lindex $chain 0] getName] is not fed by the input buffer of [dict get $entry source]"
                }
            }
            dict set held [$input getName] $input
            foreach flop [lrange $chain 0 end-1] {
                set net [[$flop findITerm Q] getNet]
                dict set held [$net getName] $net
            }
        }
    }
    dict for {name net} $held {
        $net setDoNotTouch 1
    }
    puts "synchronizers: [dict size $held] nets held as wires"
    dict keys $held
}

proc release_nets {names} {
    set block [ord::get_db_block]
    foreach name $names { [$block findNet $name] setDoNotTouch 0 }
}

proc release_port_nets {entries} {
    foreach entry $entries {
        if {[dict get $entry kind] ne "pin"} continue
        [[[ord::get_db_block] findBTerm [dict get $entry source]] getNet] setDoNotTouch 0
    }
}
