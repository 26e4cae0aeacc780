read_db $::env(INPUT)

# Rows end at each macro's halo, with no further margin.
# Every row segment, however short, gets a tap at both ends.
tapcell -distance 25 -halo_width_x 0 -halo_width_y 0 -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

write_db $::env(OUTPUT)
