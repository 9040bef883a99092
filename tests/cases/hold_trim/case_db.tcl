# A hold buffer for the cases of the hold trim's sessions: the placed
# database STAGE_INPUT gets hold1 (BUFx2) between the first register's Q
# and one of its D loads, and is written to CASE_WORK/hold.odb, with an
# extraction that holds only the buffer's output net (CASE_WORK/hold.spef).
source flow/corners.tcl
set work $::env(CASE_WORK)
set block [ord::get_db_block]

set source ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal] && [[$other getMTerm] getName] eq "D"} { set source $iterm; set load $other; break }
    }
    if {$source ne ""} break
  }
  if {$source ne ""} break
}
if {$source eq ""} { error "no register output with a load in $::env(STAGE_INPUT)" }

# BUFFER
set net [$source getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] hold1]
set output [odb::dbNet_create $block hold1_net]
$load disconnect
$load connect $output
[$buffer findITerm A] connect $net
[$buffer findITerm Y] connect $output
set location [[$load getInst] getLocation]
$buffer setLocation {*}$location
$buffer setPlacementStatus PLACED
write_db $work/hold.odb

set handle [open $work/hold.spef w]
puts $handle {*SPEF "IEEE 1481-1998"
*DESIGN "mahseer_are"
*DATE "case"
*VENDOR "case"
*PROGRAM "case"
*VERSION "1"
*DESIGN_FLOW "NETLIST_TYPE_VERILOG"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY
}
regsub -all {[][/.$\\]} [[$load getInst] getName] {\\&} name
puts $handle "*D_NET hold1_net 1.0\n*CONN\n*I hold1:Y O\n*I $name:[[$load getMTerm] getName] I\n*CAP\n1 hold1:Y 1.0\n*END"
close $handle
puts "CASE: hold1 drives [[$load getInst] getName]/[[$load getMTerm] getName] from [[$source getInst] getName]"
