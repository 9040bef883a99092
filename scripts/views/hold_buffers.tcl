# Usage: openroad -exit hold_buffers.tcl, with VIEW_DB.
# Counts the hold buffers of a database by what each one drives. A hold
# buffer is a cell that the resizer's hold repair inserted, which it names
# hold<N>. Each is put in the first class that one of its loads fits:
#   chain     another hold buffer
#   macro     an input pin of an SRAM macro
#   scan      a scan input (SI) of a register
#   register  any other input of a register
#   logic     any other load (gates, buffers, clock-tree cells)
# A register is a flop or latch of the kit (DFF*, SDF*, DHL*, DLL*), told by
# its master's name, since no Liberty is read. The closure record takes its
# hold-buffer table from it.
proc fail {message} {
  puts "FAIL hold_buffers: $message"
  exit 1
}

foreach name {VIEW_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
if {![file readable $::env(VIEW_DB)]} { fail "cannot read $::env(VIEW_DB)" }
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no block in $::env(VIEW_DB)" }

proc is_hold {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc is_register {master} {
  return [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]
}

set counts [dict create chain 0 macro 0 scan 0 register 0 logic 0]
set total 0
set unloaded 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  if {$output eq "" || [$output getNet] eq "NULL"} {
    incr unloaded
    continue
  }
  set classes {}
  foreach load [[$output getNet] getITerms] {
    if {![$load isInputSignal]} continue
    set other [$load getInst]
    set master [$other getMaster]
    if {[is_hold $other]} {
      lappend classes chain
    } elseif {[$master isBlock]} {
      lappend classes macro
    } elseif {[is_register $master] && [[$load getMTerm] getName] eq "SI"} {
      lappend classes scan
    } elseif {[is_register $master]} {
      lappend classes register
    } else {
      lappend classes logic
    }
  }
  if {[llength $classes] == 0} {
    incr unloaded
    continue
  }
  foreach class {chain macro scan register logic} {
    if {$class in $classes} {
      dict incr counts $class
      break
    }
  }
}
if {$unloaded > 0} { fail "$unloaded hold buffers drive nothing" }
dict for {class count} $counts {
  puts [format "HOLD_BUFFERS %-8s %6d" $class $count]
}
puts [format "HOLD_BUFFERS %-8s %6d of %d cells" total $total [llength [$block getInsts]]]
