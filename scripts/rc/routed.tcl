# Usage: RC_DB=5_2_detail_route.odb RC_SPEF=5_2_detail_route.spef RC_WORK=folder
#        openroad -exit scripts/rc/routed.tcl
proc fail {detail} {
  puts "ERROR routed: $detail"
  exit 1
}

foreach name {RC_DB RC_SPEF RC_WORK} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "[expr {[info exists ::env($name)] ? $::env($name) : $name}] does not exist"
  }
}
set work $::env(RC_WORK)
source [file join [file dirname [info script]] spef.tcl]

set metals {M1 M2 M3 M4 M5 M6 M7}
set cuts {V1 V2 V3 V4 V5 V6}

# ROUTED WIRES
# Length is taken centre line to centre line, as the estimates count it,
# and every via is counted on its cut layer.
read_db $::env(RC_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set decoder [odb::dbWireDecoder]
set nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set name [string map {\\ {}} [$net getName]]
  lappend nets $name
  set kind($name) [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
  set pins($name) [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  foreach layer [concat $metals $cuts] { set amount($name,$layer) 0.0 }
  set box {}
  set previous {}
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      set previous [lrange [$decoder getPoint] 0 1]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {$box eq {}} {
        set box [list $x $y $x $y]
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
      }
      if {$previous ne {}} {
        set layer [[$decoder getLayer] getName]
        set step [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
        set amount($name,$layer) [expr {$amount($name,$layer) + double($step) / $dbu}]
      }
      set previous [list $x $y]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set cut V[string range [[$via getBottomLayer] getName] 1 end]
      set amount($name,$cut) [expr {$amount($name,$cut) + 1}]
    }
  }
  if {$box eq {}} {
    set box {0 0 0 0}
  }
  lassign $box x0 y0 x1 y1
  set centre($name) [format "%.1f\t%.1f" [expr {0.5 * ($x0 + $x1) / $dbu}] [expr {0.5 * ($y0 + $y1) / $dbu}]]
}
puts "routed wires: [llength $nets] nets in $::env(RC_DB)"

# EXTRACTED PARASITICS
if {[catch {spef_read $::env(RC_SPEF) net_c net_r net_coupling net_sinks} message]} {
  fail $message
}

# TABLES
set handle [open $work/nets.tsv w]
puts $handle [join [concat net kind pins x y $metals $cuts c_ff coupling_ff r_ohm] "\t"]
set sink_handle [open $work/sinks.tsv w]
set missing 0
foreach name $nets {
  if {![info exists net_c($name)]} {
    incr missing
    continue
  }
  set row [list $name $kind($name) $pins($name) $centre($name)]
  foreach layer [concat $metals $cuts] { lappend row [format %.3f $amount($name,$layer)] }
  lappend row [format %.4f $net_c($name)] [format %.4f $net_coupling($name)] [format %.2f $net_r($name)]
  puts $handle [join $row "\t"]
  foreach {pin delay} $net_sinks($name) {
    puts $sink_handle [format "%s\t%s\t%.4f" $name $pin $delay]
  }
}
close $handle
close $sink_handle
puts "extracted parasitics: [array size net_c] nets in $::env(RC_SPEF), $missing routed nets without them"
if {$missing > 0.01 * [llength $nets]} {
  fail "more than 1% of the routed nets have no parasitics"
}
