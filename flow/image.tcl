# LAYOUT PICTURE
# Environment: IMAGE_LEFS (technology LEF first), IMAGE_DEF, IMAGE_PNG and
# IMAGE_WIDTH in pixels. The supply grid is hidden so that the cells show.
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/names false} \
  -display_option {Tracks/Pref false} \
  $::env(IMAGE_PNG)
