foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^g_bank\\?\[2\\?\][./]u_bank[./]u_data_high[./]u_macro$} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 2160}]
    $inst setPlacementStatus FIRM
  }
}
