# Timing of the final layout at the sign-off's corners: setup, slew and capacitance at the slow
# corner with max RC, hold at the fast corner with min RC, each corner in a session of its own

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(STAGE_OUT)
set corner $::env(CORNER)
source [file dirname [info script]]/libraries.tcl

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_liberty [dict get $cell_libraries $corner]
read_liberty [dict get $sram_libraries $corner]
read_db $::env(DATABASE)
set ::clock_tree_built 1
source $platform/setRC.tcl
read_spef $::env(SPEF)
# The constraints come after the parasitics, as in the sign-off, since the port budgets take
# their reference register from the clock arrivals (at_mean_arrival)
read_sdc $::env(SDC)

set report $out/timing_$corner.rpt
set handle [open $report w]
puts $handle "[file tail $::env(DATABASE)] at the $corner corner with [file tail $::env(SPEF)]"
puts $handle [format "setup %+.3f ns  TNS %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $handle [format "hold  %+.3f ns  TNS %.3f ns" [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $handle
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Core reset tree
# Depth in tree cells from the root to each register, latest arrival, recovery and removal
set block [ord::get_db_block]
set root [$block findInst reset_tree_root]
if {$root eq "NULL"} {
  error "timing: the core reset tree has no root cell"
}
set depth 0
set sinks {}
set pending [list [list [[$root findITerm X] getNet] 1]]
while {[llength $pending] > 0} {
  lassign [lindex $pending end] net level
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    # The tree's own cells, and buffers that the repair put on its nets
    if {[string match reset_tree_* [$inst getName]] || [regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [list [$output getNet] [expr {$level + 1}]]
        }
      }
    } else {
      set depth [expr {max($depth, $level)}]
      lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
set latest 0
foreach pin $sinks {
  set latest [expr {max($latest, [get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}
set recovery [get_property [lindex [find_timing_paths -path_delay max -to $sinks] 0] slack]
set removal [get_property [lindex [find_timing_paths -path_delay min -to $sinks] 0] slack]
set handle [open $report a]
puts $handle [format "core reset tree: %d cells deep to %d pins, latest arrival %.3f ns, recovery %+.3f ns, removal %+.3f ns" \
  $depth [llength $sinks] $latest $recovery $removal]
close $handle
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -fields {fanout cap slew} -digits 3 >> $report
puts [exec head -3 $report]
