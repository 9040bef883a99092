source flow/setup.tcl

# Same halo as the macro stage, so no row starts inside a keep-out.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.16 -halo_width_y 2.16
global_connect

write_db $::env(STAGE_OUTPUT)
