# ==========================================================================
# picture.tcl : layout picture of a placed or routed DEF
# ==========================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Rails and supply straps would hide the cells, and taps add nothing.
save_image -width 800 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    -display_option {Instances/Physical/* false} \
    $::env(PICTURE)
