set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(VIEW_OUTPUT)
set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
file mkdir $views

# ONE CORNER
# A session with several corners gives every view the slow corner's
# clock-to-output, so each corner has a session of its own.
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform_dir/lib/NLDM/fakeram7_64x28.lib

read_db $::env(STAGE_INPUT)

# NO DRIVING CELL
# write_timing_model would count the clock port's driving cell into every
# arc, 25 ps that a top level then reads as hold margin, so the SDC is read
# with set_driving_cell made a no-op.
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS OF THE MODE
# As the layout times them, with the reference pins of the port delays named.
if {$corner eq "TT"} {
  write_sdc -no_timestamp $views/mahseer_are_$mode.sdc
}

# TIMING MODEL AND ABSTRACT
if {$mode eq "func"} {
  write_timing_model -library_name mahseer_are_$corner -cell_name mahseer_are $views/mahseer_are_$corner.lib
  if {$corner eq "TT"} {
    write_abstract_lef -bloat_occupied_layers $views/mahseer_are.lef
  }
}
