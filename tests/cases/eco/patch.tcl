# A small block for the checks of the wire patch (flow/wire_patch.tcl): two
# buffers at (1.08, 0.54) and (4.32, 0.54) um joined by net n0, whose wire
# is one M2 segment from (1.296, 0.675) to (4.428, 0.675) um. The session
# writes the block to CASE_WORK/in.odb and the patch of CASE_KIND to
# CASE_WORK/patch.txt:
#   good        keeps the segment and adds an M3 segment to n0;
#   other_route keeps a segment that n0 does not hold (FLW-1104);
#   bad_line    has a line of an unknown kind (FLW-1102);
#   no_net      names a net that the block lacks (FLW-1103);
#   no_length   adds a segment that starts where it ends, which the
#               encoder draws as a point only (FLW-1105);
#   no_file     writes no patch (FLW-1101).
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
set work $::env(CASE_WORK)
set kind $::env(CASE_KIND)

set handle [open $work/case.v w]
puts $handle "module patch_case ();"
puts $handle "  wire n0, m0;"
puts $handle "  BUFx2_ASAP7_75t_L a0 (.A(m0), .Y(n0));"
puts $handle "  BUFx2_ASAP7_75t_L b0 (.A(n0), .Y());"
puts $handle "endmodule"
close $handle
read_verilog $work/case.v
link_design patch_case
initialize_floorplan -die_area {0 0 5.4 5.4} -core_area {0.54 0.54 4.86 4.86} -site asap7sc7p5t
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach {name x} {a0 1080 b0 4320} {
  set inst [$block findInst $name]
  $inst setLocation $x 540
  $inst setPlacementStatus PLACED
}
set net [$block findNet n0]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M2] ROUTED
$encoder addPoint 1296 675
$encoder addPoint 4428 675
$encoder end
write_db $work/in.odb

set lines [dict create \
  good        {{keep n0 M2 1296 675 4428 675} {add n0 M3 1296 675 1296 999}} \
  other_route {{keep n0 M2 1296 711 4428 711} {add n0 M3 1296 675 1296 999}} \
  bad_line    {{keep n0 M2 1296 675 4428 675} {move n0 M3 1296 675 1296 999}} \
  no_net      {{keep n9 M2 1296 675 4428 675}} \
  no_length   {{keep n0 M2 1296 675 4428 675} {add n0 M3 1296 675 1296 675}} \
  no_file     {}]
if {$kind ne "no_file"} {
  set handle [open $work/patch.txt w]
  puts $handle "# case $kind"
  foreach line [dict get $lines $kind] { puts $handle $line }
  close $handle
}
puts "CASE: block written"
