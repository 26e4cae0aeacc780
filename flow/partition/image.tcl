read_db $::env(INPUT)

# partition with the supply nets hidden, so the macro columns and channels show
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(OUTPUT)
