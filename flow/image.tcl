# Layout picture of one stage's database

read_db $::env(BUILD_DIR)/$::env(STAGE).odb

# Supply straps hide the cells at this scale.
set width 1200
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(BUILD_DIR)/$::env(STAGE)_$width.png
