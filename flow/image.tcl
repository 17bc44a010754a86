# Layout picture of one stage's database

read_db $::env(BUILD_DIR)/$::env(STAGE).odb

# Supply straps hide the cells at this scale.
save_image -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(BUILD_DIR)/$::env(STAGE).png
