# ===================================================================
# floorplan.tcl : square outline, four macro rows, taps, scan and pins
# ===================================================================

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl

set block   [ord::get_db_block]
set dbu     [$block getDefUnits]
set out_dir $::env(FDC_STAGE_DIR)

# ===================================================================
# Sizes
# ===================================================================
# The square keeps release 3.0's die area. Bands from south: strip, row
# 1, channel A, row 2, middle strip, row 3, channel B, row 4, strip.
set core_width   2496.0
set core_height  2496.0
set south_strip    50.0
set channel_a     300.0
set middle_strip  100.0
set channel_b     330.0
set gap           150.0
set halo           10.0
set die_margin     10.0
set tap_distance   14.0
set tap_master   sky130_fd_sc_hd__tapvpwrvgnd_1

set site {}
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite unithd]] ne "NULL"} { set site $found }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width  [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set macro_area   [expr {[llength $macros] * $macro_width * $macro_height}]

# Bands snap to whole rows and the two macros of a row to whole sites
proc rows_of {length row_height} { expr {int(round($length / $row_height))} }
proc snap_row {y row_height} { expr {[rows_of $y $row_height] * $row_height} }
set core_width  [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {[rows_of $core_height $row_height] * $row_height}]
set row_y {}
set y [snap_row $south_strip $row_height]
foreach after [list $channel_a $middle_strip $channel_b 0.0] {
    lappend row_y $y
    set y [snap_row [expr {$y + $macro_height + $after}] $row_height]
}
set north_strip [expr {$core_height - [lindex $row_y end] - $macro_height}]
set macro_pitch [expr {ceil(($macro_width + $gap) / $site_width) * $site_width}]
set row_span    [expr {$macro_pitch + $macro_width}]
set end_span    [expr {floor(($core_width - $row_span) / 2.0 / $site_width) * $site_width}]
if {$north_strip < $south_strip - $row_height} {
    error "floorplan: core height $core_height um leaves a north strip of $north_strip um"
}

# ===================================================================
# Outline
# ===================================================================
set margin_x   [expr {ceil($die_margin / $site_width) * $site_width}]
set margin_y   [expr {ceil($die_margin / $row_height) * $row_height}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site      [$site getName]
source $platform/make_tracks.tcl
set_routing_layers -signal met1-met4 -clock met3-met4

set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# ===================================================================
# Macro rows
# ===================================================================
# Port 1, the read port, lies on the north edge in R0 and on the south
# edge in MX. The input buffers and tracker state face channel A, all
# four banks channel B.
proc macros_named {macros pattern} {
    set found {}
    foreach inst $macros {
        if {[string match $pattern [$inst getName]]} { dict set found [$inst getName] $inst }
    }
    lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }
}
set rows [list \
    [macros_named $macros u_ib*] \
    [macros_named $macros u_ts*] \
    [concat [macros_named $macros u_bank0*] [macros_named $macros u_bank1*]] \
    [concat [macros_named $macros u_bank2*] [macros_named $macros u_bank3*]]]
foreach row $rows y $row_y orient {R0 MX R0 MX} {
    if {[llength $row] != 2} { error "floorplan: expected two macros in each row, found [llength $row]" }
    set x [expr {$core_x + $end_span}]
    foreach inst $row {
        place_macro -macro_name [$inst getName] -location [list $x [expr {$core_y + $y}]] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        set x [expr {$x + $macro_pitch}]
    }
}

# ===================================================================
# Rows, taps and scan flops
# ===================================================================
tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_master \
    -halo_width_x   $halo \
    -halo_width_y   $halo \
    -row_min_width  15.0

scan_replace_flops

# ===================================================================
# Pins
# ===================================================================
# Front end under row 1, demodulator above the middle of row 4, clocks,
# resets and scan on the west edge and status on the east edge, both at
# the middle strip. Each group is spread evenly in bit order.
proc extent {insts} {
    set dbu [[ord::get_db_block] getDefUnits]
    set boxes [lmap inst $insts { $inst getBBox }]
    list [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] / double($dbu)}] \
         [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] / double($dbu)}] \
         [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] / double($dbu)}] \
         [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] / double($dbu)}]
}

proc spread_pins {patterns edge from to} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
    }
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDefUnits]
    set step [expr {($to - $from) / double([llength $names])}]
    set position [expr {$from + $step / 2.0}]
    foreach name $names {
        switch $edge {
            bottom { set location [list $position [expr {[$die yMin] / double($dbu)}]]; set layer met2 }
            top    { set location [list $position [expr {[$die yMax] / double($dbu)}]]; set layer met2 }
            left   { set location [list [expr {[$die xMin] / double($dbu)}] $position]; set layer met3 }
            right  { set location [list [expr {[$die xMax] / double($dbu)}] $position]; set layer met3 }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

lassign [extent [lindex $rows 0]] fe_x0 - fe_x1 -
lassign [extent [lindex $rows 1]] - - - middle_y0
lassign [extent [lindex $rows 2]] - middle_y1 - -
lassign [extent [lindex $rows 3]] bank_x0 - bank_x1 -
set bank_middle [expr {($bank_x0 + $bank_x1) / 2.0}]

spread_pins {fe_data* fe_valid} bottom $fe_x0 $fe_x1
spread_pins {dm_data* dm_valid dm_last dm_ready} top \
    [expr {$bank_middle - $macro_width / 2.0}] [expr {$bank_middle + $macro_width / 2.0}]
spread_pins {st_*} right $middle_y0 $middle_y1
spread_pins {clk_core rst_core_n clk_fe rst_fe_n scan_en scan_mode scan_in* scan_out*} left $middle_y0 $middle_y1

# ===================================================================
# Power grid
# ===================================================================
source [file dirname [info script]]/pdn.tcl

# ===================================================================
# Results
# ===================================================================
set tap_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        set tap_area [expr {$tap_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu) / $dbu}]
    }
}
set band_heights [list \
    "south strip"  [lindex $row_y 0] \
    "channel A"    [expr {[lindex $row_y 1] - [lindex $row_y 0] - $macro_height}] \
    "middle strip" [expr {[lindex $row_y 2] - [lindex $row_y 1] - $macro_height}] \
    "channel B"    [expr {[lindex $row_y 3] - [lindex $row_y 2] - $macro_height}] \
    "north strip"  $north_strip]
set report [open $out_dir/floorplan.rpt w]
puts $report [format "%-28s %12.1f um" "die width"          $die_width]
puts $report [format "%-28s %12.1f um" "die height"         $die_height]
puts $report [format "%-28s %12.1f um" "core width"         $core_width]
puts $report [format "%-28s %12.1f um" "core height"        $core_height]
puts $report [format "%-28s %12.3f"    "aspect ratio"       [expr {max($die_width, $die_height) / min($die_width, $die_height)}]]
foreach {name height} $band_heights {
    puts $report [format "%-28s %12.1f um" $name $height]
}
puts $report [format "%-28s %12.1f um" "end of macro rows"  $end_span]
puts $report [format "%-28s %12.1f um" "gap in each row"    [expr {$macro_pitch - $macro_width}]]
puts $report [format "%-28s %12.0f um2" "synthesized cell area" $cell_area]
puts $report [format "%-28s %12.0f um2" "macro area"        $macro_area]
puts $report [format "%-28s %12.0f um2" "tap area"          $tap_area]
puts $report [format "%-28s %12.1f %%" "synthesized utilization" [expr {100.0 * ($cell_area + $macro_area + $tap_area) / ($core_width * $core_height)}]]
close $report

write_db  $out_dir/fdc.odb
write_def $out_dir/fdc.def
