foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^g_bank\\?\[1\\?\][./]u_bank[./]u_meta[./]u_macro$} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
  }
}
