# Timing libraries of the layout stages by corner
# Cells and SRAM both come from the installed kit: the standard cells at revision 0.1.4, the
# revision that synthesis maps with and the sign-off reads at every corner.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_libraries [dict create \
  slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  typ $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set sram_libraries [dict create \
  slow $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  typ $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
  fast $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib]

# Capacitance factors of the sign-off's max and min RC corners on the nominal extraction
set corner_capacitance [dict create slow 1.12 typ 1.0 fast 0.88]

# Wire estimates of each loaded corner with its capacitance factor, from the platform's values
proc set_corner_wire_values {setrc corners} {
  global corner_capacitance
  set handle [open $setrc]
  set lines [split [read $handle] \n]
  close $handle
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    set command [lindex $words 0]
    if {$command ni {set_layer_rc set_wire_rc} || [lsearch $words -capacitance] < 0} {
      continue
    }
    set at [expr {[lsearch $words -capacitance] + 1}]
    foreach corner $corners {
      set scaled [lreplace $words $at $at [expr {[lindex $words $at] * [dict get $corner_capacitance $corner]}]]
      {*}$scaled -corner $corner
    }
  }
}
