# SPEF READER
# Fills the caller's arrays, by net name: total capacitance in fF with
# coupling grounded, the sum of resistance in ohm, the coupling part of the
# capacitance, and the Elmore delay in ps from the driver to each load,
# without pin capacitance.
proc spef_read {path c_name r_name coupling_name sinks_name} {
  upvar $c_name net_c $r_name net_r $coupling_name net_coupling $sinks_name net_sinks
  set handle [open $path]
  set section header
  set c_scale 0
  set r_scale 0
  set net {}
  while {[gets $handle line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set word [lindex $line 0]
      switch -- $word {
        *C_UNIT {
          set c_scale [expr {[lindex $line 1] * [dict get {PF 1000.0 FF 1.0} [lindex $line 2]]}]
        }
        *R_UNIT {
          set r_scale [expr {[lindex $line 1] * [dict get {OHM 1.0 KOHM 1000.0} [lindex $line 2]]}]
        }
        *NAME_MAP { set section map }
        *PORTS { set section ports }
        *D_NET {
          if {$c_scale == 0 || $r_scale == 0} {
            close $handle
            error "no units before the first net in $path"
          }
          set key [lindex $line 1]
          set net [expr {[info exists alias($key)] ? $alias($key) : $key}]
          set net_c($net) [expr {[lindex $line 2] * $c_scale}]
          set net_r($net) 0.0
          set net_coupling($net) 0.0
          set own "$key:"
          set driver {}
          set loads {}
          set caps [dict create]
          set resistors {}
          set section conn
        }
        *CONN { set section conn }
        *CAP { set section cap }
        *RES { set section res }
        *I - *P {
          if {$section ne "conn"} {
            close $handle
            error "unread line in $path: $line"
          }
          set node [lindex $line 1]
          set direction [lindex $line 2]
          if {$word eq "*I"} {
            set split [string last ":" $node]
            set instance [string range $node 0 [expr {$split - 1}]]
            if {[info exists alias($instance)]} { set instance $alias($instance) }
            set pin "$instance/[string range $node [expr {$split + 1}] end]"
          } else {
            set pin [expr {[info exists alias($node)] ? $alias($node) : $node}]
          }
          if {($word eq "*I" && $direction eq "O") || ($word eq "*P" && $direction eq "I")} {
            set driver $node
          } else {
            lappend loads $node $pin
          }
          dict set caps $node 0.0
        }
        *END {
          set net_sinks($net) [spef_elmore $driver $loads $caps $resistors]
          set section none
        }
        default {
          if {$section eq "map"} {
            set alias($word) [lindex $line 1]
          } elseif {$section ni {header ports}} {
            close $handle
            error "unread line in $path: $line"
          }
        }
      }
      continue
    }
    if {[string trim $line] eq ""} continue
    set fields [llength $line]
    if {($section eq "cap" && $fields ni {3 4}) || ($section eq "res" && $fields != 4) || $section eq "conn"} {
      close $handle
      error "unread line in $path: $line"
    }
    if {$section eq "cap"} {
      if {$fields == 3} {
        set value [expr {[lindex $line 2] * $c_scale}]
        dict set caps [lindex $line 1] [expr {[spef_value $caps [lindex $line 1]] + $value}]
      } else {
        set value [expr {[lindex $line 3] * $c_scale}]
        set node [lindex $line 1]
        if {![string equal -length [string length $own] $own $node] && ![dict exists $caps $node]} {
          set node [lindex $line 2]
        }
        dict set caps $node [expr {[spef_value $caps $node] + $value}]
        set net_coupling($net) [expr {$net_coupling($net) + $value}]
      }
    } elseif {$section eq "res"} {
      set value [expr {[lindex $line 3] * $r_scale}]
      lappend resistors [lindex $line 1] [lindex $line 2] $value
      set net_r($net) [expr {$net_r($net) + $value}]
    }
  }
  close $handle
}

proc spef_value {values key} {
  return [expr {[dict exists $values $key] ? [dict get $values $key] : 0.0}]
}

# A net's resistors are walked from the driver as a tree; a resistor that
# closes a loop is left out.
proc spef_elmore {driver loads caps resistors} {
  if {$driver eq "" || [llength $resistors] == 0} {
    return {}
  }
  set neighbours [dict create]
  foreach {a b value} $resistors {
    dict lappend neighbours $a $b $value
    dict lappend neighbours $b $a $value
  }
  set parent [dict create $driver {}]
  set resistance [dict create $driver 0.0]
  set order [list $driver]
  for {set index 0} {$index < [llength $order]} {incr index} {
    set node [lindex $order $index]
    if {![dict exists $neighbours $node]} continue
    foreach {next value} [dict get $neighbours $node] {
      if {[dict exists $parent $next]} continue
      dict set parent $next $node
      dict set resistance $next $value
      lappend order $next
    }
  }
  set downstream [dict create]
  foreach node $order { dict set downstream $node [spef_value $caps $node] }
  foreach node [lreverse $order] {
    set up [dict get $parent $node]
    if {$up ne ""} {
      dict set downstream $up [expr {[dict get $downstream $up] + [dict get $downstream $node]}]
    }
  }
  set delay [dict create $driver 0.0]
  foreach node [lrange $order 1 end] {
    dict set delay $node [expr {[dict get $delay [dict get $parent $node]] + 1e-3 * [dict get $resistance $node] * [dict get $downstream $node]}]
  }
  set sinks {}
  foreach {node pin} $loads {
    if {[dict exists $delay $node]} { lappend sinks $pin [dict get $delay $node] }
  }
  return $sinks
}

# SPEF MERGE
# Writes the estimate's SPEF with the named nets taken from an extracted
# SPEF instead, in the estimate's units and with the extraction's names
# spelled out. Names are kept escaped as they stand in the files.
proc spef_merge {estimate extracted names output} {
  set wanted [dict create]
  foreach name $names { dict set wanted $name 1 }
  set handle [open $estimate]
  set c_out 0
  set r_out 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} { set c_out [expr {$value * [dict get {PF 1000.0 FF 1.0} $unit]}] }
    if {[regexp {^\*R_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} { set r_out [expr {$value * [dict get {OHM 1.0 KOHM 1000.0} $unit]}] }
    if {[string match {\*D_NET*} $line]} break
  }
  close $handle

  set handle [open $extracted]
  set blocks [dict create]
  set section header
  set current {}
  while {[gets $handle line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    set word [lindex $words 0]
    switch -glob -- $word {
      \*C_UNIT { set c_scale [expr {[lindex $words 1] * [dict get {PF 1000.0 FF 1.0} [lindex $words 2]] / $c_out}] }
      \*R_UNIT { set r_scale [expr {[lindex $words 1] * [dict get {OHM 1.0 KOHM 1000.0} [lindex $words 2]] / $r_out}] }
      \*NAME_MAP { set section map }
      \*PORTS { set section ports }
      \*D_NET {
        set raw [spef_expand [lindex $words 1] alias]
        set current [expr {[dict exists $wanted [string map {\\ {}} $raw]] ? [string map {\\ {}} $raw] : {}}]
        if {$current ne ""} {
          dict set blocks $current [list "*D_NET $raw [expr {[lindex $words 2] * $c_scale}]"]
        }
        set section conn
      }
      \*CAP { set section cap }
      \*RES { set section res }
      default {
        if {$section eq "map" && [llength $words] >= 2} {
          set alias([lindex $words 0]) [lindex $words 1]
          continue
        }
      }
    }
    if {$current eq "" || $section ni {conn cap res} || $word eq "*D_NET"} continue
    if {$word in {*CONN *CAP *RES}} {
      dict lappend blocks $current $word
    } elseif {$word eq "*END"} {
      dict lappend blocks $current *END ""
      set current {}
    } elseif {$word in {*I *P}} {
      dict lappend blocks $current [join [lreplace $words 1 1 [spef_expand [lindex $words 1] alias]]]
    } elseif {[llength $words] == 3} {
      dict lappend blocks $current "$word [spef_expand [lindex $words 1] alias] [expr {[lindex $words 2] * $c_scale}]"
    } elseif {[llength $words] == 4} {
      set scale [expr {$section eq "res" ? $r_scale : $c_scale}]
      dict lappend blocks $current "$word [spef_expand [lindex $words 1] alias] [spef_expand [lindex $words 2] alias] [expr {[lindex $words 3] * $scale}]"
    }
  }
  close $handle

  set input [open $estimate]
  set handle [open $output w]
  set skip 0
  set replaced 0
  while {[gets $input line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set name [string map {\\ {}} [lindex [regexp -all -inline {\S+} $line] 1]]
      set skip [dict exists $blocks $name]
      if {$skip} {
        puts $handle [join [dict get $blocks $name] "\n"]
        incr replaced
        continue
      }
    }
    if {$skip} {
      if {[string match {\*END*} $line]} { set skip 0 }
      continue
    }
    puts $handle $line
  }
  close $input
  close $handle
  return $replaced
}

proc spef_expand {token map_name} {
  upvar $map_name map
  if {[string index $token 0] ne "*"} {
    return $token
  }
  set split [string last ":" $token]
  if {$split < 0} {
    return [expr {[info exists map($token)] ? $map($token) : $token}]
  }
  set head [string range $token 0 [expr {$split - 1}]]
  return "[expr {[info exists map($head)] ? $map($head) : $head}][string range $token $split end]"
}
