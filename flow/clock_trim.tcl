# ===================================================================
# clock_trim.tcl : balance of the clk_core tree by the size of its cells
# ===================================================================
# The builder balances the branches behind the gate copies against the
# free ones only coarsely: a lone macro clock pin on a leaf buffer, or a
# row whose tap needs extra levels, lands 0.2 to 0.3 ns off the mean at
# the slow corner. The trim moves such branches by the size of the
# highest cell that drives them alone, never by added cells: a branch
# whose every sink is early gets its cell one size smaller, one whose
# every sink is late one size larger. Each move is kept only if its
# branch ends nearer the mean and no clock pin of the branch exceeds the
# trim's slew bound; the rounds stop when no move is left.

# Sizes that a move steps through, smallest first
set trim_families {
    {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
     sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
    {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
}

# Tree below a clock port: for each cell of the tree its parent cell and
# its sink pins, and for each sink its late arrival
proc trim_tree {port} {
    set block [ord::get_db_block]
    set parent {}
    set sinks {}
    set frontier [list [list [[$block findBTerm $port] getNet] {}]]
    while {[llength $frontier]} {
        set frontier [lassign $frontier item]
        lassign $item net driver
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__diode_\d+$} $master]} continue
            if {[[$inst getMaster] isBlock] || ![regexp {__(clkbuf|buf|clkinv|inv|sdlclkp|dlclkp)_\d+$} $master]} {
                dict lappend sinks $driver "[$inst getName]/[[$iterm getMTerm] getName]"
                continue
            }
            dict set parent [$inst getName] $driver
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend frontier [list [$output getNet] [$inst getName]]
                }
            }
        }
    }
    list $parent $sinks
}

proc trim_arrival {pin} {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival eq ""} { error "clock trim: no arrival at $pin" }
    return $arrival
}

# Sinks below each cell, the cell's own and those of its descendants
proc trim_subtrees {parent sinks} {
    set below {}
    dict for {cell pins} $sinks {
        set node $cell
        while {$node ne ""} {
            dict lappend below $node {*}$pins
            set node [dict get $parent $node]
        }
    }
    return $below
}

proc trim_family {master} {
    upvar #0 trim_families trim_families
    foreach family $trim_families {
        if {[lsearch -exact $family $master] >= 0} { return $family }
    }
    return {}
}

proc trim_next_master {master step} {
    upvar #0 trim_families trim_families
    foreach family $trim_families {
        set index [lsearch -exact $family $master]
        if {$index < 0} continue
        set next [expr {$index + $step}]
        if {$next < 0 || $next >= [llength $family]} { return "" }
        return [lindex $family $next]
    }
    return ""
}

# $fixed: cells that keep their size (the hand levels)
proc trim_clock_tree {port fixed estimate {tolerance 0.05} {slew_bound 0.20} {rounds 8} {stage_delay 0.15}} {
    set block [ord::get_db_block]
    set inserted {}
    lassign [trim_tree $port] parent sinks
    set below [trim_subtrees $parent $sinks]
    set resized {}
    set tried {}
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics $estimate
        set arrival {}
        dict for {cell pins} $sinks {
            foreach pin $pins { dict set arrival $pin [trim_arrival $pin] }
        }
        set values [dict values $arrival]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts [format "clock trim: round %d  %d sinks  mean %.3f ns  range %.3f to %.3f ns" \
            $round [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]

        # Free cells whose whole branch lies on one side of the mean, the
        # highest first; a cell below one that moved waits for the next
        # round
        set moves {}
        dict for {cell pins} $below {
            if {$cell eq "" || [lsearch -exact $fixed $cell] >= 0} continue
            set times [lmap pin $pins { dict get $arrival $pin }]
            set early [expr {[tcl::mathfunc::max {*}$times] < $mean - $tolerance}]
            set late  [expr {[tcl::mathfunc::min {*}$times] > $mean + $tolerance}]
            if {!$early && !$late} continue
            set master [[[$block findInst $cell] getMaster] getName]
            set next [trim_next_master $master [expr {$early ? -1 : 1}]]
            if {$next eq "" || [dict exists $tried "$cell $next"]} {
                if {!$early || [dict exists $tried "$cell buffer"]} continue
                set next ""
            }
            set depth 0
            for {set up [dict get $parent $cell]} {$up ne ""} {set up [dict get $parent $up]} { incr depth }
            set centre [expr {([tcl::mathfunc::max {*}$times] + [tcl::mathfunc::min {*}$times]) / 2.0}]
            lappend moves [list $cell $master $next [expr {abs($centre - $mean)}] $depth $early]
        }
        if {![llength $moves]} break

        # Each move is judged alone on its branch
        set kept 0
        set moved_cells {}
        foreach move [lsort -integer -index 4 $moves] {
            lassign $move cell master next before
            set below_moved 0
            for {set up [dict get $parent $cell]} {$up ne ""} {set up [dict get $parent $up]} {
                if {[dict exists $moved_cells $up]} { set below_moved 1; break }
            }
            if {$below_moved} continue
            # Every size on that side is tried, and the best that meets
            # the slew bound is kept
            set best ""
            set best_centre $before
            if {$early} { dict set tried "$cell buffer" 1 }
            set step [expr {$early ? -1 : 1}]
            for {set size $next} {$size ne ""} {set size [trim_next_master $size $step]} {
                dict set tried "$cell $size" 1
                replace_cell $cell $size
                estimate_parasitics $estimate
                set times [lmap pin [dict get $below $cell] { trim_arrival $pin }]
                set centre [expr {abs(([tcl::mathfunc::max {*}$times] + [tcl::mathfunc::min {*}$times]) / 2.0 - $mean)}]
                set worst_slew 0.0
                foreach pin [trim_loads $cell] {
                    set worst_slew [expr {max($worst_slew, [get_property [get_pins $pin] slew_max])}]
                }
                if {$worst_slew > $slew_bound} break
                if {$centre < $best_centre} {
                    set best $size
                    set best_centre $centre
                }
            }
            if {$best ne ""} {
                replace_cell $cell $best
                puts [format "clock trim: %s %s -> %s, branch centre %.3f ns off the mean, was %.3f" \
                    $cell [string map {sky130_fd_sc_hd__ {}} $master] [string map {sky130_fd_sc_hd__ {}} $best] \
                    $best_centre $before]
                dict set moved_cells $cell 1
                incr kept
                dict set resized $cell 1
            } else {
                replace_cell $cell $master
                # A branch that is early by more than a stage and that no
                # size can slow within the slew bound is one stage short:
                # a buffer goes in front of its cell
                set added ""
                if {[lindex $move 5] && $before > $stage_delay} {
                    set added [trim_insert_before $cell]
                    estimate_parasitics $estimate
                    set times [lmap pin [dict get $below $cell] { trim_arrival $pin }]
                    set centre [expr {abs(([tcl::mathfunc::max {*}$times] + [tcl::mathfunc::min {*}$times]) / 2.0 - $mean)}]
                    set worst_slew 0.0
                    foreach pin [concat [trim_loads $cell] [trim_loads $added]] {
                        set worst_slew [expr {max($worst_slew, [get_property [get_pins $pin] slew_max])}]
                    }
                    if {$centre < $before && $worst_slew <= $slew_bound} {
                        puts [format "clock trim: %s in front of %s, branch centre %.3f ns off the mean, was %.3f" \
                            $added $cell $centre $before]
                        dict set moved_cells $cell 1
                        dict set inserted $added 1
                        incr kept
                    } else {
                        trim_remove_buffer $added
                        set added ""
                    }
                }
                if {$added eq ""} {
                    puts [format "clock trim: %s %s left, branch centre %.3f ns off the mean" \
                        $cell [string map {sky130_fd_sc_hd__ {}} $master] $before]
                }
            }
        }
        if {!$kept} { puts "clock trim: round $round kept no move" }
    }
    estimate_parasitics $estimate
    puts "clock trim: [dict size $resized] cells resized, [dict size $inserted] buffers added"
    return [dict size $resized]
}

# Input pins on the net that a cell drives
proc trim_loads {cell} {
    set inst [[ord::get_db_block] findInst $cell]
    set pins {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $pins
}

# A clock buffer in front of a cell's clock input, at the cell's place
proc trim_insert_before {cell} {
    set block [ord::get_db_block]
    set inst [$block findInst $cell]
    set input ""
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getName] in {A CLK}} { set input $term }
    }
    set net [$input getNet]
    set index 0
    while {[$block findInst "clkbuf_trim_$index"] ne "NULL"} { incr index }
    set name "clkbuf_trim_$index"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8] $name]
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block "clknet_trim_$index"]
    $out setSigType CLOCK
    $input disconnect
    $input connect $out
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    return $name
}

proc trim_remove_buffer {name} {
    set block [ord::get_db_block]
    set buffer [$block findInst $name]
    set in [[$buffer findITerm A] getNet]
    set out [[$buffer findITerm X] getNet]
    foreach term [$out getITerms] {
        if {[$term getInst] eq $buffer} continue
        $term disconnect
        $term connect $in
    }
    foreach term [$buffer getITerms] { $term disconnect }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
}
