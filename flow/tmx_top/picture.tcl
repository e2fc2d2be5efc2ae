read_lef $::env(TOP_TECH_LEF)
foreach lef $::env(TOP_CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(TOP_SRAM_LEF)
read_lef $::env(PORT_LEF)
read_def $::env(TOP_DEF)

# Supply straps hide everything under them, so they are left out.
save_image -resolution 0.27 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    $::env(TOP_IMAGE)
