# ===================================================================
# parasitics.tcl : estimates and extraction at the RC extremes
# ===================================================================

# Sign-off extracts the slow corner with maximum RC and the fast one
# with minimum RC, and gives the cuts the kit's resistances. The flow
# does the same, so that its repair decisions rest on sign-off's
# numbers. Estimates before routing follow the maximum rules.
set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach {cut ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
# The hand-off extracts in openroad (flow/handoff.tcl), which takes the
# rules file with each extraction and has no such command.
if {[info commands set_extraction_rules_file] ne ""} {
    set_extraction_rules_file $rc_rules.max.calibre
}

# Extraction of each loaded corner, read back from its own SPEF
proc extract_corners {spef_dir corners} {
    global rc_rules
    foreach {corner rc} $corners {
        extract_parasitics -ext_model_file $rc_rules.$rc.calibre
        write_spef $spef_dir/$corner.spef
        read_spef -corner $corner $spef_dir/$corner.spef
    }
}
