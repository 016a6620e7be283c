# ===================================================================
# clock_slew.tcl : clock tree slew, latency and skew, one corner
# ===================================================================

set platform  $::env(FLOW_HOME)/platforms/sky130hd
set libs      $::env(PDK_ROOT)/sky130A/libs.ref
set rules     $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corner    $::env(SLEW_CORNER)
set def_file  $::env(SLEW_DEF)
set sram_lef  $::env(SLEW_SRAM_LEF)
set sram_lib  $::env(SLEW_SRAM_LIB)
set sdc_file  $::env(SLEW_SDC)
set report    $::env(SLEW_REPORT)
set spef      [file rootname $report].spef

# Corners as sign-off has them: cells and RC extremes together
switch $corner {
    ss_100C_1v60 { set rc max }
    tt_025C_1v80 { set rc nom }
    ff_n40C_1v95 { set rc min }
    default      { error "clock slew: unknown corner $corner" }
}

read_liberty $libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $sram_lib
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram_lef
read_def $def_file

# The timer sees extracted parasitics only once they are read back. A
# DEF without wiring (a bad input) has nothing to extract, and is timed
# with placement estimates only when SLEW_PLACED is set, or with the
# parasitics of the routed layout only when SLEW_SPEF names them, so
# that a SPEF of an earlier run is never read in its place unasked.
file delete -force $spef
if {[info exists ::env(SLEW_SPEF)] && $::env(SLEW_SPEF) ne ""} {
    if {![file exists $::env(SLEW_SPEF)]} { error "clock slew: no parasitics in $::env(SLEW_SPEF)" }
    read_spef $::env(SLEW_SPEF)
} elseif {[info exists ::env(SLEW_PLACED)] && $::env(SLEW_PLACED)} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
} else {
    extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$rc.calibre
    write_spef $spef
    if {![file exists $spef]} { error "clock slew: no parasitics extracted from $def_file" }
    read_spef $spef
}

# ===================================================================
# Clock tree pins
# ===================================================================
# From each clock port through buffers, inverters and clock gates down
# to the register and macro clock pins. Every input and output on the
# way is a pin of the tree, antenna diodes on its nets too.
set block [ord::get_db_block]
set sinks {}
proc tree_pins {block port} {
    upvar #0 sinks sinks
    set pins {}
    set frontier [list [list [[$block findBTerm $port] getNet] 0]]
    while {[llength $frontier]} {
        lassign [lindex $frontier end] net depth
        set frontier [lrange $frontier 0 end-1]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[$iterm isOutputSignal]} {
                lappend pins $name
                continue
            }
            lappend pins $name
            set master [[$inst getMaster] getName]
            if {[regexp {__diode_\d+$} $master]} continue
            if {[[$inst getMaster] isBlock]} {
                dict set sinks $name [list $port $depth]
                continue
            }
            if {![regexp {__(clkbuf|buf|clkinv|inv|clkinvlp|sdlclkp|dlclkp)_\d+$} $master]} {
                if {[$iterm isClocked]} {
                    dict set sinks $name [list $port $depth]
                    continue
                }
                error "clock slew: $name ($master) on the clock tree is neither a buffer, a gate nor a clock pin"
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend frontier [list [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $pins
}

set clock_pins {}
foreach port {clk_core clk_fe} {
    lappend clock_pins {*}[tree_pins $block $port]
}
set clock_pins [lsort -unique $clock_pins]

# ===================================================================
# Slew in each mode
# ===================================================================
# The limit is the SDC's own for clock paths. An SDC without one fails.
set channel [open $sdc_file]
set sdc_text [read $channel]
close $channel
if {![regexp -line {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)} $sdc_text -> limit]} {
    error "clock slew: $sdc_file sets no set_max_transition -clock_path"
}

# The square derivative's tree is held to a tighter slew at ss than the
# SDC's limit (SLEW_LAYOUT=square)
set layout [expr {[info exists ::env(SLEW_LAYOUT)] ? $::env(SLEW_LAYOUT) : "release"}]
switch $layout {
    release {}
    square  { if {$corner eq "ss_100C_1v60"} { set limit [expr {min($limit, 0.27)}] } }
    default { error "clock slew: unknown layout $layout" }
}

set channel [open $report w]
set over 0
foreach mode {func shift} {
    set ::SIGNOFF_MODE $mode
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]

    set worst 0.0
    set worst_pin ""
    set count 0
    set slews {}
    foreach name $clock_pins {
        set slew [get_property [get_pins $name] slew_max]
        lappend slews [list $name $slew]
        incr count
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
        if {$slew > $limit} {
            puts $channel [format "FAIL  %-6s %-14s %s: %.3f ns over %.3f ns" $mode $corner $name $slew $limit]
            incr over
        }
    }
    puts $channel [format "%-6s %-14s %6d pins  worst %.3f ns at %s  limit %.3f ns" \
        $mode $corner $count $worst $worst_pin $limit]
    foreach entry [lrange [lsort -real -decreasing -index 1 $slews] 0 7] {
        puts $channel [format "slew   %-6s %-14s %.3f ns  %s" $mode $corner [lindex $entry 1] [lindex $entry 0]]
    }
}
puts $channel [format "%-6s %-14s %d pins over the limit" all $corner $over]

# ===================================================================
# Latency, skew and stages in the functional mode
# ===================================================================
# Insertion delay is the late arrival at each register and macro clock
# pin. Port registers are those that a port reaches in one stage of
# logic, as sign-off groups them for port skew.
set ::SIGNOFF_MODE func
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set registers {}
foreach cell [all_registers -cells] { dict set registers [get_name $cell] 1 }
set port_pins {}
foreach port [all_inputs -no_clocks] {
    foreach cell [get_fanout -from $port -flat -endpoints_only -only_cells] {
        if {[dict exists $registers [get_name $cell]]} { dict set port_pins [[sta::sta_to_db_inst $cell] getName] 1 }
    }
}
foreach port [all_outputs] {
    foreach cell [get_fanin -to $port -flat -startpoints_only -only_cells] {
        if {[dict exists $registers [get_name $cell]]} { dict set port_pins [[sta::sta_to_db_inst $cell] getName] 1 }
    }
}
foreach clock {clk_core clk_fe} {
    set arrivals {}
    set port_arrivals {}
    set depths {}
    dict for {pin entry} $sinks {
        lassign $entry port depth
        if {$port ne $clock} continue
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        if {$arrival eq ""} { error "clock slew: no arrival at $pin" }
        lappend arrivals $arrival
        lappend depths $depth
        if {[dict exists $port_pins [file dirname $pin]]} { lappend port_arrivals $arrival }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set port_mean [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]
    set port_spread [expr {max([tcl::mathfunc::max {*}$port_arrivals] - $port_mean, $port_mean - [tcl::mathfunc::min {*}$port_arrivals])}]
    set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    puts $channel [format "latency %-8s %-14s %5d sinks  mean %.3f ns  range %.3f to %.3f ns  skew %.3f ns  stages %d to %d" \
        $clock $corner [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        $skew [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
    puts $channel [format "ports   %-8s %-14s %5d registers  mean %.3f ns  within %.3f ns of the mean" \
        $clock $corner [llength $port_arrivals] $port_mean $port_spread]
    dict set limits_seen $clock [list $mean $skew $port_spread]
}

# Tree targets of the specification: mean insertion delay, skew over all
# sinks and spread of the port registers about their mean, in ns, for
# release 3.0's layout and for the square derivative
set tree_targets [dict create release {
    ss_100C_1v60 {clk_core 4.50 0.40 0.20  clk_fe 3.00 0.10 0.08}
    tt_025C_1v80 {clk_core 2.60 0.25 0.12  clk_fe 1.80 0.06 0.05}
    ff_n40C_1v95 {clk_core 1.80 0.17 0.08  clk_fe 1.20 0.04 0.035}
} square {
    ss_100C_1v60 {clk_core 5.20 0.40 0.20  clk_fe 4.80 0.10 0.08}
    tt_025C_1v80 {clk_core 2.90 0.25 0.12  clk_fe 2.70 0.06 0.05}
    ff_n40C_1v95 {clk_core 1.95 0.17 0.08  clk_fe 1.80 0.04 0.035}
}]
foreach {clock latency skew port} [dict get $tree_targets $layout $corner] {
    lassign [dict get $limits_seen $clock] mean measured_skew spread
    if {$mean > $latency} {
        puts $channel [format "FAIL  latency %s %s: mean %.3f ns over %.3f ns" $clock $corner $mean $latency]
        incr over
    }
    if {$measured_skew > $skew} {
        puts $channel [format "FAIL  skew %s %s: %.3f ns over %.3f ns" $clock $corner $measured_skew $skew]
        incr over
    }
    if {$spread > $port} {
        puts $channel [format "FAIL  port skew %s %s: %.3f ns from the mean, over %.3f ns" $clock $corner $spread $port]
        incr over
    }
}
close $channel
exit [expr {$over ? 1 : 0}]
