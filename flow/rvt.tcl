# RVT CELLS
# The Vt-swap stage slows the shortest hold paths by moving gates from LVT to
# RVT, whose cells share outline and pins with the LVT and SLVT ones. The
# stages up to the routed database never use RVT, so flow/corners.tcl loads
# only LVT and SLVT; this file adds RVT to the database (its LEF, once) and
# to both corners, and is sourced after flow/corners.tcl by the Vt-swap
# stage and the stages after it.
if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
foreach corner {slow fast} code {SS FF} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_[format $group RVT $code]
  }
}
