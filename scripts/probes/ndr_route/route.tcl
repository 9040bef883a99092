# Part of probe N1 (run.sh). # One NDR case: global and detailed route of the placed probe
set case $::env(NDR_CASE)
set clock_layers M4-M7
set run runs/$case
if { [info exists ::env(NDR_CLOCK_LAYERS)] } {
  set clock_layers $::env(NDR_CLOCK_LAYERS)
  set run runs/${case}_$clock_layers
}
file mkdir $run

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach lib {SEQ_LVT_TT_nldm_220123.lib INVBUF_LVT_TT_nldm_220122.lib.gz SIMPLE_LVT_TT_nldm_211120.lib.gz} {
  read_liberty $lib_dir/asap7sc7p5t_$lib
}
read_db placed.odb
read_sdc placed.sdc
source nets.tcl
set_thread_count 4

# NON-DEFAULT RULE
switch $case {
  legal  { create_ndr -name clock_rule -width {M4:M5 0.12 M6:M7 0.16} -spacing {M4:M7 *2} }
  space  { create_ndr -name clock_rule -spacing {M4:M7 *2} }
  double { create_ndr -name clock_rule -width {M4:M7 *2} -spacing {M4:M7 *2} }
}
set block [ord::get_db_block]
foreach name $clock_nets {
  [$block findNet $name] setSigType CLOCK
}
foreach name $ndr_nets {
  assign_ndr -ndr clock_rule -net $name
}
set ndr [$block findNonDefaultRule clock_rule]
foreach layer_name {M2 M3 M4 M5 M6 M7} {
  set layer_rule [$ndr getLayerRule [[ord::get_db_tech] findLayer $layer_name]]
  puts "NDR $layer_name width [ord::dbu_to_microns [$layer_rule getWidth]] spacing [ord::dbu_to_microns [$layer_rule getSpacing]]"
}

# GLOBAL ROUTE
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock $clock_layers
global_route -congestion_report_file $run/grt_congestion.rpt -verbose

# DETAILED ROUTE
set start [clock seconds]
detailed_route -output_drc $run/drc.rpt -output_maze $run/maze.log -verbose 1
puts "DRT wall seconds [expr {[clock seconds] - $start}]"

write_db $run/routed.odb
write_def $run/routed.def
