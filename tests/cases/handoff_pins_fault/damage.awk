# ==========================================================================
#  damage.awk : moves one pin of an abstract and drops another
# ==========================================================================
# syn_data[5] moves one M4 track (48 nm) north, and corr_ok goes.

/^  PIN corr_ok$/ {
    dropping = 1
}

dropping {
    if ($0 ~ /^  END corr_ok$/) {
        dropping = 0
    }
    next
}

/^  PIN syn_data\[5\]$/ {
    moving = 1
}

moving && $1 == "RECT" {
    $3 = sprintf("%.3f", $3 + 0.048)
    $5 = sprintf("%.3f", $5 + 0.048)
    moving = 0
}

{
    print
}
