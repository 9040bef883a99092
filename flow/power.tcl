source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M7 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
# 84 M6 tracks a pair, so that every strap keeps the same place on the track grid.
set m6_offset 0.512
set m6_pitch 5.376
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 2.144 -pitch $m6_pitch -offset $m6_offset

# A 6 um tall 64x28 is crossed by one M6 strap of each rail. The rail
# without a bundle over it dropped 38 mV through that one strap, so four
# more VDD straps sit midway between the regular ones, from below each 64x28
# row to above it (VSS has its bundle overhead there and stays as it is).
set metadata_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x28"} continue
  set bottom [expr {double([[$inst getBBox] yMin]) / $dbu - $core_bottom}]
  if {$bottom ni $metadata_rows} { lappend metadata_rows $bottom }
}
foreach bottom $metadata_rows {
  set first [expr {$m6_offset + $m6_pitch / 4 + floor(($bottom - $m6_offset - $m6_pitch / 4) / ($m6_pitch / 2)) * ($m6_pitch / 2)}]
  add_pdn_stripe -grid core -layer M6 -nets VDD -width 0.544 -spacing 2.144 -pitch [expr {$m6_pitch / 2}] -offset $first -number_of_straps 4
}

# M7 BUNDLES
# Rule, from the die origin: a VDD bundle is centred on the M7 track nearest
# x = 12.5 + 50k um and a VSS bundle on the track nearest x = 37.5 + 50k um.
# Each bundle has twenty 0.544 um straps at 0.64 um (10 tracks), 12.7 um in
# all. The kit allows no M7 wider than 0.64 um, so a bump lands on the
# straps themselves and the block draws no pad.
set bump_origin 12.5
set bump_pitch 50.0
set m7_offset 0.016
set m7_pitch 0.064
set bundle_straps 20
set strap_width 0.544
set strap_pitch 0.64
set bundle_half [expr {(($bundle_straps - 1) * $strap_pitch + $strap_width) / 2}]
set bundles {}
for {set site $bump_origin} {$site + $bundle_half <= $core_right} {set site [expr {$site + $bump_pitch / 2}]} {
  set centre [expr {$m7_offset + round(($site - $m7_offset) / $m7_pitch) * $m7_pitch}]
  if {$centre - $bundle_half < $core_left} continue
  set net [expr {round(($site - $bump_origin) / ($bump_pitch / 2)) % 2 == 0 ? "VDD" : "VSS"}]
  set first [expr {$centre - ($bundle_straps - 1) * $strap_pitch / 2}]
  lappend bundles [list $net $first]
  add_pdn_stripe -grid core -layer M7 -nets $net -width $strap_width -spacing [expr {$strap_pitch - $strap_width}] -pitch $strap_pitch \
    -number_of_straps $bundle_straps -offset [expr {$first - $core_left}]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cuts at 78 nm keep 46 nm between V6 cuts, against the deck's 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# MACRO GRIDS
# M5 over the macros' M4 supply pins, up to the core grid's M6. The 64x28
# has its M5 at half the pitch, for twice the vias into its short pins.
define_pdn_grid -name data_macros -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid data_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid data_macros -layers {M4 M5}
add_pdn_connect -grid data_macros -layers {M5 M6}

define_pdn_grid -name metadata_macros -voltage_domains CORE -macro -cells fakeram7_64x28 -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid metadata_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.5
add_pdn_connect -grid metadata_macros -layers {M4 M5}
add_pdn_connect -grid metadata_macros -layers {M5 M6}

pdngen

# LANDING POINTS
# Bumps sit at (12.5 + 50i, 12.5 + 50j) um for VDD and (37.5 + 50i,
# 37.5 + 50j) um for VSS. The top level lands each one through its own pad
# layer on every strap of the bundle below it, so each site inside the core
# gives one feed point per strap, for the drop analysis and for sign-off.
set landing_file [open $flow_build/supply_landings.txt w]
set sites 0
foreach bundle $bundles {
  lassign $bundle net first
  set first_row [expr {$net eq "VDD" ? $bump_origin : $bump_origin + $bump_pitch / 2}]
  for {set row $first_row} {$row <= $core_top} {set row [expr {$row + $bump_pitch}]} {
    if {$row < $core_bottom} continue
    incr sites
    for {set strap 0} {$strap < $bundle_straps} {incr strap} {
      puts $landing_file [format "%s M7 %.3f %.3f" $net [expr {$first + $strap * $strap_pitch}] $row]
    }
  }
}
close $landing_file
puts "[llength $bundles] M7 bundles, $sites landing sites"

write_db $::env(STAGE_OUTPUT)
