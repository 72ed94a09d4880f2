# ==========================================================================
# layout.tcl : laypnr options and steps beyond OpenROAD's
# ==========================================================================

namespace eval extras {
    proc loaded {} {
        return 1
    }
}

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
# laypnr's tree builder spends skew on data paths unless -max_skew bounds
# it.
proc extras::cts_args {max_skew} {
    list -max_skew $max_skew
}

# --------------------------------------------------------------------------
# Routed repair
# --------------------------------------------------------------------------
# repair_routed_timing repairs on extracted wires, routes and extracts each
# round again, and takes back a round that loses.
proc extras::routed_repair {setup_margin hold_margin rules bottom top} {
    repair_routed_timing \
        -setup_margin $setup_margin \
        -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
}
