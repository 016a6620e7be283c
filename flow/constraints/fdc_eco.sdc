# ===================================================================
# fdc_eco.sdc : ECO revision additions to the block constraints
# ===================================================================

# ===================================================================
# clk_core
# ===================================================================
# The specification's limit keeps a 0.39 ns setup uncertainty on
# clk_core, 3% of the base period, which is above 3% of 12.5 ns.
if {[info exists ::SIGNOFF_MODE] && $::SIGNOFF_MODE eq "func"} {
    set_clock_uncertainty -setup 0.39 [get_clocks clk_core]
}
