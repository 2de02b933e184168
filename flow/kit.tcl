set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

# CELLS AND MACROS
set tech_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lefs [list \
  $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $kit_dir/sg13g2_io/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef]
set sram_masters {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}
foreach master $sram_masters {
  lappend cell_lefs $kit_dir/sg13g2_sram/lef/$master.lef
}

# CORNERS
# The standard cells' Liberty is the platform's copy (revision 0.1.3), the one
# sign-off times with; libs.ref holds revision 0.1.4, whose delays differ.
set corner_names {slow typ fast}
set corner_libs(slow) [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set corner_libs(typ) [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
set corner_libs(fast) [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $sram_masters {
  lappend corner_libs(slow) $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  lappend corner_libs(typ) $kit_dir/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
  # the SRAM views have no -40 C corner; -55 C is the nearest
  lappend corner_libs(fast) $kit_dir/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# CELL CHOICES
set dont_use_cells {
  sg13g2_IOPad*
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
}
set clock_gate_cell sg13g2_slgcp_1
set lockup_latch_cell sg13g2_dllrq_1
set scan_gate_cell sg13g2_and2_1
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set site CoreSite
