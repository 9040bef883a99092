# Usage: RC_WORK=folder RC_PLATFORM=setRC.tcl RC_RULES=rcx_patterns.rules RC_KIT_RULES=kit/rcx_patterns.rules
#        RC_RUN=F1 RC_OUTPUT=build/rc/wire_rc.tcl
#        STAGE_INPUT=5_1_global_route.odb and the variables of flow/corners.tcl; openroad -exit scripts/rc/correlate.tcl
# RC_WORK holds nets.tsv and sinks.tsv from scripts/rc/routed.tcl.
proc fail {detail} {
  puts "ERROR correlate: $detail"
  exit 1
}

foreach name {RC_WORK RC_PLATFORM RC_RULES RC_KIT_RULES RC_RUN RC_OUTPUT STAGE_INPUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set work $::env(RC_WORK)
foreach path [list $::env(RC_PLATFORM) $::env(RC_RULES) $::env(RC_KIT_RULES) $work/nets.tsv $work/sinks.tsv] {
  if {![file exists $path]} {
    fail "$path does not exist"
  }
}
set run $::env(RC_RUN)
source [file join [file dirname [info script]] spef.tcl]

set metals {M1 M2 M3 M4 M5 M6 M7}
set cuts {V1 V2 V3 V4 V5 V6}
set minimum_length 10.0   ;# um of routed wire for a net to count
set minimum_support 1000.0 ;# um of signal wire for a layer to be fitted

proc least_squares {normal right size} {
  for {set column 0} {$column < $size} {incr column} {
    set pivot $column
    for {set row [expr {$column + 1}]} {$row < $size} {incr row} {
      if {abs([lindex $normal $row $column]) > abs([lindex $normal $pivot $column])} { set pivot $row }
    }
    if {abs([lindex $normal $pivot $column]) < 1e-12} {
      error "singular fit in column $column"
    }
    foreach list {normal right} {
      set swap [lindex [set $list] $pivot]
      lset $list $pivot [lindex [set $list] $column]
      lset $list $column $swap
    }
    for {set row 0} {$row < $size} {incr row} {
      if {$row == $column} continue
      set factor [expr {[lindex $normal $row $column] / [lindex $normal $column $column]}]
      for {set index $column} {$index < $size} {incr index} {
        lset normal $row $index [expr {[lindex $normal $row $index] - $factor * [lindex $normal $column $index]}]
      }
      lset right $row [expr {[lindex $right $row] - $factor * [lindex $right $column]}]
    }
  }
  set result {}
  for {set row 0} {$row < $size} {incr row} {
    lappend result [expr {[lindex $right $row] / [lindex $normal $row $row]}]
  }
  return $result
}

proc zeros {size} {
  return [lrepeat $size 0.0]
}

# SESSION
source flow/corners.tcl

# PLATFORM VALUES
# Resistance in kohm and capacitance in fF per um, kept here as ohm and fF.
set handle [open $::env(RC_PLATFORM)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c]} {
    set platform_r($layer) [expr {1000.0 * $r}]
    set platform_c($layer) [expr {double($c)}]
  } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut r]} {
    set platform_r($cut) [expr {1000.0 * $r}]
  } elseif {[regexp {^\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> usage r c]} {
    set platform_r($usage) [expr {1000.0 * $r}]
    set platform_c($usage) [expr {double($c)}]
  } elseif {[regexp {^\s*set_(layer|wire)_rc} $line]} {
    fail "unread line in $::env(RC_PLATFORM): $line"
  }
}
close $handle
foreach layer [concat $metals $cuts signal clock] {
  if {![info exists platform_r($layer)]} {
    fail "$::env(RC_PLATFORM) sets no value for $layer"
  }
}

# RULES RESISTANCE
# The first row of each layer's RESOVER table, in ohm per nm.
set handle [open $::env(RC_RULES)]
set layer {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^Metal\s+(\d+)\s+RESOVER\s+0\s*$} $line -> index]} {
    set layer M$index
  } elseif {$layer ne "" && [regexp {^[0-9.]+\s+[0-9.eE+-]+\s+[0-9.eE+-]+\s+([0-9.eE+-]+)\s*$} $line -> value]} {
    set rules_r($layer) [expr {1000.0 * $value}]
    set layer {}
  }
}
close $handle
foreach layer $metals {
  if {![info exists rules_r($layer)]} {
    fail "no RESOVER table for $layer in $::env(RC_RULES)"
  }
}

# RULES AGAINST THE KIT
# Every section of the reduced rules must stand unchanged in the kit's, and
# every section that the reduction dropped must name a layer above M7.
proc rules_sections {path} {
  set sections [dict create]
  set current {}
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {[string match "Metal *" $line]} {
      set current [string trim $line]
      dict set sections $current {}
    } elseif {[string match "END DensityModel*" $line]} {
      set current {}
    } elseif {$current ne ""} {
      dict append sections $current "$line\n"
    }
  }
  close $handle
  return $sections
}

set reduced [rules_sections $::env(RC_RULES)]
set kit [rules_sections $::env(RC_KIT_RULES)]
set dropped 0
dict for {header body} $reduced {
  if {![dict exists $kit $header] || [dict get $kit $header] ne $body} {
    fail "section '$header' of $::env(RC_RULES) differs from the kit's"
  }
}
dict for {header body} $kit {
  if {[dict exists $reduced $header]} continue
  if {[tcl::mathfunc::max 0 {*}[regexp -all -inline {\d+} $header]] <= 7} {
    fail "the reduction dropped section '$header', which names no layer above M7"
  }
  incr dropped
}
set rules_check "[dict size $reduced] sections identical to the kit's, $dropped dropped, all naming a layer above M7"
puts "rules: $rules_check"

# ROUTED NETS
set handle [open $work/nets.tsv]
set header [split [gets $handle] "\t"]
set nets {}
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] != [llength $header]} {
    fail "unread line in $work/nets.tsv: $line"
  }
  set name [lindex $fields 0]
  foreach key [lrange $header 1 end] value [lrange $fields 1 end] { set routed($name,$key) $value }
  set total 0.0
  foreach layer $metals { set total [expr {$total + $routed($name,$layer)}] }
  set routed($name,length) $total
  set routed_kind($name) $routed($name,kind)
  lappend nets $name
}
close $handle
set handle [open $work/sinks.tsv]
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] name pin delay
  set extracted_delay($name,$pin) $delay
}
close $handle
puts "routed nets: [llength $nets], [array size extracted_delay] loads"

# FIT
# Signal nets of at least 10 um. Resistance is fitted after taking off the
# vias at the platform's values, which extraction uses as well.
set fitted {}
foreach layer $metals {
  set support($layer) 0.0
  set dominant($layer) 0
  set dominant_c($layer) 0.0
  set dominant_coupling($layer) 0.0
}
foreach name $nets {
  if {$routed($name,kind) ne "signal" || $routed($name,length) < $minimum_length} continue
  foreach layer $metals {
    set support($layer) [expr {$support($layer) + $routed($name,$layer)}]
    if {$routed($name,$layer) >= 0.5 * $routed($name,length)} {
      incr dominant($layer)
      set dominant_c($layer) [expr {$dominant_c($layer) + $routed($name,c_ff)}]
      set dominant_coupling($layer) [expr {$dominant_coupling($layer) + $routed($name,coupling_ff)}]
    }
  }
}
foreach layer $metals {
  if {$support($layer) >= $minimum_support} { lappend fitted $layer }
}
set size [llength $fitted]
set normal [lrepeat $size [zeros $size]]
set right_c [zeros $size]
set right_r [zeros $size]
set fit_nets 0
foreach name $nets {
  if {$routed($name,kind) ne "signal" || $routed($name,length) < $minimum_length} continue
  incr fit_nets
  set vias 0.0
  foreach cut $cuts { set vias [expr {$vias + $routed($name,$cut) * $platform_r($cut)}] }
  set wire_only [expr {$routed($name,r_ohm) - $vias}]
  for {set row 0} {$row < $size} {incr row} {
    set length $routed($name,[lindex $fitted $row])
    if {$length == 0} continue
    for {set column 0} {$column < $size} {incr column} {
      lset normal $row $column [expr {[lindex $normal $row $column] + $length * $routed($name,[lindex $fitted $column])}]
    }
    lset right_c $row [expr {[lindex $right_c $row] + $length * $routed($name,c_ff)}]
    lset right_r $row [expr {[lindex $right_r $row] + $length * $wire_only}]
  }
}
if {[catch {
  set fit_c [least_squares $normal $right_c $size]
  set fit_r [least_squares $normal $right_r $size]
} message]} {
  fail $message
}
foreach layer $metals {
  set physical_r($layer) $platform_r($layer)
  set physical_c($layer) $platform_c($layer)
}
foreach layer $fitted value_c $fit_c value_r $fit_r {
  if {$value_c <= 0 || $value_r <= 0} {
    fail "fit for $layer is not positive: $value_r ohm/um, $value_c fF/um"
  }
  set physical_r($layer) $value_r
  set physical_c($layer) $value_c
}
puts "fit: $fit_nets signal nets, layers $fitted"

# ESTIMATES
# Each estimate is written as SPEF and read back like the extraction.
proc apply_layers {resistance capacitance} {
  upvar $resistance r $capacitance c
  foreach layer $::metals {
    set_layer_rc -layer $layer -resistance [expr {1e-3 * $r($layer)}] -capacitance $c($layer)
  }
  foreach cut $::cuts {
    set_layer_rc -via $cut -resistance [expr {1e-3 * $::platform_r($cut)}]
  }
}

# Sums over the nets of a kind, split at 10 um of routed wire: extracted
# and estimated capacitance, and extracted and estimated load delay.
proc compare {label spef {kinds routed_kind}} {
  global nets routed extracted_delay minimum_length
  upvar #0 $kinds kind
  if {[catch {spef_read $spef net_c net_r net_coupling net_sinks} message]} {
    fail $message
  }
  set sums [dict create]
  foreach name $nets {
    if {![info exists net_c($name)]} continue
    set class $kind($name)/[expr {$routed($name,length) >= $minimum_length ? "long" : "short"}]
    dict incr sums $class,nets
    foreach key {c_ext c_est r_ext r_est d_ext d_est} { if {![dict exists $sums $class,$key]} { dict set sums $class,$key 0.0 } }
    dict set sums $class,c_ext [expr {[dict get $sums $class,c_ext] + $routed($name,c_ff)}]
    dict set sums $class,c_est [expr {[dict get $sums $class,c_est] + $net_c($name)}]
    dict set sums $class,r_ext [expr {[dict get $sums $class,r_ext] + $routed($name,r_ohm)}]
    dict set sums $class,r_est [expr {[dict get $sums $class,r_est] + $net_r($name)}]
    foreach {pin delay} $net_sinks($name) {
      if {![info exists extracted_delay($name,$pin)]} continue
      dict set sums $class,d_ext [expr {[dict get $sums $class,d_ext] + $extracted_delay($name,$pin)}]
      dict set sums $class,d_est [expr {[dict get $sums $class,d_est] + $delay}]
    }
  }
  file delete $spef
  return [dict create label $label sums $sums]
}

set estimates {}
set prefix $work/estimate

apply_layers platform_r platform_c
estimate_parasitics -global_routing -spef_file $prefix.spef
lappend estimates [compare "global route, platform layers" ${prefix}_slow.spef]

apply_layers physical_r physical_c
estimate_parasitics -global_routing -spef_file $prefix.spef
set physical [compare "global route, fitted layers" ${prefix}_slow.spef]
lappend estimates $physical

# ROUTING FACTOR
# The detailed router adds jogs, detours and vias that global routing does
# not see, so signal loads see more resistance than the estimate gives them
# on the same layers. Every fitted layer's resistance is scaled so that the
# estimated load delay of long signal nets matches the extracted one. The
# vias do not scale, so a trial estimate separates their part.
proc scaled_layers {factor} {
  global metals fitted physical_r effective_r
  foreach layer $metals {
    set effective_r($layer) [expr {$physical_r($layer) * ($layer in $fitted ? $factor : 1.0)}]
  }
}

set sums [dict get $physical sums]
set target [dict get $sums signal/long,d_ext]
set first [dict get $sums signal/long,d_est]
set trial [expr {$target / $first}]
if {abs($trial - 1.0) < 0.01} {
  set route_factor 1.0
} else {
  scaled_layers $trial
  apply_layers effective_r physical_c
  estimate_parasitics -global_routing -spef_file $prefix.spef
  set second [dict get [dict get [compare trial ${prefix}_slow.spef] sums] signal/long,d_est]
  set wire_part [expr {($second - $first) / ($trial - 1.0)}]
  set route_factor [expr {($target - ($first - $wire_part)) / $wire_part}]
}
scaled_layers $route_factor
apply_layers effective_r physical_c
estimate_parasitics -global_routing -spef_file $prefix.spef
lappend estimates [compare "global route, fitted layers, resistance x [format %.2f $route_factor]" ${prefix}_slow.spef]

# WIRE VALUES
# Placement and the tree builder take one value per um. The placement
# estimate gives the clock value only to the nets of the clock network
# that it traces, which a trial with a tiny clock capacitance finds: the
# tree above the leaves. Signal nets take the routed layer mix of the layer
# values. Those clock nets route as globally planned and have less
# capacitance per um, so they take their own extracted capacitance and the
# fitted resistance without the routing factor.
set_wire_rc -signal -resistance 1e-6 -capacitance 1.0
set_wire_rc -clock -resistance 1e-6 -capacitance 1e-3
estimate_parasitics -placement
set slow [sta::find_scene slow]
set traced 0
foreach name $nets {
  set placement_kind($name) signal
  set sta_net [sta::find_net $name]
  if {$sta_net eq "NULL"} {
    set sta_net [sta::find_net [string map {[ \\[ ] \\]} $name]]
  }
  if {$sta_net eq "NULL" || $routed($name,length) < 1.0} continue
  if {1e15 * [sta::Net_wire_capacitance $sta_net $slow max] < 0.1 * $routed($name,length)} {
    set placement_kind($name) clock
    incr traced
  }
}
puts "placement estimate: $traced nets take the clock value"

foreach usage {signal clock} {
  foreach key {length r_fit r_used c_fit c_ext} { set mix($key) 0.0 }
  foreach name $nets {
    if {$placement_kind($name) ne $usage} continue
    set mix(c_ext) [expr {$mix(c_ext) + $routed($name,c_ff)}]
    foreach layer $metals {
      set mix(length) [expr {$mix(length) + $routed($name,$layer)}]
      set mix(r_fit) [expr {$mix(r_fit) + $routed($name,$layer) * $physical_r($layer)}]
      set mix(r_used) [expr {$mix(r_used) + $routed($name,$layer) * $effective_r($layer)}]
      set mix(c_fit) [expr {$mix(c_fit) + $routed($name,$layer) * $physical_c($layer)}]
    }
  }
  if {$mix(length) == 0} {
    fail "no routed $usage nets for the wire values"
  }
  foreach key {r_fit r_used c_fit c_ext} { set wire_mix($usage,$key) [expr {$mix($key) / $mix(length)}] }
  set share($usage) {}
  foreach layer $metals {
    set length 0.0
    foreach name $nets {
      if {$placement_kind($name) eq $usage} { set length [expr {$length + $routed($name,$layer)}] }
    }
    lappend share($usage) [format "%s %.0f%%" $layer [expr {100.0 * $length / $mix(length)}]]
  }
}
set wire_r(signal) $wire_mix(signal,r_used)
set wire_c(signal) $wire_mix(signal,c_fit)
set wire_r(clock) $wire_mix(clock,r_fit)
set wire_c(clock) $wire_mix(clock,c_ext)
set_wire_rc -signal -resistance [expr {1e-3 * $wire_r(signal)}] -capacitance $wire_c(signal)
set_wire_rc -clock -resistance [expr {1e-3 * $wire_r(clock)}] -capacitance $wire_c(clock)
estimate_parasitics -placement -spef_file $prefix.spef
lappend estimates [compare "placement, wire values" ${prefix}_slow.spef placement_kind]
file delete ${prefix}_fast.spef

# TABLE
set report [open $work/correlation.txt w]
proc out {handle text} {
  puts $handle $text
  puts $text
}
out $report "Wire RC correlation, run $run: $fit_nets signal nets of at least [format %.0f $minimum_length] um in the fit"
out $report ""
out $report [format "%-6s %9s %9s %9s %6s %9s | %8s %8s %6s %9s | %7s %10s" layer "R plat" "R rules" "R fit" ratio "R used" "C plat" "C fit" ratio coupling nets "length um"]
foreach layer $metals {
  set coupling [expr {$dominant_c($layer) > 0 ? [format "%.0f%%" [expr {100.0 * $dominant_coupling($layer) / $dominant_c($layer)}]] : "-"}]
  if {$layer in $fitted} {
    out $report [format "%-6s %9.2f %9.2f %9.2f %6.2f %9.2f | %8.4f %8.4f %6.2f %9s | %7d %10.0f" $layer $platform_r($layer) $rules_r($layer) \
      $physical_r($layer) [expr {$physical_r($layer) / $platform_r($layer)}] $effective_r($layer) \
      $platform_c($layer) $physical_c($layer) [expr {$physical_c($layer) / $platform_c($layer)}] $coupling $dominant($layer) $support($layer)]
  } else {
    out $report [format "%-6s %9.2f %9.2f %9s %6s %9.2f | %8.4f %8s %6s %9s | %7d %10.0f" $layer $platform_r($layer) $rules_r($layer) \
      - - $effective_r($layer) $platform_c($layer) - - $coupling $dominant($layer) $support($layer)]
  }
}
out $report "R in ohm/um, C in fF/um with coupling grounded; nets: long signal nets with half their wire or more on the layer,"
out $report "and coupling: the part of their capacitance that couples to other signal nets."
out $report "Rules: $rules_check."
out $report [format "Vias kept at the platform's values (ohm): %s" [join [lmap cut $cuts {format "%s %.1f" $cut $platform_r($cut)}] ", "]]
out $report ""

out $report "Routed nets, extracted against the per-layer values on the routed lengths and via counts:"
out $report [format "%-7s %6s %11s %11s %11s | %12s %12s %12s" kind nets "C ext fF" "C plat" "C fit" "R ext ohm" "R plat" "R fit"]
foreach usage {signal clock} {
  set count 0
  foreach key {c_ext c_plat c_fit r_ext r_plat r_fit} { set sum($key) 0.0 }
  foreach name $nets {
    if {$routed($name,kind) ne $usage} continue
    incr count
    set sum(c_ext) [expr {$sum(c_ext) + $routed($name,c_ff)}]
    set sum(r_ext) [expr {$sum(r_ext) + $routed($name,r_ohm)}]
    foreach layer $metals {
      set sum(c_plat) [expr {$sum(c_plat) + $routed($name,$layer) * $platform_c($layer)}]
      set sum(c_fit) [expr {$sum(c_fit) + $routed($name,$layer) * $physical_c($layer)}]
      set sum(r_plat) [expr {$sum(r_plat) + $routed($name,$layer) * $platform_r($layer)}]
      set sum(r_fit) [expr {$sum(r_fit) + $routed($name,$layer) * $physical_r($layer)}]
    }
    foreach cut $cuts {
      set sum(r_plat) [expr {$sum(r_plat) + $routed($name,$cut) * $platform_r($cut)}]
      set sum(r_fit) [expr {$sum(r_fit) + $routed($name,$cut) * $platform_r($cut)}]
    }
  }
  out $report [format "%-7s %6d %11.0f %11.0f %11.0f | %12.0f %12.0f %12.0f" $usage $count $sum(c_ext) $sum(c_plat) $sum(c_fit) \
    $sum(r_ext) $sum(r_plat) $sum(r_fit)]
}
out $report ""

out $report "Estimates on the global-route database against extraction (ratios extracted over estimated):"
out $report [format "%-58s %-13s %6s %7s %7s %7s" estimate nets count C R delay]
foreach estimate $estimates {
  set sums [dict get $estimate sums]
  foreach class {signal/long signal/short clock/long clock/short} {
    if {![dict exists $sums $class,nets]} continue
    set delay [expr {[dict get $sums $class,d_est] > 0 ? [dict get $sums $class,d_ext] / [dict get $sums $class,d_est] : 0.0}]
    out $report [format "%-58s %-13s %6d %7.3f %7.3f %7.3f" [dict get $estimate label] $class [dict get $sums $class,nets] \
      [expr {[dict get $sums $class,c_ext] / [dict get $sums $class,c_est]}] [expr {[dict get $sums $class,r_ext] / [dict get $sums $class,r_est]}] $delay]
  }
}
out $report "long: at least [format %.0f $minimum_length] um of routed wire; delay: Elmore delay summed over the loads."
out $report "Placement rows count as clock the $traced nets that the placement estimate gives the clock value."
out $report ""

out $report "Long signal nets by column (x of the wire's bounding-box centre), extracted C per um and against the fit:"
for {set left 0} {$left < 180} {incr left 30} {
  set count 0
  set length 0.0
  set c_ext 0.0
  set c_fit 0.0
  foreach name $nets {
    if {$routed($name,kind) ne "signal" || $routed($name,length) < $minimum_length} continue
    if {$routed($name,x) < $left || $routed($name,x) >= $left + 30} continue
    incr count
    set length [expr {$length + $routed($name,length)}]
    set c_ext [expr {$c_ext + $routed($name,c_ff)}]
    foreach layer $metals { set c_fit [expr {$c_fit + $routed($name,$layer) * $physical_c($layer)}] }
  }
  if {$count == 0} continue
  out $report [format "x %3d-%3d um: %5d nets, %.3f fF/um, extracted over fitted %.3f" $left [expr {$left + 30}] $count \
    [expr {$c_ext / $length}] [expr {$c_ext / $c_fit}]]
}
out $report ""
# CLOCK LAYERS
# Where the clock nets run, routed and in the global router's guides.
set routed_share {}
set total 0.0
foreach layer $metals { set clock_length($layer) 0.0 }
foreach name $nets {
  if {$routed($name,kind) ne "clock"} continue
  foreach layer $metals {
    set clock_length($layer) [expr {$clock_length($layer) + $routed($name,$layer)}]
    set total [expr {$total + $routed($name,$layer)}]
  }
}
foreach layer $metals { lappend routed_share [format "%s %.0f%%" $layer [expr {100.0 * $clock_length($layer) / $total}]] }
foreach layer $metals { set guide_length($layer) 0.0 }
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    if {[info exists guide_length($layer)]} {
      set guide_length($layer) [expr {$guide_length($layer) + double(max([$box dx], [$box dy])) / $dbu}]
    }
  }
}
out $report "Clock nets ([llength [lsearch -all [lmap name $nets {set routed($name,kind)}] clock]]), routed: [join $routed_share ", "]"
out $report "Clock nets, global-route guide extent in um: [join [lmap layer $metals {format "%s %.0f" $layer $guide_length($layer)}] ", "]"
foreach usage {signal clock} {
  out $report [format "Wire values, %s: %.2f ohm/um, %.4f fF/um (platform %.2f, %.4f); routed mix %s" $usage \
    $wire_r($usage) $wire_c($usage) $platform_r($usage) $platform_c($usage) [join $share($usage) ", "]]
}
close $report

# WIRE RC
set handle [open $::env(RC_OUTPUT) w]
puts $handle "# Generated by scripts/rc/correlate.tcl from run $run (record: Wire RC correlation)."
puts $handle ""
puts $handle "# LAYERS"
puts $handle "# Resistance and capacitance are fitted to the extracted nets. Resistance is"
puts $handle "# then scaled by [format %.2f $route_factor], the extracted over estimated load delay of"
puts $handle "# signal nets at global route, because detailed routing adds jogs and vias."
foreach layer $metals {
  if {$layer in $fitted} {
    puts $handle [format "set_layer_rc -layer %s -resistance %.4E -capacitance %.4E" $layer [expr {1e-3 * $effective_r($layer)}] $physical_c($layer)]
  } else {
    puts $handle [format "set_layer_rc -layer %s -resistance %.4E -capacitance %.4E ;# not routed, platform value" $layer \
      [expr {1e-3 * $effective_r($layer)}] $physical_c($layer)]
  }
}
puts $handle ""
puts $handle "# VIAS"
puts $handle "# Extraction takes its via resistance from these values too, so they stay"
puts $handle "# the platform's."
foreach cut $cuts {
  puts $handle [format "set_layer_rc -via %s -resistance %.4E" $cut [expr {1e-3 * $platform_r($cut)}]]
}
puts $handle ""
puts $handle "# WIRES"
puts $handle "# Signal: the routed layer mix of the values above. Clock: the nets above"
puts $handle "# the leaves, which route as planned, with their extracted capacitance and"
puts $handle "# without the routing factor."
puts $handle [format "set_wire_rc -signal -resistance %.4E -capacitance %.4E" [expr {1e-3 * $wire_r(signal)}] $wire_c(signal)]
puts $handle [format "set_wire_rc -clock -resistance %.4E -capacitance %.4E" [expr {1e-3 * $wire_r(clock)}] $wire_c(clock)]
close $handle
puts "wrote $::env(RC_OUTPUT)"
