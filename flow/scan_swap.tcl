source flow/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Flops of the reset synchronizers and the first stage of each synchronizer
# stay plain flops, so that no chain ends on a first stage and no reset path
# shifts. The names are those of the reset_sync and sync_bit wrappers; the
# asynchronous release pair of reset_sync is never DFFHQN in any case.
set plain_patterns {*.stage_first$* *.assert_first$* *.assert_last$* *.logic_delay$*}

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  utl::error FLW 121 "Port scan_en has no net."
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> drive flavour]} continue
  set name [$inst getName]
  set plain 0
  foreach pattern $plain_patterns {
    if {[string match $pattern $name]} { set plain 1 }
  }
  if {$plain} {
    lappend kept $name
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_en
  incr swapped
}

# The SI pins stay open until the chains are stitched after global placement.
global_connect
puts "swapped $swapped flops to SDFH, kept [llength $kept] synchronizer flops plain: $kept"

write_db $::env(STAGE_OUTPUT)
