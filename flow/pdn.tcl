# ===================================================================
# pdn.tcl : power grid of the fdc block
# ===================================================================

# Supply nets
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
# Horizontal met5 straps run the full length, over the macros too, and
# are fed only at the west and east ends. The central channel holds most
# of the logic, so its straps are wider and closer. Vertical met4 straps
# join the rails to met5 wherever the macros leave met4 free: in the
# outer strips, the channel, the gaps and the row ends.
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

# Channel between the macro rows, by the macros' own outlines
set south_top    $core_y0
set north_bottom $core_y1
foreach inst [$pdn_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set south_top [expr {max($south_top, [$box yMax] / double($pdn_dbu))}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin] / double($pdn_dbu))}]
    }
}

# ===================================================================
# Core grid
# ===================================================================
define_pdn_grid -name core -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset [expr {$met4_pitch / 4.0}]

# met5 in three bands: south half, channel, north half
set south_count   [expr {int(($south_top - $core_y0) / $met5_pitch)}]
set channel_count [expr {int(($north_bottom - $south_top) / $channel_pitch)}]
set north_offset  [expr {$north_bottom - $core_y0 + $met5_pitch / 4.0}]
set north_count   [expr {int(($core_y1 - $north_bottom) / $met5_pitch)}]
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch \
    -offset [expr {$met5_pitch / 4.0}] -number_of_straps $south_count -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width $channel_width -pitch $channel_pitch \
    -offset [expr {$south_top - $core_y0 + $channel_pitch / 4.0}] -number_of_straps $channel_count -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch \
    -offset $north_offset -number_of_straps $north_count -extend_to_boundary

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
# The chip's grid joins the block at the west and east ends of the met5
# straps only, so each strap end becomes a short block pin.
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
