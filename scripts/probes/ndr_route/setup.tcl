# Part of probe N1 (run.sh). # Shared placed database for the three NDR cases
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

read_lef tech_m7.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lib {SEQ_LVT_TT_nldm_220123.lib INVBUF_LVT_TT_nldm_220122.lib.gz SIMPLE_LVT_TT_nldm_211120.lib.gz} {
  read_liberty $lib_dir/asap7sc7p5t_$lib
}
read_verilog probe.v
link_design probe
create_clock -name core_clock -period 1.2 [get_ports clk]

# FLOORPLAN
initialize_floorplan -die_area {0 0 160 160} -core_area {5.076 5.13 154.98 154.98} -site asap7sc7p5t
source tracks_m7.tcl

set_io_pin_constraint -pin_names {clk} -region bottom:70-90
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2

# PLACEMENT
source place.tcl
detailed_placement
check_placement -verbose

# POWER
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7}
pdngen

write_db placed.odb
write_sdc placed.sdc
