# Picture of the placed top, from its DEF
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_256x32.lef
read_lef $::env(BANK_LEF)
read_def $::env(TOP_DEF)

# Cells are drawn only where they span a few pixels, so the picture is
# taken large and scaled down afterwards.
save_image -resolution 0.15 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(TOP_IMAGE)
