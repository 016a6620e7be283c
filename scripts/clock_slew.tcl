# ===================================================================
# clock_slew.tcl : slew at every clock tree pin, one corner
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
# The timer sees extracted parasitics only once they are read back
extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$rc.calibre
write_spef $spef
read_spef $spef

# ===================================================================
# Clock tree pins
# ===================================================================
# From each clock port through buffers, inverters and clock gates down
# to the register and macro clock pins. Every input and output on the
# way is a pin of the tree, antenna diodes on its nets too.
set block [ord::get_db_block]
proc tree_pins {block port} {
    set pins {}
    set frontier [list [[$block findBTerm $port] getNet]]
    while {[llength $frontier]} {
        set net [lindex $frontier end]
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
            if {[[$inst getMaster] isBlock] || [regexp {__diode_\d+$} $master]} continue
            if {![regexp {__(clkbuf|buf|clkinv|inv|clkinvlp|sdlclkp|dlclkp)_\d+$} $master]} {
                if {[$iterm isClocked]} continue
                error "clock slew: $name ($master) on the clock tree is neither a buffer, a gate nor a clock pin"
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend frontier [$output getNet]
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
    foreach name $clock_pins {
        set slew [get_property [get_pins $name] slew_max]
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
}
puts $channel [format "%-6s %-14s %d pins over the limit" all $corner $over]
close $channel
exit [expr {$over ? 1 : 0}]
