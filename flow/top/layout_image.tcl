read_db $::env(INPUT)

# routed top: signal and clock wiring over the partitions' outlines, without the power mesh
save_image -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(OUTPUT)
