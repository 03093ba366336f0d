# Worst paths by group on the routed block, one corner per session

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(STAGE_OUT)
set corner $::env(CORNER)

source [file dirname [info script]]/libraries.tcl
if {$corner ni {slow fast}} {
  error "path groups: unknown corner '$corner', use slow (setup) or fast (hold)"
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_liberty [dict get $cell_libraries $corner]
read_liberty [dict get $sram_libraries $corner]
read_db $::env(DATABASE)

# Constraints and parasitics
set ::clock_tree_built 1
source $platform/setRC.tcl
if {[file mtime $::env(SPEF)] < [file mtime $::env(DATABASE)]} {
  error "path groups: $::env(SPEF) is older than $::env(DATABASE)"
}
read_spef $::env(SPEF)
# The constraints come after the parasitics, as in the sign-off, since the port budgets take
# their reference register from the clock arrivals (at_mean_arrival)
read_sdc $::env(SDC)
if {[info exists ::env(EXTRA_SDC)]} {
  foreach file $::env(EXTRA_SDC) {
    read_sdc $file
  }
}

set start_time [clock milliseconds]
# Setup is read at the slow corner and hold at the fast one
set delay [dict get {slow max fast min} $corner]
set check [dict get {slow setup fast hold} $corner]
set paths_per_group 5

# Units by register name
set engine_prefixes {}
foreach cell [all_registers -edge_triggered -cells] {
  if {[regexp {^(gen_engine\[[0-9]+\]\.)} [get_full_name $cell] -> prefix]} {
    dict set engine_prefixes $prefix 1
  }
}
set units [dict create \
  "seg_in, seg_fit" {u_seg_in. u_seg_fit.} \
  map_link {u_map_link.} \
  cand_accum {u_cand_accum.} \
  refit_drain {u_refit_drain.}]
foreach prefix [lsort -dictionary [dict keys $engine_prefixes]] {
  regexp {\[([0-9]+)\]} $prefix -> index
  dict set units "engine $index" [list $prefix]
}
dict set units trk_out {u_trk_out.}
dict set units "AHB, crossings" {u_ahb_regs. u_cdc_cfg. u_cdc_stat. u_core_reset_sync.}

proc unit_of {name} {
  global units
  dict for {unit prefixes} $units {
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        return $unit
      }
    }
  }
  return top
}

# Registers, SRAMs and their pins
set srams [get_cells -hier -filter is_memory]
set sram_names [dict create]
foreach cell $srams {
  dict set sram_names [get_full_name $cell] 1
}
# The spare flip-flops hold tied inputs and open outputs, so no path starts or ends at them
set flops [dict create]
foreach cell [all_registers -edge_triggered -cells] {
  set name [get_full_name $cell]
  if {![dict exists $sram_names $name] && ![string match spare_* $name]} {
    dict lappend flops [unit_of $name] $cell
  }
}
set async_pins [all_registers -edge_triggered -async_pins]
set async_names [dict create]
foreach pin $async_pins {
  dict set async_names [get_full_name $pin] 1
}
# Data pins by unit; the SRAM inputs are kept apart
set flop_data [dict create]
set sram_data {}
foreach pin [all_registers -edge_triggered -data_pins] {
  set name [get_full_name $pin]
  if {[dict exists $async_names $name]} {
    continue
  }
  set cell [file dirname $name]
  if {[dict exists $sram_names $cell]} {
    lappend sram_data $pin
  } elseif {![string match spare_* $cell]} {
    dict lappend flop_data [unit_of $cell] $pin
  }
}
set all_flops [concat {*}[dict values $flops]]
set all_flop_data [concat {*}[dict values $flop_data]]
set gate_enables [get_pins -of_objects [get_cells -hier -filter is_clock_gate] -filter "name == GATE"]

# Path queries
# Worst paths of a query, one per endpoint, worst first; each timing path group
# (clock, asynchronous, path delay) gives its own worst, so the merged list is cut again.
proc worst_paths {roles args} {
  global delay paths_per_group
  set ends [find_timing_paths -path_delay $delay -group_path_count $paths_per_group \
    -endpoint_path_count 1 -unique_paths_to_endpoint {*}$args]
  set ranked {}
  foreach end $ends {
    if {[$end check_role] in $roles} {
      lappend ranked [list [get_property $end slack] $end]
    }
  }
  set seen [dict create]
  set result {}
  foreach entry [lsort -real -index 0 $ranked] {
    set end [lindex $entry 1]
    set endpoint [get_full_name [get_property $end endpoint]]
    if {![dict exists $seen $endpoint] && [llength $result] < $paths_per_group} {
      dict set seen $endpoint 1
      lappend result $end
    }
  }
  return $result
}

set buffer_cells [dict create]
proc is_buffer_cell {reference} {
  global buffer_cells
  if {![dict exists $buffer_cells $reference]} {
    set cell [get_lib_cells */$reference]
    dict set buffer_cells $reference [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
  }
  return [dict get $buffer_cells $reference]
}

proc point_unit {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  return [unit_of [file dirname [get_full_name $pin]]]
}

# One table row: slack, stages, logic stages (buffers and inverters left out), ends, units
proc describe {end} {
  set points [get_property $end points]
  set stages 0
  set logic 0
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    incr stages
    if {![is_buffer_cell [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr logic
    }
  }
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set start_unit [point_unit $start]
  set end_unit [point_unit $finish]
  set unit_text [expr {$start_unit eq $end_unit ? $start_unit : "$start_unit -> $end_unit"}]
  return [dict create slack [get_property $end slack] stages $stages logic $logic \
    start [get_full_name $start] end [get_full_name $finish] units $unit_text \
    group [$end path_group_name] role [$end check_role] path $end]
}

# Where the worst path of a group spends its time
proc path_summary {end} {
  global delay
  set points [get_property $end points]
  set cell_delay 0.0
  set wire_delay 0.0
  set largest {0.0 {} {}}
  set worst_slew {0.0 {}}
  set previous [get_property [lindex $points 0] arrival]
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set step [expr {$arrival - $previous}]
    set previous $arrival
    set slew [get_property $pin slew_$delay]
    if {$slew > [lindex $worst_slew 0]} {
      set worst_slew [list $slew [get_full_name $pin]]
    }
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      set wire_delay [expr {$wire_delay + $step}]
      continue
    }
    set cell_delay [expr {$cell_delay + $step}]
    if {$step > [lindex $largest 0]} {
      set net [get_nets -of_objects $pin]
      set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr fanout [llength [get_ports -quiet -of_objects $net]]
      set largest [list $step [get_full_name $pin] \
        "[get_property [get_cells -of_objects $pin] ref_name], fanout $fanout, slew [format %.3f $slew]"]
    }
  }
  set launch [get_property [lindex $points 0] arrival]
  set data [expr {[get_property [lindex $points end] arrival] - $launch}]
  if {[lindex $largest 1] eq ""} {
    set stage "no cell on the path"
  } else {
    set stage [format "largest stage %.3f ns at %s (%s)" {*}$largest]
  }
  return [format "arrival at the startpoint %.3f ns, then %.3f ns (cells %.3f, wires %.3f); %s; worst slew %.3f ns at %s; library %s %.3f ns; clock skew %.3f ns" \
    $launch $data $cell_delay $wire_delay $stage {*}$worst_slew [$end check_role] [expr {[$end margin] * 1e9}] \
    [expr {[$end clk_skew] * 1e9}]]
}

# Groups
# Each entry: title, then "required" or the reason why the group may hold no path, then rows.
set groups {}
set missing {}
proc add_group {title requirement ends} {
  global groups missing
  set rows [lmap end $ends {describe $end}]
  if {[llength $rows] == 0 && $requirement eq "required"} {
    lappend missing $title
  }
  lappend groups [list $title $requirement $rows]
}

set data_roles [list $check]
set output_roles [list "output $check"]
set async_role [dict get {slow recovery fast removal} $corner]
set segment_inputs [get_ports {seg_valid seg_data[*]}]
set track_outputs [get_ports {trk_valid trk_data[*]}]
set ahb_inputs [get_ports {fabric_rst_n ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
    ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set data_ends [concat $all_flop_data $gate_enables]

set unit_order {}
foreach unit [concat [dict keys $units] top] {
  if {[dict exists $flops $unit]} {
    lappend unit_order $unit
  }
}

if {$check eq "setup"} {
  foreach unit $unit_order {
    add_group "register to register within $unit" required \
      [worst_paths $data_roles -from [dict get $flops $unit] -to [dict get $flop_data $unit]]
  }

  # Between units: each unit's registers to every other unit's register data pins
  set between {}
  foreach unit $unit_order {
    set others [concat {*}[dict values [dict remove $flop_data $unit]]]
    lappend between {*}[worst_paths $data_roles -from [dict get $flops $unit] -to $others]
  }
  set seen [dict create]
  set worst_between {}
  foreach entry [lsort -real -index 0 [lmap end $between {list [get_property $end slack] $end}]] {
    set endpoint [get_full_name [get_property [lindex $entry 1] endpoint]]
    if {![dict exists $seen $endpoint] && [llength $worst_between] < $paths_per_group} {
      dict set seen $endpoint 1
      lappend worst_between [lindex $entry 1]
    }
  }
  add_group "register to register between units" required $worst_between

  add_group "segment inputs to registers" required \
    [worst_paths $data_roles -from $segment_inputs -to $data_ends]
  add_group "track ready input to registers" required \
    [worst_paths $data_roles -from [get_ports trk_ready] -to $data_ends]
  add_group "AHB inputs to registers" required \
    [worst_paths $data_roles -from $ahb_inputs -to $data_ends]
  add_group "scan inputs and core reset" "no path from a scan input or the core reset is timed in this mode" \
    [worst_paths $data_roles -from [get_ports {scan_in[*] core_rst_n}]]
  add_group "registers to track outputs" required \
    [worst_paths $output_roles -to $track_outputs]
  add_group "registers to AHB outputs" required \
    [worst_paths $output_roles -to $ahb_outputs]
  add_group "registers to scan outputs" "no scan output is timed in this mode" \
    [worst_paths $output_roles -to [get_ports {scan_out[*]}]]
  add_group "into the SRAMs" required \
    [worst_paths $data_roles -to $sram_data]
  add_group "out of the SRAMs" required \
    [worst_paths [concat $data_roles $output_roles] -from $srams]
  add_group "recovery at asynchronous resets" required \
    [worst_paths $async_role -to $async_pins]
  add_group "clock gate enables (integrated gates)" required \
    [worst_paths $data_roles -to $gate_enables]
} else {
  add_group "register to register" required \
    [worst_paths $data_roles -from $all_flops -to $all_flop_data]
  add_group "into the SRAMs" required \
    [worst_paths $data_roles -to $sram_data]
  add_group "out of the SRAMs" required \
    [worst_paths [concat $data_roles $output_roles] -from $srams]
  add_group "inputs to registers" required \
    [worst_paths $data_roles -from [all_inputs -no_clocks] -to [concat $data_ends $sram_data]]
  add_group "registers to outputs" required \
    [worst_paths $output_roles -to [all_outputs]]
  add_group "removal at asynchronous resets" required \
    [worst_paths $async_role -to $async_pins]
  add_group "clock gate enables (integrated gates)" required \
    [worst_paths $data_roles -to $gate_enables]
}

# Clock gating checks on plain logic gates; every gate of the design is an integrated
# cell, whose enable is a library check at its GATE pin (the group above).
set inferred [find_timing_paths -path_delay $delay -path_group {{gated clock}} -group_path_count $paths_per_group \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
add_group "inferred clock gating checks" \
  "every clock gate is an integrated gate cell, so no clock reaches a plain logic gate and the timer infers no gating check" \
  $inferred

# Cross-check: the worst path of every timing path group must be the worst of some group here
set crosscheck {}
set uncovered {}
set overall [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
foreach end $overall {
  set name [$end path_group_name]
  set slack [get_property $end slack]
  set best {}
  foreach group $groups {
    foreach row [lindex $group 2] {
      if {[dict get $row group] eq $name && ($best eq "" || [dict get $row slack] < [lindex $best 0])} {
        set best [list [dict get $row slack] [lindex $group 0]]
      }
    }
  }
  set line [format "%-12s %+.3f ns  %s -> %s" $name $slack \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  if {$best eq "" || [lindex $best 0] > $slack + 0.0005} {
    lappend uncovered $name
    append line "  (in no group)"
  } else {
    append line [format "  (worst of '%s', %+.3f ns)" [lindex $best 1] [lindex $best 0]]
  }
  lappend crosscheck $line
}
set elapsed [expr {([clock milliseconds] - $start_time) / 1000.0}]

# Text report
set spef_name [file tail $::env(SPEF)]
set title "Worst $check paths by group at the $corner corner, [file tail $::env(DATABASE)] with $spef_name and [file tail $::env(SDC)]"
set handle [open $out/path_groups_$corner.rpt w]
puts $handle $title
puts $handle "Slack in ns. Stages count the cells on the data path after the startpoint; logic leaves out buffers and inverters."
puts $handle [format "%d groups in %.1f s of queries" [llength $groups] $elapsed]
foreach group $groups {
  lassign $group name requirement rows
  puts $handle "\n$name"
  if {[llength $rows] == 0} {
    if {$requirement eq "required"} {
      puts $handle "  MISSING: no path, although the design must have one here"
    } else {
      puts $handle "  none: $requirement"
    }
    continue
  }
  puts $handle [format "  %8s %6s %5s  %-12s  %s" slack stages logic "path group" "startpoint -> endpoint (units)"]
  foreach row $rows {
    puts $handle [format "  %+8.3f %6d %5d  %-12s  %s -> %s (%s)" [dict get $row slack] [dict get $row stages] \
      [dict get $row logic] [dict get $row group] [dict get $row start] [dict get $row end] [dict get $row units]]
  }
  puts $handle "  worst: [path_summary [dict get [lindex $rows 0] path]]"
}
puts $handle "\nWorst path of each timing path group, against the groups above"
puts $handle [join $crosscheck \n]
puts $handle "\nWorst path of each group in full"
close $handle
foreach group $groups {
  lassign $group name requirement rows
  if {[llength $rows] == 0} {
    continue
  }
  set row [lindex $rows 0]
  set handle [open $out/path_groups_$corner.rpt a]
  puts $handle "\n== $name"
  close $handle
  set end [dict get $row path]
  set start_pin [get_property $end startpoint]
  set through [expr {[get_property $start_pin is_port] ? "-from" : "-through"}]
  report_checks -path_delay $delay $through $start_pin -to [get_property $end endpoint] \
    -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $out/path_groups_$corner.rpt
}

# Table for a run record
proc literal {text} {
  return "``$text``"
}
set handle [open $out/path_groups_$corner.rst w]
puts $handle ".. generated by flow/path_groups.tcl from [file tail $::env(DATABASE)] and $spef_name"
puts $handle ""
puts $handle ".. list-table:: Worst $check paths by group, $corner corner ($spef_name), slack in ns"
puts $handle "   :header-rows: 1"
puts $handle ""
foreach heading {group slack stages logic startpoint endpoint units} {
  puts $handle "   [expr {$heading eq "group" ? "*" : " "}] - $heading"
}
foreach group $groups {
  lassign $group name requirement rows
  if {[llength $rows] == 0} {
    set text [expr {$requirement eq "required" ? "missing" : $requirement}]
    puts $handle "   * - $name\n     - none\n     -\n     -\n     - $text\n     -\n     -"
    continue
  }
  set first 1
  foreach row $rows {
    puts $handle [string trimright "   * - [expr {$first ? $name : ""}]"]
    puts $handle [format "     - %+.3f" [dict get $row slack]]
    puts $handle "     - [dict get $row stages]"
    puts $handle "     - [dict get $row logic]"
    puts $handle "     - [literal [dict get $row start]]"
    puts $handle "     - [literal [dict get $row end]]"
    puts $handle "     - [dict get $row units]"
    set first 0
  }
}
close $handle

puts "$title: [llength $groups] groups in [format %.1f $elapsed] s"
puts [join $crosscheck \n]
if {[llength $missing] > 0} {
  error "path groups: no path in '[join $missing {', '}]' at the $corner corner, so a query is broken; see $out/path_groups_$corner.rpt"
}
if {[llength $uncovered] > 0} {
  error "path groups: the worst path of [join $uncovered {, }] is in none of the groups; see $out/path_groups_$corner.rpt"
}
