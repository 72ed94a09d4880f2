# ==========================================================================
# ring_node.sdc : ring node clock for its mutant proofs
# ==========================================================================

create_clock -name ring_clk -period 10.0 [get_ports ring_clk]
