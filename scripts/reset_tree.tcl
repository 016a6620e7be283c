# ===================================================================
# reset_tree.tcl : reset distribution depth, spread and recovery
# ===================================================================

set platform     $::env(FLOW_HOME)/platforms/sky130hd
set libs         $::env(PDK_ROOT)/sky130A/libs.ref
set corner       $::env(RESET_CORNER)
set def_file     $::env(RESET_DEF)
set sram_lef     $::env(RESET_SRAM_LEF)
set sram_lib     $::env(RESET_SRAM_LIB)
set sdc_file     $::env(RESET_SDC)
set sync_list    $::env(RESET_SYNC_LIST)
set timing_dir   $::env(RESET_TIMING)
set report       $::env(RESET_REPORT)
set depth_limit  [expr {[info exists ::env(RESET_DEPTH_LIMIT)] ? $::env(RESET_DEPTH_LIMIT) : 1}]
set spread_limit [expr {[info exists ::env(RESET_SPREAD_LIMIT)] ? $::env(RESET_SPREAD_LIMIT) : 1.0}]
set spread_at    ss_100C_1v60

if {$corner ni {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}} {
    error "reset tree: unknown corner $corner"
}
foreach file [list $def_file $sram_lef $sram_lib $sdc_file $sync_list] {
    if {![file readable $file]} { error "reset tree: cannot read $file" }
}

read_liberty $libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $sram_lib
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram_lef
read_def $def_file

set channel [open $report w]
set failed 0
proc fail {text} {
    upvar #0 channel channel failed failed
    puts $channel "FAIL  $text"
    incr failed
}
proc plain {name} { string map {\\ {}} $name }

# ===================================================================
# Reset synchronizers
# ===================================================================
set block [ord::get_db_block]
set resyncs {}
set list_channel [open $sync_list]
foreach line [split [read $list_channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line \t]
    if {[llength $fields] != 7} { error "reset tree: $sync_list line not understood: $line" }
    if {[lindex $fields 1] eq "fdc_rst_sync"} { lappend resyncs [lindex $fields 0] }
}
close $list_channel
if {![llength $resyncs]} { error "reset tree: $sync_list lists no fdc_rst_sync" }

proc is_flop {master} { regexp {__s?e?df\w+$} $master }
proc is_repeater {master} {
    regexp {__(buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds|inv|clkinv|clkinvlp)_\d+$} $master
}
proc is_diode {master} { regexp {__diode_\d+$} $master }
proc outputs {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}

set members {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![is_flop $master]} continue
    set name [plain [$inst getName]]
    foreach resync $resyncs {
        if {[string first "$resync." $name] == 0} { dict lappend members $resync $inst }
    }
}

# Logic reached from each synchronizer's stages, through any gate but
# never through a register, marks the cells that its reset passes.
set reached {}
foreach resync $resyncs {
    if {![dict exists $members $resync]} { error "reset tree: no flop under $resync." }
    set frontier {}
    foreach inst [dict get $members $resync] { lappend frontier {*}[outputs $inst] }
    set seen {}
    while {[llength $frontier]} {
        set net [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [is_flop [$master getName]] || [is_diode [$master getName]]} continue
            dict set reached $inst $resync 1
            lappend frontier {*}[outputs $inst]
        }
    }
}

# ===================================================================
# Distributions
# ===================================================================
# A distribution starts at the output of the last gate (or synchronizer
# stage) ahead of the reset pins, and its depth counts the buffers and
# inverters from there to each pin.
proc tree {net} {
    set resets {}
    set others {}
    set frontier [list [list $net 0]]
    set seen {}
    while {[llength $frontier]} {
        lassign [lindex $frontier end] net depth
        set frontier [lrange $frontier 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[is_diode $master]} continue
            if {[is_repeater $master]} {
                foreach output [outputs $inst] { lappend frontier [list $output [expr {$depth + 1}]] }
            } elseif {[is_flop $master] && $pin in {RESET_B SET_B}} {
                dict set resets [$inst getName]/$pin [list $iterm $depth]
            } else {
                dict set others [$inst getName]/$pin $depth
            }
        }
    }
    return [list $resets $others]
}

set roots {}
dict for {resync insts} $members {
    foreach inst $insts { dict set roots $inst [list $resync] }
}
dict for {inst sources} $reached {
    if {![is_repeater [[$inst getMaster] getName]]} { dict set roots $inst [lsort [dict keys $sources]] }
}

set distributions {}
dict for {inst sources} $roots {
    foreach net [outputs $inst] {
        lassign [tree $net] resets others
        if {![dict size $resets]} continue
        set label [join $sources " & "]
        if {[dict exists $distributions $label]} { set label "$label ([plain [$inst getName]])" }
        dict set distributions $label [list [plain [$inst getName]] [$net getName] $resets $others]
    }
}
if {![dict size $distributions]} { error "reset tree: no reset pin reached from [join $resyncs {, }]" }

# ===================================================================
# Arrival at the reset pins
# ===================================================================
# Sign-off's SPEF of this corner; the bad input has no wiring and is
# timed with placement estimates only when RESET_PLACED is set.
if {[info exists ::env(RESET_PLACED)] && $::env(RESET_PLACED)} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimates"
} else {
    set spef $::env(RESET_SPEF)
    if {![file readable $spef]} { error "reset tree: cannot read $spef" }
    set parasitics [file tail $spef]
}
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {![info exists ::env(RESET_PLACED)] || !$::env(RESET_PLACED)} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
}

puts $channel "Reset distributions at $corner, func mode, $parasitics (depth in buffers and inverters)"
puts $channel [format "%-28s %-24s %6s %6s %6s %6s %9s %9s %9s" \
    distribution root resets other "min" "max" "first ns" "last ns" "spread ns"]
dict for {label entry} $distributions {
    lassign $entry root net resets others
    set depths {}
    set arrivals {}
    dict for {name item} $resets {
        lassign $item iterm depth
        lappend depths $depth
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            fail "$label: no arrival at [plain $name]"
            continue
        }
        lappend arrivals $arrival
    }
    set low [tcl::mathfunc::min {*}$depths]
    set high [tcl::mathfunc::max {*}$depths]

    # A distribution with a pin that has no arrival has no spread
    if {[llength $arrivals] == [llength $depths]} {
        set first [tcl::mathfunc::min {*}$arrivals]
        set last [tcl::mathfunc::max {*}$arrivals]
        set times [list [format %.3f $first] [format %.3f $last] [format %.3f [expr {$last - $first}]]]
        set spread [expr {$last - $first}]
    } else {
        set times {- - -}
        set spread ""
    }
    puts $channel [format "%-28s %-24s %6d %6d %6d %6d %9s %9s %9s" \
        $label $root [dict size $resets] [dict size $others] $low $high {*}$times]
    dict set summary $label [list $low $high $spread]
}
puts $channel [format "limits: depth range at most %d, spread at most %.3f ns at %s" $depth_limit $spread_limit $spread_at]

dict for {label values} $summary {
    lassign $values low high spread
    if {$high - $low > $depth_limit} {
        set deepest {}
        dict for {name item} [lindex [dict get $distributions $label] 2] {
            if {[lindex $item 1] == $high} { set deepest [plain $name]; break }
        }
        fail "$label depth: $low to $high buffers and inverters, range over $depth_limit (deepest $deepest)"
    }
    if {$corner eq $spread_at && $spread ne "" && $spread > $spread_limit} {
        fail [format "%s spread: %.3f ns over %.3f ns at %s" $label $spread $spread_limit $corner]
    }
}

# ===================================================================
# Recovery and removal from sign-off
# ===================================================================
# Sign-off's tables must be of this layout, with the same instances of
# the same masters (fill, taps and decaps aside).
set physical {__(fill|tapvpwrvgnd|decap)_\d+$}
set placed {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp $physical $master]} { dict set placed [plain [$inst getName]] $master }
}

# Sign-off's per-endpoint table of this corner, in both modes. A reset
# pin that has no removal line is accepted only where the table's own
# constraints hold a hold false path from the port that its recovery
# path starts at.
puts $channel ""
puts $channel "Recovery and removal from sign-off at $corner"
puts $channel [format "%-28s %-6s %6s %12s %12s  %s" distribution mode pins "recovery ns" "removal ns" note]
foreach mode {func shift} {
    set tsv $timing_dir/$mode/$corner/sta.tsv
    if {![file readable $tsv]} {
        fail "no sign-off timing table $tsv"
        continue
    }
    set recovery {}
    set removal {}
    set start {}
    set exempt {}
    set timed {}
    set ended 0
    set tsv_channel [open $tsv]
    while {[gets $tsv_channel line] >= 0} {
        set fields [split $line \t]
        switch [lindex $fields 0] {
            slack {
                lassign $fields - side role port value endpoint startpoint
                if {$role eq "recovery"} {
                    dict set recovery $endpoint $value
                    dict set start $endpoint $startpoint
                } elseif {$role eq "removal"} {
                    dict set removal $endpoint $value
                }
            }
            sdc {
                if {[lindex $fields 1] eq "set_false_path" && "-hold" in $fields && "-from" in $fields
                        && "-to" ni $fields && "-through" ni $fields} {
                    foreach word [lindex $fields [expr {[lsearch $fields -from] + 1}]] {
                        if {[string match ports:* $word]} { dict set exempt [string range $word 6 end] 1 }
                    }
                }
            }
            cell {
                foreach name [lrange $fields 3 end] { dict set timed $name [lindex $fields 1] }
            }
            end { set ended 1 }
        }
    }
    close $tsv_channel
    if {!$ended} {
        fail "$tsv has no end record"
        continue
    }
    set differ 0
    set first ""
    dict for {name master} $placed {
        if {![dict exists $timed $name] || [dict get $timed $name] ne $master} {
            incr differ
            if {$first eq ""} { set first $name }
        }
    }
    dict for {name master} $timed {
        if {![regexp $physical $master] && ![dict exists $placed $name]} {
            incr differ
            if {$first eq ""} { set first $name }
        }
    }
    if {$differ} { fail "$mode $corner: sign-off timed another layout, $differ instances differ (first $first)" }
    dict for {label entry} $distributions {
        set resets [lindex $entry 2]
        set worst_recovery ""
        set worst_removal ""
        set untimed {}
        dict for {name item} $resets {
            set pin [plain $name]
            if {![dict exists $recovery $pin]} {
                fail "$label $mode: no recovery slack for $pin in sign-off's table"
                continue
            }
            set value [dict get $recovery $pin]
            if {$worst_recovery eq "" || $value < $worst_recovery} { set worst_recovery $value }
            if {[dict exists $removal $pin]} {
                set value [dict get $removal $pin]
                if {$worst_removal eq "" || $value < $worst_removal} { set worst_removal $value }
            } elseif {[dict exists $exempt [dict get $start $pin]]} {
                dict set untimed [dict get $start $pin] 1
            } else {
                fail "$label $mode: no removal slack for $pin in sign-off's table"
            }
        }
        set note ""
        if {[dict size $untimed]} { set note "removal not timed: hold false path from [join [dict keys $untimed] {, }]" }
        set shown {}
        foreach value [list $worst_recovery $worst_removal] {
            if {$value eq ""} { lappend shown - } else { lappend shown [format %.3f $value] }
        }
        puts $channel [format "%-28s %-6s %6d %12s %12s  %s" $label $mode [dict size $resets] {*}$shown $note]
        if {$worst_recovery ne "" && $worst_recovery < 0} { fail "$label $mode: recovery slack $worst_recovery ns" }
        if {$worst_removal ne "" && $worst_removal < 0} { fail "$label $mode: removal slack $worst_removal ns" }
    }
}

puts $channel [format "reset tree %s: %d failed" $corner $failed]
close $channel
exit [expr {$failed ? 1 : 0}]
