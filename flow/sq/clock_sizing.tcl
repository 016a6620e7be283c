# ===================================================================
# clock_sizing.tcl : clock drivers sized up for slew
# ===================================================================

# Clock buffers and gate copies whose net reaches a load over the bound
# by estimate take the next size up, a few rounds, so that the routed
# tree keeps under the square's slew target. Hand cells are already the
# largest size.
set sizing_families {
    {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
    {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
}

proc size_clock_drivers {bound estimate {rounds 3}} {
    global sizing_families
    set sized 0
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics $estimate
        set moves {}
        foreach inst [[ord::get_db_block] getInsts] {
            set master [[$inst getMaster] getName]
            set next ""
            foreach family $sizing_families {
                set index [lsearch -exact $family $master]
                if {$index >= 0 && $index < [llength $family] - 1} { set next [lindex $family [expr {$index + 1}]] }
            }
            if {$next eq ""} continue
            set output [$inst findITerm [expr {[string match *sdlclkp* $master] ? "GCLK" : "X"}]]
            set net [$output getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
            set worst 0.0
            foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
                if {[get_property $pin direction] ne "input"} continue
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
            if {$worst > $bound} { lappend moves [list [$inst getName] $next $worst] }
        }
        if {![llength $moves]} break
        foreach move $moves {
            lassign $move name next worst
            replace_cell [get_cells $name] $next
            puts [format "clock sizing: %s to %s, %.3f ns at a load" $name [regsub {^sky130_fd_sc_hd__} $next {}] $worst]
            incr sized
        }
    }
    puts "clock sizing: $sized cells sized up"
    return $sized
}
