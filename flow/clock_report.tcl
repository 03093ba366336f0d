# Core clock insertion delay and skew, and the slew on every clock tree pin, on the routed block,
# one corner and mode per session

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(STAGE_OUT)
set corner $::env(CORNER)
set mode $::env(MODE)
set max_insertion $::env(CLOCK_MAX_INSERTION)
set max_skew $::env(CLOCK_MAX_SKEW)

source [file dirname [info script]]/libraries.tcl
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_liberty [dict get $cell_libraries $corner]
read_liberty [dict get $sram_libraries $corner]
read_db $::env(DATABASE)

# Constraints
# Clock-path slew limits are caught on their way in, since the tree's pins are then
# measured against them.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global clock_slew_limits
  if {"-clock_path" in $args} {
    set values [lsearch -all -inline -regexp $args {^[0-9.]+$}]
    lappend clock_slew_limits [lindex $values 0]
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach file $::env(EXTRA_SDC) {
  read_sdc $file
}
source $platform/setRC.tcl
if {[file mtime $::env(SPEF)] < [file mtime $::env(DATABASE)]} {
  error "clock: $::env(SPEF) is older than $::env(DATABASE)"
}
read_spef $::env(SPEF)

# Arrivals at the sinks
# Every edge-triggered register clock pin of the clock, the SRAM clock pins among them
set sinks [all_registers -clock core_clk -clock_pins -edge_triggered]
set late {}
set early {}
set macro_pins 0
foreach pin $sinks {
  lappend late [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  lappend early [list [get_property $pin arrival_min_rise] [get_full_name $pin]]
  if {[[sta::sta_to_db_inst [get_cells -of_objects $pin]] isBlock]} {
    incr macro_pins
  }
}
set late [lsort -real -index 0 $late]
set early [lsort -real -index 0 $early]
lassign [lindex $late end] insertion latest_pin
lassign [lindex $late 0] earliest_late earliest_late_pin
lassign [lindex $early 0] earliest earliest_pin
set skew [expr {$insertion - $earliest_late}]
# The skew across early and late arrivals holds the 5% derates of the common tree too, so it
# is the larger one. Both must stay under the limit.
set derated_skew [expr {$insertion - $earliest}]

set lines {}
set failed {}
proc verdict {item pass figures} {
  global lines failed
  lappend lines "[expr {$pass ? "PASS" : "FAIL"}]  $item: $figures"
  if {!$pass} {
    lappend failed $item
  }
}
verdict "insertion delay" [expr {$insertion <= $max_insertion}] \
  [format "%.3f ns latest (limit %.3f) at %s, %.3f ns earliest, over %d pins (%d of them SRAM)" \
    $insertion $max_insertion $latest_pin $earliest [llength $sinks] $macro_pins]
verdict "skew" [expr {$skew <= $max_skew && $derated_skew <= $max_skew}] \
  [format "%.3f ns over late arrivals, %.3f ns from earliest early to latest late (limit %.3f), earliest late at %s" \
    $skew $derated_skew $max_skew $earliest_late_pin]

# Clock-path slew
# Every pin of the tree from the clock port down to the sinks, buffers and clock gates included
set sink_names [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  dict set sink_names [get_full_name $pin] 1
}
set tree_pins [dict create]
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend pending [get_nets -of_objects $source]
  }
}
set visited [dict create]
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $visited [get_full_name $net]]} {
    continue
  }
  dict set visited [get_full_name $net] 1
  foreach pin [get_pins -quiet -of_objects $net] {
    dict set tree_pins [get_full_name $pin] $pin
    if {[get_property $pin direction] ne "input" || [dict exists $sink_names [get_full_name $pin]]} {
      continue
    }
    foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      dict set tree_pins [get_full_name $output] $output
      set next [get_nets -quiet -of_objects $output]
      if {$next ne ""} {
        lappend pending $next
      }
    }
  }
}

set slews {}
foreach pin [dict values $tree_pins] {
  lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
lassign [lindex $slews 0] worst worst_pin
if {[llength $clock_slew_limits] == 0} {
  set over {}
  lappend lines [format "N/A   clock-path slew: no limit in the constraints, %.3f ns worst at %s over %d tree pins" \
    $worst $worst_pin [llength $slews]]
} else {
  set slew_limit [tcl::mathfunc::min {*}$clock_slew_limits]
  set over {}
  foreach entry $slews {
    if {[lindex $entry 0] <= $slew_limit} {
      break
    }
    lappend over $entry
  }
  verdict "clock-path slew" [expr {[llength $over] == 0}] \
    [format "%.3f ns worst (limit %.3f) at %s, %d of %d tree pins over" $worst $slew_limit $worst_pin [llength $over] [llength $slews]]
}

set handle [open $out/clock_${corner}_$mode.rpt w]
puts $handle "core_clk at the $corner corner in the $mode mode, [file tail $::env(DATABASE)] with [file tail $::env(SPEF)]"
puts $handle [join $lines \n]
if {[llength $over] > 0} {
  puts $handle "\nTree pins over the slew limit (ns, pin), worst first"
  foreach entry $over {
    puts $handle [format "  %.3f  %s" {*}$entry]
  }
}
puts $handle ""
close $handle
report_clock_latency -clock core_clk -digits 3 >> $out/clock_${corner}_$mode.rpt
puts [join $lines \n]
if {[llength $failed] > 0} {
  error "clock: [join $failed {, }] over the limit at the $corner corner in the $mode mode; see $out/clock_${corner}_$mode.rpt"
}
