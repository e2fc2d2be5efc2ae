set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_def $::env(STAGE_DEF)

save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
