# ==========================================================================
#  load_clock_pin.awk : extra capacitance at one engine's clock pin
# ==========================================================================

# Clock net of the engine instance, from the netlist
FNR == NR {
    if ($0 ~ "^ *rimu_engine +" instance " +\\(") {
        inside = 1
    }
    if (inside && match($0, /\.clk\([^)]+\)/)) {
        net = substr($0, RSTART + 5, RLENGTH - 6)
        inside = 0
    }
    if (inside && $0 ~ /\);/) {
        inside = 0
    }
    next
}

# Its index in the SPEF's name map
/^\*NAME_MAP/ {
    in_map = 1
}

in_map && $2 == net {
    index_name = $1
}

/^\*D_NET/ {
    in_map = 0
    in_net = ($2 == net || $2 == index_name)
    if (in_net) {
        $3 = $3 + added
    }
}

/^\*CAP/ {
    in_cap = in_net
}

/^\*(RES|END)/ {
    in_cap = 0
}

# The engine's pin is the node named after its clk port.
in_cap && NF == 3 && $2 ~ /:clk$/ {
    $3 = $3 + added
    loaded = 1
}

{
    print
}

END {
    if (net == "" || !loaded) {
        print "load_clock_pin: no clk pin of " instance " loaded" > "/dev/stderr"
        exit 1
    }
}
