# ==========================================================================
# synth_stages.tcl : flow synthesis that also writes its stages
# ==========================================================================

# The stages guide the equivalence check and leave the netlist unchanged,
# so this run must give the flow's netlist byte for byte.
rename synthesize synthesize_flow

proc synthesize {args} {
    synthesize_flow {*}$args -stages $::env(STAGES_DIR)
}

source tools/synth.tcl
