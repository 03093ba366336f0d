# Clock arrival at every register and SRAM clock pin of each clock, at one corner, for the
# integration notes' insertion table: latest late arrival, earliest early arrival, skew over the
# late arrivals, earliest early to latest late, and the mean late arrival (the reference of the
# port budgets). The clock report covers core_clk alone; this covers both clocks alike.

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
read_sdc $::env(SDC)

set report $out/clock_arrivals_$corner.rpt
set handle [open $report w]
puts $handle "[file tail $::env(DATABASE)] at the $corner corner with [file tail $::env(SPEF)], [file tail $::env(SDC)]"
puts $handle [format "%-12s %6s %8s %8s %8s %8s %8s" clock pins latest earliest late_skew early_late mean_late]
foreach clock {core_clk fabric_clk} {
  set pins [all_registers -clock $clock -edge_triggered -clock_pins]
  if {[llength $pins] == 0} {
    error "clock arrivals: no register clock pin of $clock"
  }
  set late {}
  set early {}
  foreach pin $pins {
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    if {![string is double -strict $max] || ![string is double -strict $min]} {
      error "clock arrivals: no arrival at [get_full_name $pin]"
    }
    lappend late $max
    lappend early $min
  }
  set latest [tcl::mathfunc::max {*}$late]
  set earliest [tcl::mathfunc::min {*}$early]
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  puts $handle [format "%-12s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" $clock [llength $pins] $latest $earliest \
    [expr {$latest - [tcl::mathfunc::min {*}$late]}] [expr {$latest - $earliest}] $mean]
}
close $handle
puts "clock arrivals: $report"
