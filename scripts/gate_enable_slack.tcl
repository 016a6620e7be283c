# ===================================================================
# gate_enable_slack.tcl : enable slack of every clock gate copy
# ===================================================================

set platform  $::env(FLOW_HOME)/platforms/sky130hd
set libs      $::env(PDK_ROOT)/sky130A/libs.ref
set def_file  $::env(GATE_DEF)
set spef      $::env(GATE_SPEF)
set sram_lef  $::env(GATE_SRAM_LEF)
set sram_lib  $::env(GATE_SRAM_LIB)
set sdc_file  $::env(GATE_SDC)
set report    $::env(GATE_REPORT)
set period    $::env(CORE_PERIOD)

read_liberty $libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $sram_lib
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram_lef
read_def $def_file
read_spef $spef

# Functional mode at the slow corner, as sign-off times setup
set SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef

# ===================================================================
# Gate copies
# ===================================================================
# The enable of a copy is checked at its clock pin, which the row driver
# reaches well before the registers, so each copy's clock arrival is
# given with its slack and the registers' mean arrival.
set block [ord::get_db_block]
set copies {}
foreach inst [$block getInsts] {
    if {[string match *dlclkp* [[$inst getMaster] getName]]} { lappend copies [$inst getName] }
}
if {![llength $copies]} { error "gate enable slack: no clock gate in $def_file" }

set arrivals {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match *dlclkp* [$master getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    if {![string match clk* [[$clock getNet] getName]]} continue
    set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} { lappend arrivals $arrival }
}
if {![llength $arrivals]} { error "gate enable slack: no register clock arrival" }
set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]

set channel [open $report w]
puts $channel [format "Enable slack of the clock gate copies, func mode, ss, core period %.2f ns" $period]
puts $channel [format "Registers' mean clock arrival %.3f ns over %d registers" $mean [llength $arrivals]]
puts $channel ""
puts $channel [format "%-48s %12s %12s %12s" copy "CLK arrival" "setup slack" "ahead of mean"]
set worst {}
foreach name [lsort $copies] {
    set clock_pin [get_pins "$name/CLK"]
    set gate_pin [get_pins "$name/GATE"]
    set arrival [get_property $clock_pin arrival_max_rise]
    set slack [get_property $gate_pin slack_max]
    # An untimed pin reads inf, which Tcl takes for a number
    if {![string is double -strict $arrival] || ![string is double -strict $slack]
        || abs($arrival) > 1e6 || abs($slack) > 1e6} {
        error "gate enable slack: $name is not timed (arrival '$arrival', slack '$slack')"
    }
    if {$worst eq {} || $slack < [lindex $worst 1]} { set worst [list $name $slack $arrival] }
    puts $channel [format "%-48s %9.3f ns %9.3f ns %9.3f ns" $name $arrival $slack [expr {$mean - $arrival}]]
}
puts $channel ""
puts $channel [format "worst %s %.3f ns, %d copies" [lindex $worst 0] [lindex $worst 1] [llength $copies]]
close $channel
