# Core clock insertion delay and skew, the slew on every clock tree pin, and the core reset tree's
# depth and arrival, on the routed block, one corner and mode per session

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(STAGE_OUT)
set corner $::env(CORNER)
set mode $::env(MODE)
set max_insertion $::env(CLOCK_MAX_INSERTION)
set max_skew $::env(CLOCK_MAX_SKEW)
set max_reset_depth $::env(RESET_TREE_MAX_DEPTH)
set max_reset_arrival $::env(RESET_TREE_MAX_ARRIVAL)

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

# Core reset tree
# Depth and arrival count from the synchroniser's test-mode select. Buffers that a repair put
# between the select and the root cell belong to the tree, so the select is the first cell above
# the root with more than one input.
proc repeater {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    incr inputs [expr {[$mterm getIoType] eq "INPUT"}]
    incr outputs [expr {[$mterm getIoType] eq "OUTPUT"}]
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  error "clock: [$inst getName] has no output"
}

set block [ord::get_db_block]
set root [$block findInst reset_tree_root]
if {$root eq "NULL"} {
  error "clock: the core reset tree has no root cell"
}
set select_net [[$root findITerm A] getNet]
while 1 {
  set select ""
  foreach iterm [$select_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set select [$iterm getInst]
    }
  }
  if {$select eq ""} {
    error "clock: no cell drives [$select_net getName] above the core reset tree"
  }
  if {![repeater $select]} {
    break
  }
  foreach iterm [$select getITerms] {
    if {[$iterm isInputSignal]} {
      set select_net [$iterm getNet]
    }
  }
}
set select_pin [output_pin $select]
set select_arrival [dict create \
  rise [get_property $select_pin arrival_max_rise] fall [get_property $select_pin arrival_max_fall]]

# Loads with the cells above them and the number of inverters on the way
set reset_loads {}
set pending [list [list $select_net {} 0]]
while {[llength $pending] > 0} {
  lassign [lindex $pending end] net above inversions
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[repeater $inst]} {
      set inverting [string match sg13g2_inv_* [[$inst getMaster] getName]]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [concat $above [list $inst]] [expr {$inversions + $inverting}]]
        }
      }
    } else {
      lappend reset_loads [list [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] $above $inversions]
    }
  }
}
if {[llength $reset_loads] == 0} {
  error "clock: the core reset tree reaches no load"
}

# Each edge at a load comes from the same or the other edge at the select. An edge that the
# select never launches (infinite arrival) is left out.
proc after_select {pin inversions} {
  global select_arrival
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$inversions % 2} {
    lassign [list $fall $rise] rise fall
  }
  set delays {}
  foreach {edge arrival} [list rise $rise fall $fall] {
    set start [dict get $select_arrival $edge]
    if {[string is double -strict $arrival] && [string is double -strict $start] && abs($arrival) < 1e6 && abs($start) < 1e6} {
      lappend delays [expr {$arrival - $start}]
    }
  }
  if {[llength $delays] == 0} {
    error "clock: no arrival at [get_full_name $pin] from the core reset select"
  }
  return [tcl::mathfunc::max {*}$delays]
}

set reset_pins [dict create]
foreach pin [all_registers -async_pins] {
  dict set reset_pins [get_full_name $pin] 1
}
set deepest {}
set latest {}
set timed {}
foreach load $reset_loads {
  lassign $load pin above inversions
  set depth [llength $above]
  if {$deepest eq "" || $depth > [lindex $deepest 0]} {
    set deepest [list $depth [get_full_name $pin]]
  }
  if {![dict exists $reset_pins [get_full_name $pin]]} {
    continue
  }
  lappend timed $pin
  set arrival [after_select $pin $inversions]
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin] $above]
  }
}
if {[llength $timed] == 0} {
  error "clock: the core reset tree reaches no register reset pin"
}
lassign $latest reset_arrival latest_reset_pin latest_above
set reset_slack [get_property [lindex [find_timing_paths -path_delay max -to $timed] 0] slack]
verdict "reset tree depth" [expr {[lindex $deepest 0] <= $max_reset_depth}] \
  [format "%d cells after the select at most (limit %d) to %s, %d on the latest path, over %d loads" \
    [lindex $deepest 0] $max_reset_depth [lindex $deepest 1] [llength $latest_above] [llength $reset_loads]]
verdict "reset tree arrival" [expr {$reset_arrival <= $max_reset_arrival}] \
  [format "%.3f ns after the select latest (limit %.3f) at %s, select output at %.3f ns, %d reset pins, worst slack %+.3f ns" \
    $reset_arrival $max_reset_arrival $latest_reset_pin [tcl::mathfunc::max {*}[dict values $select_arrival]] \
    [llength $timed] $reset_slack]

set handle [open $out/clock_${corner}_$mode.rpt w]
puts $handle "core_clk at the $corner corner in the $mode mode, [file tail $::env(DATABASE)] with [file tail $::env(SPEF)]"
puts $handle [join $lines \n]
if {[llength $over] > 0} {
  puts $handle "\nTree pins over the slew limit (ns, pin), worst first"
  foreach entry $over {
    puts $handle [format "  %.3f  %s" {*}$entry]
  }
}
puts $handle "\nCore reset tree, latest path (ns after the select, cell)"
puts $handle [format "  %.3f  %s (%s)" 0.0 [$select getName] [[$select getMaster] getName]]
set inversions 0
foreach inst $latest_above {
  incr inversions [string match sg13g2_inv_* [[$inst getMaster] getName]]
  puts $handle [format "  %.3f  %s (%s)" [after_select [output_pin $inst] $inversions] [$inst getName] [[$inst getMaster] getName]]
}
puts $handle [format "  %.3f  %s" $reset_arrival $latest_reset_pin]
puts $handle ""
close $handle
report_clock_latency -clock core_clk -digits 3 >> $out/clock_${corner}_$mode.rpt
puts [join $lines \n]
if {[llength $failed] > 0} {
  error "clock: [join $failed {, }] over the limit at the $corner corner in the $mode mode; see $out/clock_${corner}_$mode.rpt"
}
