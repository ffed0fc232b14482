# Routed top picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(TILE_LEF)
read_def $::env(ROUTED_DEF)

# Show the signal layers without the supply grid
save_image -width 3000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
