# ===================================================================
# eco.tcl : one timing ECO round on a routed database
# ===================================================================

source [file dirname [info script]]/corners.tcl
set_thread_count $::env(ECO_THREADS)

set out_dir    $::env(FDC_STAGE_DIR)
set round      $::env(ECO_ROUND)
set max_rounds $::env(ECO_ROUNDS)
set spef_dir   $::env(ECO_PARASITICS)
set previous   $::env(ECO_PREVIOUS)
set ::clock_tree_built 1

set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set slow_libs  [list $cell_lib/sky130_fd_sc_hd__ss_100C_1v60.lib $sram_lib]
set fast_libs  [list $cell_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $sram_lib]

# ===================================================================
# Procedures
# ===================================================================
# Worst slack and the sum of the negative ones of one check in one scene
proc slack_figures {scene delay} {
    set worst {}
    set total 0.0
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 0.0] {
        set slack [get_property $path slack]
        if {$worst eq {} || $slack < $worst} { set worst $slack }
        set total [expr {$total + $slack}]
    }
    if {$worst eq {}} {
        foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq {} || $slack < $worst} { set worst $slack }
        }
    }
    if {$worst eq {}} { error "eco: no timed path in scene $scene" }
    list $worst $total
}

# Endpoints that fail one check in one scene
proc failing_endpoints {scene delay} {
    set count 0
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 0.0] {
        if {[get_property $path slack] < 0.0} { incr count }
    }
    return $count
}

# Master, origin and orientation of every cell but fill and taps
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { continue }
        dict set states [$inst getName] [list [$master getName] {*}[$inst getOrigin] [$inst getOrient]]
    }
    return $states
}

# Cells added, removed, resized or moved between two snapshots
proc touched_cells {before after} {
    set touched {}
    dict for {name state} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $state} { lappend touched $name }
    }
    dict for {name state} $before {
        if {![dict exists $after $name]} { lappend touched $name }
    }
    return $touched
}

# Driver pins that have loads but no parasitics in the scene of commands
proc unannotated_loaded_drivers {} {
    set block [ord::get_db_block]
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set missing {}
    set listing 0
    foreach line [split $text \n] {
        set line [string trim $line]
        if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
            if {$count > 0} { lappend missing "$count drivers annotated in part" }
            set listing 0
        } elseif {[regexp {^Found \d+ unannotated drivers} $line]} {
            set listing 1
        } elseif {$listing && $line ne ""} {
            if {[string first / $line] < 0} {
                set net [[$block findBTerm $line] getNet]
            } else {
                set inst [$block findInst [string range $line 0 [string last / $line]-1]]
                if {$inst eq "NULL"} { error "eco: unknown driver '$line' in the annotation report" }
                set net [[$inst findITerm [file tail $line]] getNet]
            }
            if {$net eq "NULL"} { continue }
            set loads [llength [lsearch -all -exact [lmap iterm [$net getITerms] { $iterm isInputSignal }] 1]]
            if {$loads || [llength [$net getBTerms]]} { lappend missing $line }
        }
    }
    return $missing
}

# ===================================================================
# Sign-off parasitics and modes
# ===================================================================
# The first mode read replaces the flow's layout mode, and its scenes
# slow and fast then time func. The SDC places its port budgets from
# the clock arrival, so the parasitics are read ahead of it, and again
# after it because a load set later is timed wrongly until then.
set slow_spef $spef_dir/ss_100C_1v60.spef
set fast_spef $spef_dir/ff_n40C_1v95.spef
read_spef -corner slow $slow_spef
read_spef -corner fast $fast_spef

foreach mode {func shift} {
    set SIGNOFF_MODE $mode
    read_sdc -mode $mode $sdc_file
}
set_mode func

# A trial of the repair raises the hold uncertainty of every clock, so
# that hold fails at the fast corner. Uncertainty belongs to a mode, so
# the slow corner's hold checks take the raised value as well.
set trial [expr {[info exists ::env(ECO_HOLD_UNCERTAINTY)] && $::env(ECO_HOLD_UNCERTAINTY) ne ""}]
if {$trial} {
    set hold_uncertainty $::env(ECO_HOLD_UNCERTAINTY)
    if {![string is double -strict $hold_uncertainty] || $hold_uncertainty < 0.0} {
        error "eco: hold uncertainty '$hold_uncertainty' is not a time in ns"
    }
    foreach mode {func shift} {
        set_mode $mode
        set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
    }
    set_mode func
}

read_spef -corner slow $slow_spef
read_spef -corner fast $fast_spef
read_spef -name slow_rc $slow_spef
read_spef -name fast_rc $fast_spef
define_scene shift_slow -mode shift -liberty $slow_libs -spef slow_rc
define_scene shift_fast -mode shift -liberty $fast_libs -spef fast_rc

set scenes {func {slow fast} shift {shift_slow shift_fast}}
foreach scene {slow fast shift_slow shift_fast} {
    set_scene $scene
    set missing [unannotated_loaded_drivers]
    if {[llength $missing]} {
        error "eco: [llength $missing] loaded nets without sign-off parasitics in scene $scene, such as [lrange $missing 0 4]"
    }
}
set_mode func

# ===================================================================
# Timing of the database in hand
# ===================================================================
# Setup at the slow corner and hold at the fast one, in both modes
set figures {}
foreach {mode pair} $scenes {
    lassign $pair slow fast
    dict set figures $mode [concat [slack_figures $slow max] [slack_figures $fast min]]
}
set worst {}
foreach index {0 1 2 3} {
    lappend worst [tcl::mathfunc::min [lindex [dict get $figures func] $index] [lindex [dict get $figures shift] $index]]
}
lassign $worst setup_wns setup_tns hold_wns hold_tns

# Failing endpoints of a trial
if {$trial} {
    set failing {}
    foreach {mode pair} $scenes {
        lassign $pair slow fast
        dict set failing $mode [list [failing_endpoints $slow max] [failing_endpoints $fast min]]
    }
}

foreach {mode pair} $scenes {
    lassign $pair slow fast
    report_checks -path_delay max -scenes $slow -group_path_count 5 -format end -digits 3 >> $out_dir/timing_$mode.rpt
    report_checks -path_delay min -scenes $fast -group_path_count 5 -format end -digits 3 >> $out_dir/timing_$mode.rpt
    report_checks -path_delay max -scenes $slow -fields {slew cap fanout} -digits 3 >> $out_dir/timing_$mode.rpt
    report_checks -path_delay min -scenes $fast -fields {slew cap fanout} -digits 3 >> $out_dir/timing_$mode.rpt
}

# ===================================================================
# Decision
# ===================================================================
# A round repairs only while it gains on the round before. Where the
# last repair gained nothing, the layout ahead of it is kept.
set gained 1
if {$previous ne ""} {
    set channel [open $previous]
    set before [regexp -inline -line {^worst .*$} [read $channel]]
    close $channel
    if {[llength $before] != 1 || [llength [lindex $before 0]] != 5} {
        error "eco: no worst figures in $previous"
    }
    set gained 0
    foreach now $worst then [lrange [lindex $before 0] 1 end] {
        if {$now > $then + 0.001} { set gained 1 }
    }
}

if {$setup_wns >= 0.0 && $hold_wns >= 0.0} {
    set status met
    set keep [expr {$round - 1}]
} elseif {!$gained} {
    set status "stopped, no gain"
    set keep [expr {$round - 2}]
} elseif {$round > $max_rounds} {
    set status "stopped, round limit"
    set keep [expr {$round - 1}]
} else {
    set status repaired
    set keep $round
}

proc write_round {status keep} {
    global out_dir round CORE_PERIOD figures worst trial
    set report [open $out_dir/round.rpt w]
    puts $report "round $round"
    puts $report "period $CORE_PERIOD"
    if {$trial} {
        puts $report [format "hold_uncertainty %.3f" $::hold_uncertainty]
    }
    puts $report "timed $::env(ECO_INPUT_DEF)"
    foreach mode {func shift} {
        puts $report [format "%-5s %.3f %.3f %.3f %.3f" $mode {*}[dict get $figures $mode]]
    }
    puts $report [format "%-5s %.3f %.3f %.3f %.3f" worst {*}$worst]
    if {$trial} {
        foreach mode {func shift} {
            puts $report [format "failing %-5s %d %d" $mode {*}[dict get $::failing $mode]]
        }
    }
    puts $report "status $status"
    puts $report "keep $keep"
    close $report
    puts "eco: round $round $status, keeps layout $keep"
}

write_round $status $keep
if {$status ne "repaired"} {
    exit 0
}

# ===================================================================
# Repair
# ===================================================================
# The tree is held as it is, so that its topology and the flops stay.
# Only sizing, buffering and hold cells are used, since the ECO must
# keep the netlist's function.
set block [ord::get_db_block]
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    $net setDoNotTouch 1
    lappend held $net
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] setDoNotTouch 1
            lappend held [$iterm getInst]
        }
    }
}

set before [cell_states]
remove_fillers
global_route -start_incremental
if {$setup_wns < 0.0} {
    repair_timing -setup -setup_margin 0.05 -sequence {size buffer} \
        -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp -skip_vt_swap
}

# Only the ends that miss hold are padded. Without -hold_missed_only the
# repair also pads ends that meet it, at several times the cells.
set hold_now [tcl::mathfunc::min [lindex [slack_figures fast min] 0] [lindex [slack_figures shift_fast min] 0]]
if {$hold_now < 0.0} {
    repair_timing -hold -hold_margin 0.05 -skip_size_down -hold_missed_only
}

# Detailed placement of the new and resized cells
set movable {}
foreach name [touched_cells $before [cell_states]] { dict set movable $name 1 }
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# A repair that found no move leaves the layout of the round before
set touched [touched_cells $before [cell_states]]
if {![llength $touched]} {
    write_round "stopped, no repair found" [expr {$round - 1}]
    exit 0
}

# Incremental routing of the nets whose pins changed or moved
set nets {}
foreach name $touched {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { continue }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} { continue }
        dict set nets [$net getName] $net
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# The tree stays held through antenna repair too, which would otherwise
# hang diodes on clock nets that incremental routing moved
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
foreach object $held { $object setDoNotTouch 0 }
check_placement -verbose

# The repair itself also takes the wires off nets that it changed, so
# every signal net left without wires is counted.
set rerouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr rerouted
    }
}
detailed_route \
    -output_drc $out_dir/route_drc.rpt \
    -droute_time_limit 3600 \
    -bottom_routing_layer met1 \
    -top_routing_layer met4 \
    -verbose 1
check_antennas -report_file $out_dir/antenna.rpt

# ===================================================================
# Fill and layout of the round
# ===================================================================
filler_placement $fill_cells
global_connect
check_placement -verbose

set report [open $out_dir/round.rpt a]
puts $report "repaired [llength $touched]"
puts $report "rerouted $rerouted"
close $report

file mkdir $out_dir/eco
write_db      $out_dir/eco/fdc.odb
write_def     $out_dir/eco/fdc.def
write_verilog $out_dir/eco/fdc.v
report_design_area
