# Usage: tclsh record.tcl VIEWS_FOLDER RUN COMMIT
lassign $argv views run commit

set entries {
  mahseer_are.odb "routed, filled database of the run, with the run and commit in its view_run property"
  mahseer_are.gds "the run's GDS, with the run and commit as its library name"
  mahseer_are.v "final netlist with the eight scan chains and the clock trees, fill and taps left out"
  mahseer_are_SS.spef "extraction of the final database with the reduced rules (M1 to M7), read at SS"
  mahseer_are_TT.spef "the same extraction, read at TT"
  mahseer_are_FF.spef "the same extraction, read at FF"
  mahseer_are_func.sdc "functional constraints as signed off, helper calls replaced by the register they chose at TT"
  mahseer_are_shift.sdc "scan shift constraints, written the same way"
  mahseer_are.lef "abstract of the final database: outline, pins, M7 straps as VDD and VSS, obstructions on M1 to M7"
  mahseer_are_SS.lib "timing model at SS from the final database and SS parasitics, functional mode, no driving cells"
  mahseer_are_TT.lib "timing model at TT, written the same way"
  mahseer_are_FF.lib "timing model at FF, written the same way"
}

set handle [open $views/README w]
puts $handle "mahseer_are hand-off views, run $run, commit $commit"
puts $handle ""
puts $handle "Every view was written by make views from the run's final database at the commit above,"
puts $handle "on the seven-layer stack (M1 to M7), and read back once (readback/)."
puts $handle ""
foreach {name source} $entries {
  set path $views/$name
  if {![file exists $path]} {
    puts "FAIL record: $path is missing"
    exit 1
  }
  set digest [lindex [exec sha256sum $path] 0]
  puts $handle [format "%-22s %12d  %s" $name [file size $path] $digest]
  puts $handle [format "%-22s %s" "" $source]
}
puts $handle ""
puts $handle "The SRAM macros (fakeram7_64x256, fakeram7_64x28) have typical views only. Every figure"
puts $handle "through a macro is therefore an estimate at SS and FF: the Liberty arcs of paths that start"
puts $handle "or end at a macro, and any timing of the netlist and SPEF through the macros."
puts $handle ""
puts $handle "The Liberty models hold the timing of their corner without on-chip variation, and each"
puts $handle "output has one table, from its latest path. readback/liberty_*.txt gives the block's own"
puts $handle "figures with the signed-off 5% derates beside the model's."
close $handle
puts "record: $views/README"
