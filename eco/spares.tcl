# ===================================================================
# spares.tcl : logical patch of the stepping on the 1.1 spares
# ===================================================================
# Reconnects spare gates and existing pins of the routed 1.1 database.
# No cell is added, moved, resized or removed, and no wire is touched:
# the routing stage that follows reroutes the nets listed here.

set base_db  $::env(METAL_BASE_DB)
set out_dir  $::env(FDC_STAGE_DIR)
set spare_list $::env(METAL_SPARE_LIST)

read_db $base_db
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ===================================================================
# Procedures
# ===================================================================
proc fail {message} {
    puts "spares: $message"
    exit 1
}

# Names as the netlist prints them, without its escapes
proc inst {name} {
    set found [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$found eq "NULL"} { fail "no instance $name" }
    return $found
}

proc iterm {name pin} {
    set term [[inst $name] findITerm $pin]
    if {$term eq "NULL"} { fail "no pin $pin on $name" }
    return $term
}

proc pin_net {name pin} {
    set net [[iterm $name $pin] getNet]
    if {$net eq "NULL"} { fail "pin $name/$pin is not connected" }
    return $net
}

proc master_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [[[$term getInst] getMaster] getName] }
    }
    return ""
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    fail "net [$net getName] has no driver"
}

# Follows non-inverting buffers back to the net that feeds them
proc unbuffered {net} {
    while {[regexp {__(buf|clkbuf)_[0-9]+$} [master_of $net]]} {
        set net [[[[driver_of $net] getInst] findITerm A] getNet]
    }
    return $net
}

proc net_changed {net} {
    global changed_nets
    dict set changed_nets [$net getName] 1
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { fail "net $name exists" }
    net_changed $net
    return $net
}

proc move_pin {term net} {
    set old [$term getNet]
    if {$old ne "NULL"} { net_changed $old; $term disconnect }
    $term connect $net
    net_changed $net
}

# Centre of a list of nets' pins, in microns
proc pins_centre {nets} {
    global dbu
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach net $nets {
        foreach term [$net getITerms] {
            lassign [[$term getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count == 0} { fail "no pins to place a spare by" }
    list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]
}

# Nearest free spare of the given masters to a point. A master after the
# first stands in for it (a two-input gate as an inverter) and counts
# 50 um farther, so that it is taken only where the cluster has no cell
# of the first kind left; the two-input gates stay free for later
# steppings.
set stand_in_um 50.0

proc take_spare {masters point} {
    global spares used dbu stand_in_um
    lassign $point px py
    set best ""
    set best_cost 1e12
    set best_distance 0.0
    dict for {name entry} $spares {
        if {[dict exists $used $name]} continue
        lassign $entry master cluster
        set rank [lsearch -exact $masters $master]
        if {$rank < 0} continue
        lassign [[inst $name] getLocation] x y
        set distance [expr {abs($x / double($dbu) - $px) + abs($y / double($dbu) - $py)}]
        set cost [expr {$distance + ($rank > 0 ? $stand_in_um : 0.0)}]
        if {$cost < $best_cost} {
            set best $name
            set best_cost $cost
            set best_distance $distance
        }
    }
    if {$best eq ""} { fail "no free spare among $masters" }
    return [list $best $best_distance]
}

# One gate of the patch on the nearest free spare. pins is a list of
# input pin and net pairs; an inverter may also use a two-input gate with
# both inputs on its net.
proc spare_gate {label function pins output} {
    global spares used used_rows
    set nets [list $output]
    foreach {pin net} $pins { lappend nets $net }
    set point [pins_centre $nets]
    switch $function {
        inv    { set masters {sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nor2_2} }
        nand2  { set masters {sky130_fd_sc_hd__nand2_2} }
        nor2   { set masters {sky130_fd_sc_hd__nor2_2} }
        mux2   { set masters {sky130_fd_sc_hd__mux2_2} }
        default { fail "no spare serves $function" }
    }
    lassign [take_spare $masters $point] name distance
    dict set used $name 1
    set gate [inst $name]
    set master [[$gate getMaster] getName]
    set tie [[$gate findITerm [expr {$master eq "sky130_fd_sc_hd__mux2_2" ? "S" : "A"}]] getNet]
    if {$function eq "inv" && $master ne "sky130_fd_sc_hd__inv_2"} {
        set pins [list A [lindex $pins 1] B [lindex $pins 1]]
    }
    # Spares and their tie nets are dont_touch against repair, which
    # also stops a reconnection; both are held again afterwards.
    $gate setDoNotTouch 0
    $tie setDoNotTouch 0
    foreach {pin net} $pins { move_pin [$gate findITerm $pin] $net }
    foreach term [$gate getITerms] {
        if {[$term isInputSignal] && [$term getNet] eq $tie} { fail "$name/[[$term getMTerm] getName] left on its tie" }
    }
    set out_pin [expr {[regexp {__(inv|nand2|nor2|a21oi)_} $master] ? "Y" : "X"}]
    move_pin [$gate findITerm $out_pin] $output
    $gate setDoNotTouch 1
    $tie setDoNotTouch 1
    lassign $point px py
    lappend used_rows [format "%s\t%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f" $name $master \
        [lindex [dict get $spares $name] 1] $label $function $px $py $distance]
    return $gate
}

# ===================================================================
# Spares
# ===================================================================
set spares [dict create]
set listing [open $spare_list]
foreach line [split [read $listing] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line "\t"] name master cluster
    dict set spares $name [list $master $cluster]
}
close $listing
set used [dict create]
set used_rows {}
set changed_nets [dict create]

# ===================================================================
# C1: a packet whose a is 0 is malformed
# ===================================================================
# The parser's a check is the net that feeds u_parser._0747_/C, high when
# a exceeds 0x8000: the a31oi gives ~(z & w87 | ~w87) with z the zero
# test of a[14:0] (three nor4 outputs, z = A1 & A2 & A3) and w87 = a[15].
# With a = 0 also malformed, that pin takes z XOR a[15] instead, made of
# a nand2, an inverter, a nor2 and a mux2. The a31oi stays in place,
# unloaded.
set check   u_parser._0746_
set user    u_parser._0747_
if {[[inst $check] getMaster] ne [[ord::get_db] findMaster sky130_fd_sc_hd__a31oi_1]} {
    fail "$check is not the a31oi of the a check"
}
if {[pin_net $user C] ne [pin_net $check Y]} { fail "$user/C is not fed by $check" }
if {[llength [[pin_net $check Y] getITerms]] != 2} { fail "$check drives more than $user/C" }

set a15       [[iterm {u_input.word[87]$_DFFE_PP_} Q] getNet]
set a15_n     [pin_net $check B1]
set inverter  [driver_of $a15_n]
if {![regexp {__(clk)?inv_[0-9]+$} [[[$inverter getInst] getMaster] getName]]
        || [unbuffered [[[$inverter getInst] findITerm A] getNet]] ne $a15} {
    fail "$check/B1 is not the inverse of a\[15\]"
}

set zero_01   [new_net eco_c1_zero_01_n]
set zero_2    [new_net eco_c1_zero_2_n]
set zero      [new_net eco_c1_zero]
set a_bad     [new_net eco_c1_a_bad]
spare_gate c1_zero_01 nand2 [list A [pin_net $check A1] B [pin_net $check A2]] $zero_01
spare_gate c1_zero_2  inv   [list A [pin_net $check A3]] $zero_2
spare_gate c1_zero    nor2  [list A $zero_01 B $zero_2] $zero
spare_gate c1_a_bad   mux2  [list A0 $a15 A1 $a15_n S $zero] $a_bad
net_changed [pin_net $check Y]
move_pin [iterm $user C] $a_bad

# ===================================================================
# C2: q resets to 0x160
# ===================================================================
# cfg_q bits 5, 6 and 8 store their inverse: an inverter ahead of D and
# one behind Q, which drives the old Q net and so every functional load
# and the enable's feedback. A scan input that takes the bit (through
# buffers) moves to the flop's own output, so the chain shifts the
# stored value.
foreach bit {5 6 8} {
    set flop "u_parser.cfg_q\[$bit\]\$_DFFE_PP0P_"
    set d_net [pin_net $flop D]
    set q_net [pin_net $flop Q]
    set stored [new_net eco_c2_q${bit}_stored]
    set d_new  [new_net eco_c2_q${bit}_d]

    set scan_loads {}
    set nets [list $q_net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set load [$term getInst]
            if {[[$term getMTerm] getName] eq "SCD"} { lappend scan_loads $term; continue }
            if {[regexp {__(buf|clkbuf)_[0-9]+$} [[$load getMaster] getName]]} {
                lappend nets [[$load findITerm X] getNet]
            }
        }
    }

    spare_gate c2_q${bit}_d inv [list A $d_net] $d_new
    move_pin [iterm $flop D] $d_new
    move_pin [iterm $flop Q] $stored
    spare_gate c2_q${bit}_q inv [list A $stored] $q_net
    foreach term $scan_loads { move_pin $term $stored }
    puts "spares: cfg_q\[$bit\]: [llength $scan_loads] scan input(s) moved to the stored value"
}

# ===================================================================
# Results
# ===================================================================
set report [open $out_dir/used_spares.txt w]
puts $report "# Spare cells used by the stepping, written by eco/spares.tcl"
puts $report "# instance\tmaster\tcluster\tgate\tfunction\tx_um\ty_um\tdistance_um"
foreach row $used_rows { puts $report $row }
close $report

set report [open $out_dir/changed_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] { puts $report $name }
close $report

puts "spares: [llength $used_rows] spares used, [dict size $changed_nets] nets changed"
write_db $out_dir/fdc.odb
write_verilog $out_dir/fdc.v
