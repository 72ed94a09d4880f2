# ==========================================================================
#  damage.awk : drops three constraints from a written mode SDC
# ==========================================================================
# The case value of scan_en and both output delays of corr_ok go, as a
# writer that lost them would leave the file. It still reads cleanly.

/^set_case_analysis .*\[get_ports \{scan_en\}\]$/ {
    next
}

/^set_output_delay .*\[get_ports \{corr_ok\}\]$/ {
    next
}

{
    print
}
