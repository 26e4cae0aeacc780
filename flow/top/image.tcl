read_db $::env(INPUT)

# placement density over blocks, regions and pins, without the power grid
save_image -width 2000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Regions true} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(OUTPUT)
