source flow/settings.tcl
set_thread_count $::env(THREADS)
set platform_dir $::env(PLATFORM_DIR)
set flow_build $::env(FLOW_BUILD)

read_db $::env(STAGE_INPUT)

# SLOW CORNER LIBRARIES
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform_dir/lib/NLDM/fakeram7_64x28.lib

read_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
