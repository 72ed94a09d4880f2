# ==========================================================================
#  scale_caps.awk : every capacitance of a SPEF times a factor
# ==========================================================================

/^\*D_NET/ {
    $3 = $3 * factor
    section = "net"
    print
    next
}

/^\*CAP/ {
    section = "cap"
    print
    next
}

/^\*(RES|CONN|END)/ {
    section = "other"
    print
    next
}

section == "cap" && NF >= 3 {
    $NF = $NF * factor
}

{
    print
}
