set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^g_bank\\?\[0\\?\][./]u_bank[./]u_data_low[./]u_macro$} [$inst getName]]} {
    set box [$inst getBBox]
    set site [[lindex [$block getRows] 0] getSite]
    odb::dbRow_create $block pin_edge_row $site [expr {[$box xMax] + 3024}] [$box yMin] R0 HORIZONTAL 20 [$site getWidth]
  }
}
