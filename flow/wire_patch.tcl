# WIRE PATCH
# Mends router faults that routing again does not clear, by adding wire
# segments to a routed net. The patch file (WIRE_PATCH) holds one edit a
# line, in database units, besides comments (#) and blank lines:
#   keep NET LAYER X1 Y1 X2 Y2   a segment that the net's wire must hold
#   add  NET LAYER X1 Y1 X2 Y2   a segment to add to the net's wire
# Every keep line is checked before anything is added, so a patch written
# for one route stops on any other: the edits are drawn against the shapes
# that they name, and a route that moved them needs a patch of its own.
# The stage adds shapes only. Sign-off's routing, DRC and LVS checks judge
# the result; the final stage extracts it again.

proc patch_error {code message} {
  utl::error FLW $code $message
}

if {![info exists ::env(WIRE_PATCH)] || ![file readable $::env(WIRE_PATCH)]} {
  patch_error 1101 "No readable wire patch (WIRE_PATCH)."
}
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SEGMENTS
# The straight segments of a net's wire, one {layer x1 y1 x2 y2} each, with
# the lower point first: each path of the wire
# is read point to point; vias and rectangles are skipped.
proc wire_segments {wire} {
  set segments {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && $last ne $point} {
        lappend segments [normal_segment $layer {*}$last {*}$point]
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getLayer] getName]
    }
  }
  return $segments
}

proc normal_segment {layer x1 y1 x2 y2} {
  if {$x1 > $x2 || ($x1 == $x2 && $y1 > $y2)} {
    return [list $layer $x2 $y2 $x1 $y1]
  }
  return [list $layer $x1 $y1 $x2 $y2]
}

# READ
set keeps {}
set adds {}
set handle [open $::env(WIRE_PATCH)]
set number 0
foreach line [split [read $handle] \n] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 7 || [lindex $line 0] ni {keep add}} {
    patch_error 1102 "$::env(WIRE_PATCH) line $number is not 'keep|add NET LAYER X1 Y1 X2 Y2': $line"
  }
  lassign $line kind name layer x1 y1 x2 y2
  foreach value [list $x1 $y1 $x2 $y2] {
    if {![string is integer -strict $value]} {
      patch_error 1102 "$::env(WIRE_PATCH) line $number has a coordinate that is not an integer: $value"
    }
  }
  if {$x1 != $x2 && $y1 != $y2} {
    patch_error 1102 "$::env(WIRE_PATCH) line $number is not a straight segment: $line"
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    patch_error 1103 "Net $name of $::env(WIRE_PATCH) line $number is not in $::env(STAGE_INPUT)."
  }
  if {[$net getWire] eq "NULL"} {
    patch_error 1103 "Net $name of $::env(WIRE_PATCH) line $number has no wire in $::env(STAGE_INPUT)."
  }
  if {[$tech findLayer $layer] eq "NULL"} {
    patch_error 1102 "$::env(WIRE_PATCH) line $number names no layer of the technology: $layer"
  }
  set entry [list $net [normal_segment $layer $x1 $y1 $x2 $y2] $number]
  if {$kind eq "keep"} { lappend keeps $entry } else { lappend adds $entry }
}
close $handle
puts "wire patch: [llength $keeps] segments to keep and [llength $adds] to add, from $::env(WIRE_PATCH)"

# KEEP
foreach entry $keeps {
  lassign $entry net segment number
  if {$segment ni [wire_segments [$net getWire]]} {
    patch_error 1104 "[$net getName] has no segment $segment (line $number of $::env(WIRE_PATCH)); the patch was written for another route."
  }
}

# ADD
foreach entry $adds {
  lassign $entry net segment number
  lassign $segment layer x1 y1 x2 y2
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath [$tech findLayer $layer] ROUTED
  $encoder addPoint $x1 $y1
  $encoder addPoint $x2 $y2
  $encoder end
  if {$segment ni [wire_segments [$net getWire]]} {
    patch_error 1105 "The segment $segment of line $number was not added to [$net getName]."
  }
  puts "wire patch: [$net getName] gains $layer ($x1, $y1) to ($x2, $y2)"
}

write_db $::env(STAGE_OUTPUT)
