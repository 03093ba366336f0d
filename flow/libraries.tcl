# Timing libraries of the layout stages by corner
# The cells come from the flow platform's copy of the library, which is the one that the sign-off
# reads. The kit's own copy is a later revision that reads about 0.2 ns slower on the worst path
# (run r06), so repairing against it would leave the flow and sign-off apart.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_libraries [dict create \
  slow $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  typ $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  fast $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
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
