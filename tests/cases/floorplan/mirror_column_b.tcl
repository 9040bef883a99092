foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^g_bank\\?\[0\\?\][./]u_bank[./]u_data_high[./]u_macro$} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
  }
}
