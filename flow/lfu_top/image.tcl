# Picture of the placed top

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
read_lef $lef_dir/fakeram7_64x28.lef
read_lef $::env(PORT_LEF)
read_def $::env(IMAGE_DEF)

# Show cells, macros and pins, without the supply grid and tracks
save_image -width 800 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    -display_option {{Tracks/Pref} false} -display_option {{Tracks/Non Pref} false} $::env(IMAGE_PNG)
