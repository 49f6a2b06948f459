# ============================================================================
# synth_margin.tcl : the synthesis stage margin, for gatesyn scripts
# ============================================================================

# The synthesis share of STAGE_SHARES (Makefile) times the period of clk in
# the constraints as read, in ps rounded to 0.1 ps as the flow's bars are.
proc synthesis_margin {} {
    set share ""
    foreach item $::env(STAGE_SHARES) {
        lassign [split $item =] name value
        if {$name eq "synthesis"} { set share $value }
    }
    if {$share eq ""} {
        error "synthesis_margin: no synthesis share in STAGE_SHARES"
    }
    set period [get_property [get_clocks clk] period]
    if {![string is double -strict $period] || $period <= 0} {
        error "synthesis_margin: no period on clk"
    }
    expr {round(10.0 * $share * $period) / 10.0}
}
