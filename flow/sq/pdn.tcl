# ===================================================================
# pdn.tcl : power grid of the square derivative
# ===================================================================

add_global_connection -net VPWR -pin_pattern {^VPWR$}   -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$}   -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# ===================================================================
# Strap plan
# ===================================================================
# Horizontal met5 straps run the full width, over the macros too, and
# are fed only at the west and east ends. The two channels hold most of
# the logic, so their straps are wider and closer. Vertical met4 straps
# join the rails to met5 wherever cells stand between the macros.
set met4_width      1.6
set met4_pitch     50.0
set met5_width      5.0
set met5_pitch    100.0
set channel_width  10.0
set channel_pitch  50.0
set pin_length     10.0

set pdn_block [ord::get_db_block]
set pdn_dbu   [$pdn_block getDefUnits]
set pdn_core  [$pdn_block getCoreArea]
set core_y0   [expr {[$pdn_core yMin] / double($pdn_dbu)}]
set core_y1   [expr {[$pdn_core yMax] / double($pdn_dbu)}]

# Band edges by the macros' own outlines
set macro_edges {}
foreach inst [$pdn_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_edges [list [expr {[$box yMin] / double($pdn_dbu)}] [expr {[$box yMax] / double($pdn_dbu)}]]
}
set macro_edges [lsort -unique -real -index 0 $macro_edges]
if {[llength $macro_edges] != 4} { error "pdn: expected four macro rows, found [llength $macro_edges]" }
lassign $macro_edges row_1 row_2 row_3 row_4

# ===================================================================
# Core grid
# ===================================================================
define_pdn_grid -name core -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset [expr {$met4_pitch / 4.0}]

# met5 over each band: south strip and row 1, channel A, row 2 to row 3,
# channel B, row 4 and north strip
set bands [list \
    $core_y0            [lindex $row_1 1] $met5_width    $met5_pitch \
    [lindex $row_1 1]   [lindex $row_2 0] $channel_width $channel_pitch \
    [lindex $row_2 0]   [lindex $row_3 1] $met5_width    $met5_pitch \
    [lindex $row_3 1]   [lindex $row_4 0] $channel_width $channel_pitch \
    [lindex $row_4 0]   $core_y1          $met5_width    $met5_pitch]
foreach {y0 y1 width pitch} $bands {
    add_pdn_stripe -grid core -layer met5 -width $width -pitch $pitch \
        -offset [expr {$y0 - $core_y0 + $pitch / 4.0}] -number_of_straps [expr {int(($y1 - $y0) / $pitch)}] \
        -extend_to_boundary
}

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ===================================================================
# SRAM connection
# ===================================================================
# The met5 straps cross each macro's met4 supply ring on its west and
# east sides, where they take vias.
define_pdn_grid -name sram -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 -halo 10.0 -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen -dont_add_pins

# ===================================================================
# Supply pins at the strap ends
# ===================================================================
set die_x0 [[$pdn_block getDieArea] xMin]
set die_x1 [[$pdn_block getDieArea] xMax]
set pin_dbu [expr {int($pin_length * $pdn_dbu)}]
foreach net_name {VPWR VGND} {
    set net  [$pdn_block findNet $net_name]
    set term [odb::dbBTerm_create $net $net_name]
    $term setIoType INOUT
    $term setSigType [$net getSigType]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
            if {[$box xMin] > $die_x0 || [$box xMax] < $die_x1} continue
            foreach {x0 x1} [list $die_x0 [expr {$die_x0 + $pin_dbu}] [expr {$die_x1 - $pin_dbu}] $die_x1] {
                set pin [odb::dbBPin_create $term]
                odb::dbBox_create $pin [$box getTechLayer] $x0 [$box yMin] $x1 [$box yMax]
                $pin setPlacementStatus FIRM
            }
        }
    }
}
