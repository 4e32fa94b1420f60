set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_FILE)

# The supply grid covers the cells, so the picture leaves it out. Display controls need the hidden
# window of the viewer.
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  save_image -resolution 0.25 $::env(IMAGE)
} false
