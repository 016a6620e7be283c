# ===================================================================
# handoff.tcl : hand-off views of one routed revision
# ===================================================================

set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lib $::env(HANDOFF_SRAM_LIB)
set view     $::env(HANDOFF_VIEW)
set output   $::env(HANDOFF_OUTPUT)

set_thread_count 2

# ===================================================================
# Timing views
# ===================================================================
# One corner and one mode a session. With several corners loaded, a
# view written for the fast corner takes the slow clock-to-output.
if {$view in {model sdc}} {
    set corner $::env(HANDOFF_CORNER)
    read_liberty $cell_lib/sky130_fd_sc_hd__${corner}.lib
    read_liberty $sram_lib

    set SIGNOFF_MODE     $::env(HANDOFF_MODE)
    set CORE_PERIOD      $::env(HANDOFF_PERIOD)
    set clock_tree_built 1
}

# The parasitics are extracted as sign-off extracts them, in openroad
# from the DEF (see Parasitics below). The router's database is its own
# format, which openroad cannot read.
if {$view eq "spef"} {
    if {[info commands set_extraction_version] ne ""} {
        error "handoff: the spef view is extracted in openroad, not in the router"
    }
    foreach lef $::env(HANDOFF_LEFS) { read_lef $lef }
    read_def $::env(HANDOFF_DEF)
} else {
    read_db $::env(HANDOFF_DB)
}

# ===================================================================
# Abstract
# ===================================================================
# Cover of a layer less the given holes, as rectangles in slabs
proc cover_minus {cover holes} {
    lassign $cover x0 y0 x1 y1
    set edges [list $y0 $y1]
    foreach hole $holes {
        lassign $hole hx0 hy0 hx1 hy1
        if {$hy0 > $y0 && $hy0 < $y1} { lappend edges $hy0 }
        if {$hy1 > $y0 && $hy1 < $y1} { lappend edges $hy1 }
    }
    set edges [lsort -integer -unique $edges]
    set rects {}
    foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
        set spans {}
        foreach hole $holes {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hy0 <= $bottom && $hy1 >= $top && $hx1 > $x0 && $hx0 < $x1} {
                lappend spans [list $hx0 $hx1]
            }
        }
        set left $x0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span hx0 hx1
            if {$hx0 > $left} { lappend rects [list $left $bottom $hx0 $top] }
            if {$hx1 > $left} { set left $hx1 }
        }
        if {$left < $x1} { lappend rects [list $left $bottom $x1 $top] }
    }
    return $rects
}

proc box_coords {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

if {$view eq "abstract"} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set dbu   [$tech getDbUnitsPerMicron]
    set die   [box_coords [$block getDieArea]]

    # Pin shapes by layer
    array set pins {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pins([[$box getTechLayer] getName]) [box_coords $box]
            }
        }
    }

    # Signal layers are closed over the whole block. Each pin is cut out
    # of the cover with one minimum spacing around it, so that a chip
    # wire can land on it from outside the block.
    set obstructions {}
    foreach layer {li1 met1 met2 met3 met4} {
        set spacing [[$tech findLayer $layer] getSpacing]
        set holes {}
        if {[info exists pins($layer)]} {
            foreach pin $pins($layer) {
                lassign $pin px0 py0 px1 py1
                lappend holes [list [expr {$px0 - $spacing}] [expr {$py0 - $spacing}] \
                                    [expr {$px1 + $spacing}] [expr {$py1 + $spacing}]]
            }
        }
        lappend obstructions $layer [cover_minus $die $holes]
    }

    # The met5 straps are obstructions but for their west and east ends,
    # which are the supply pins where the chip grid joins the block. The
    # end is left open across the strap's full width.
    set straps {}
    foreach net_name {VPWR VGND} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "met5"} {
                    continue
                }
                set strap [box_coords $sbox]
                lassign $strap sx0 sy0 sx1 sy1
                set holes {}
                foreach pin $pins(met5) {
                    lassign $pin px0 py0 px1 py1
                    if {$px1 > $sx0 && $px0 < $sx1 && $py1 > $sy0 && $py0 < $sy1} {
                        lappend holes [list $px0 $sy0 $px1 $sy1]
                    }
                }
                # A strap that stops short of both die edges, as the
                # macro grid's over the square's outer macro rows, has no
                # pin end and is an obstruction whole.
                set inside [expr {$sx0 > [lindex $die 0] && $sx1 < [lindex $die 2]}]
                if {[llength $holes] != 2 && !($inside && ![llength $holes])} {
                    error "handoff: met5 strap of $net_name at y [expr {$sy0 / double($dbu)}] has [llength $holes] pin ends, not 2"
                }
                lappend straps {*}[cover_minus $strap $holes]
            }
        }
    }
    lappend obstructions met5 $straps

    set obs_text "  OBS\n"
    foreach {layer rects} $obstructions {
        append obs_text "    LAYER $layer ;\n"
        foreach rect $rects {
            append obs_text "      RECT"
            foreach coord $rect {
                append obs_text [format " %.3f" [expr {$coord / double($dbu)}]]
            }
            append obs_text " ;\n"
        }
    }
    append obs_text "  END\n"

    # Pins and their antenna data come from the writer, and its own
    # obstruction section, which closes met5 whole, is replaced.
    write_abstract_lef -bloat_occupied_layers $output.tmp
    set channel [open $output.tmp]
    set text [read $channel]
    close $channel
    if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obs_text" text]} {
        error "handoff: no obstruction section in the written abstract"
    }
    set channel [open $output.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $output.tmp $output
    puts "handoff: [llength $straps] met5 obstructions, pins on [lsort [array names pins]]"
}

# ===================================================================
# Netlists
# ===================================================================
# Fill cells hold no devices and leave both netlists. Taps stay in the
# one with supplies, where LVS sees them.
if {$view eq "netlist"} {
    set fill {sky130_fd_sc_hd__fill_*}
    write_verilog -remove_cells [list $fill sky130_fd_sc_hd__tapvpwrvgnd_1] $output
    write_verilog -include_pwr_gnd -remove_cells [list $fill] $::env(HANDOFF_OUTPUT_PG)
}

# ===================================================================
# Parasitics
# ===================================================================
# Sign-off's extraction, so that a chip timing the block flat sees the
# signed-off slack: openroad's extractor on the routed DEF, the kit's
# cut resistances from the flow's settings, model 0 of the corner's
# rules. The router's own extractor, with the same rules and
# resistances, reads 3 to 6 % more capacitance, some 0.2 fF a met1-met2
# via, and up to 0.33 ns less setup slack at the slow corner, whatever
# its engine version or options (design review, finding H5).
if {$view eq "spef"} {
    source [file dirname [info script]]/parasitics.tcl
    set rules $rc_rules.$::env(HANDOFF_RC).calibre
    # Without a readable file the extraction would fall back to the LEF
    if {![file readable $rules]} {
        error "handoff: no extraction rules $rules"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $output.tmp
    file rename -force $output.tmp $output
}

# ===================================================================
# Constraints of a mode
# ===================================================================
# The port budgets take their reference pin from the clock arrivals, so
# the parasitics are read before the constraints.
if {$view eq "sdc"} {
    read_spef $::env(HANDOFF_SPEF)
    read_sdc $::env(HANDOFF_SDC)
    write_sdc $output
}

# ===================================================================
# Timing model of a corner and mode
# ===================================================================
# The model's SDC is the design's without set_driving_cell, which
# write_timing_model would count into every arc. A load set after the
# SPEF is timed wrongly until the SPEF is read again, so it is read on
# both sides of the SDC. The model leaves out the SDC's derates, which
# the chip's timing applies to the block's cell.
if {$view eq "model"} {
    set channel [open $::env(HANDOFF_SDC)]
    set text [read $channel]
    close $channel
    regsub -all -line {^\s*set_driving_cell\M.*$} $text "" text
    if {[string match "*set_driving_cell*" $text]} {
        error "handoff: a set_driving_cell line is left in the model's SDC"
    }
    set model_sdc $::env(HANDOFF_WORK)/model_${SIGNOFF_MODE}_${corner}.sdc
    set channel [open $model_sdc w]
    puts -nonewline $channel $text
    close $channel

    read_spef $::env(HANDOFF_SPEF)
    read_sdc $model_sdc
    read_spef $::env(HANDOFF_SPEF)
    report_checks -path_delay min_max -format summary

    write_timing_model -library_name [file rootname [file tail $output]] -cell_name fdc $output
}
