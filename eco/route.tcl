# ===================================================================
# route.tcl : metal-only rerouting of a stepping's changed nets
# ===================================================================

set start    [clock milliseconds]
set out_dir  $::env(FDC_STAGE_DIR)
set patch_db $::env(FDC_STAGE_INPUT)
set_thread_count $::env(METAL_THREADS)

read_db $patch_db
set block [ord::get_db_block]
write_def $out_dir/input.def

# ===================================================================
# Changed nets
# ===================================================================
set changed {}
set channel [open $::env(METAL_CHANGED_NETS)]
foreach line [split [read $channel] \n] {
    set name [string trim $line]
    if {$name eq "" || [string index $name 0] eq "#" || [dict exists $changed $name]} { continue }
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "stepping: changed net '$name' is not in $patch_db" }
    if {[$net isSpecial]} { error "stepping: changed net '$name' is a supply net" }
    dict set changed $name $net
}
close $channel
if {![dict size $changed]} { error "stepping: no net names in $::env(METAL_CHANGED_NETS)" }

# The old wiring goes whole, so that a net that lost a pin keeps no stub
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# ===================================================================
# Held nets
# ===================================================================
# The router moves wires of other nets to make way, also FIXED and
# dont_touch ones. Every other net is therefore made special for the
# route, with its shapes as special wires, and its own wire is detached
# and attached again afterwards, so that it comes back unchanged.
set held {}
set shape [odb::dbShape]
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr held_shapes
        }
        $wire detach
    }
    $net setSpecial
    lappend held $net $wire
}
puts "stepping: [expr {[llength $held] / 2}] nets held with $held_shapes shapes"

# ===================================================================
# Routing below met4
# ===================================================================
# The changed nets are routed on met1 to met3, so that met4, met5 and
# their vias keep the base's masks. Antennas are cured by layer jumps
# alone, and without timing no repeater is offered, so no cell is added.
set changed_nets [lmap name [dict keys $changed] { get_nets $name }]
set_net_routing -layers met1-met3 $changed_nets
set_routing_layers -signal met1-met3
global_route -congestion_report_file $out_dir/congestion.rpt -verbose

begin_trial
detailed_route \
    -output_drc $out_dir/route_drc_met3.rpt \
    -droute_time_limit 1800 \
    -bottom_routing_layer met1 \
    -top_routing_layer met3 \
    -bridge_antennas \
    -no_timing \
    -verbose 1
set low_violations [detailed_route_num_drvs]

# A net that has no clean route below met4 may rise to it. The router
# still keeps every net to met1 to met3 where it can, and names those
# that it could not keep there.
if {$low_violations > 0} {
    end_trial -undo
    puts "stepping: $low_violations violations left on met1 to met3, met4 allowed"
    set_routing_layers -signal met1-met4
    global_route -congestion_report_file $out_dir/congestion_met4.rpt -verbose
    detailed_route \
        -output_drc $out_dir/route_drc_met4.rpt \
        -droute_time_limit 1800 \
        -bottom_routing_layer met1 \
        -top_routing_layer met4 \
        -bridge_antennas \
        -no_timing \
        -verbose 1
    report_net_routing -violators > $out_dir/above_met3.rpt
} else {
    end_trial -keep
}

# ===================================================================
# Held nets restored
# ===================================================================
foreach {net wire} $held {
    odb::dbNet_destroySWires $net
    $net clearSpecial
    if {$wire ne "NULL"} { $wire attach $net }
}
set_net_routing -reset $changed_nets
set_routing_layers -signal met1-met4 -clock met3-met4

# ===================================================================
# Checks of the whole layout
# ===================================================================
detailed_route -check_only \
    -output_drc $out_dir/route_drc.rpt \
    -bottom_routing_layer met1 \
    -top_routing_layer met4
set violations [detailed_route_num_drvs]
set antennas   [check_antennas -report_file $out_dir/antenna.rpt]
set faults     [check_wiring]

set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set report [open $out_dir/route.rpt w]
puts $report "input          $patch_db"
puts $report "changed nets   [dict size $changed]"
puts $report "held nets      [expr {[llength $held] / 2}] ($held_shapes shapes)"
puts $report "met1-met3 drc  $low_violations"
puts $report "met4 allowed   [expr {$low_violations > 0 ? "yes, see above_met3.rpt" : "no"}]"
puts $report "drc            $violations"
puts $report "antenna        $antennas"
puts $report "wiring faults  $faults"
puts $report "threads        [thread_count]"
puts $report [format "run time       %.1f s" $seconds]
close $report

if {$violations || $antennas || $faults} {
    write_def $out_dir/failed.def
    error "stepping: $violations violations, $antennas antenna violations, $faults wiring faults"
}

# ===================================================================
# Stepping layout
# ===================================================================
write_def     $out_dir/fdc.def
write_verilog $out_dir/fdc.v
write_verilog -include_pwr_gnd $out_dir/fdc_pg.v
write_db      $out_dir/fdc.odb
