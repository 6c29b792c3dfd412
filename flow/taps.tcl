# rows are cut flush with each macro, because the halos are blockages on the closed sides
# only; a tap at both ends of every row piece keeps the short channel rows tapped
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0 -halo_width_y 0
