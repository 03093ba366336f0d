# Clock tree, timing and hold repair of the placed block

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(STAGE_OUT)
source $::env(RULES)

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
source [file dirname [info script]]/libraries.tcl
read_liberty [dict get $cell_libraries slow]
read_liberty [dict get $sram_libraries slow]
read_db $::env(PLACE)/place.odb
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Clock nets above the leaf level stay on the trunk layers, and are estimated there
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
set_wire_rc -clock -layers [lreverse $clock_trunk_layers]

set_dont_use {sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_lgcp_1 sg13g2_dlh* sg13g2_dll*}
set_placement_padding -masters $padding_masters -left $padding_sites -right $padding_sites

set block [ord::get_db_block]
proc instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}
proc new_instances {before} {
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
    }
  }
  return $added
}

# Clock arrival at a pin, midway between early and late
proc pin_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Mean clock arrival at the flops that capture an SRAM's read data
proc capture_arrival {macro clock} {
  set times {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set master [[$load getInst] getMaster]
      if {![$load isInputSignal] || [$master getType] eq "BLOCK"} {
        continue
      }
      set clock_term [[$load getInst] findITerm CLK]
      if {$clock_term ne "NULL"} {
        set time [pin_arrival [get_pins [[$load getInst] getName]/CLK] $clock]
        if {$time ne ""} {
          lappend times $time
        }
      }
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc report_tree {clock file} {
  set flops {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set time [pin_arrival $pin $clock]
    if {$time eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[$inst isBlock]} {
      lappend macros $inst $time
    } else {
      lappend flops $time
    }
  }
  set flops [lsort -real $flops]
  set handle [open $file a]
  puts $handle "\n$clock: [llength $flops] flops, [expr {[llength $macros] / 2}] SRAMs"
  if {[llength $flops] > 0} {
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    puts $handle [format "  flop insertion  min %.3f  mean %.3f  max %.3f ns" [lindex $flops 0] $mean [lindex $flops end]]
    puts $handle [format "  flop skew       %.3f ns" [expr {[lindex $flops end] - [lindex $flops 0]}]]
    foreach {inst time} $macros {
      puts $handle [format "  %-36s %.3f ns, capture flops %.3f ns" [$inst getName] $time \
        [capture_arrival $inst $clock]]
    }
  }
  close $handle
}

# Clock tree
# Liberty's fanout limit of 8 binds clock nets too, so no cluster may be larger. Without a skew
# bound the builder trades skew for slack, so the bound keeps 0.1 ns of the 0.6 ns limit for routing.
set placed [instance_names]
# CTS_BUFFER_DISTANCE (um), when not 0, bounds the wire between two cells of the tree, so that a
# trunk across the die gets repeaters.
set cts_options [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)]
if {$::env(CTS_BUFFER_DISTANCE) > 0} {
  lappend cts_options -distance_between_buffers $::env(CTS_BUFFER_DISTANCE)
}
clock_tree_synthesis {*}$cts_options
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
set tree $out/clock_tree.rpt
file delete $tree
set handle [open $tree w]
puts $handle "After the tree"
close $handle
report_tree core_clk $tree

# SRAM clock balance
# The builder puts the SRAM clock pins about a third of a nanosecond ahead of their capture
# flops. Buffers in front of each pin bring it level, so that read and write paths get the
# budgets of the plan, and are kept from later repairs. They stand CTS_SRAM_BALANCE_OFFSET um
# off the macro's pin edge, beyond the capture flops, so that the pin strip holds only one leaf
# wire to the clock pin; two to three rows off the edge they crowded the densest pins of the
# strip (release 2.0's last gcell edges over capacity, run r34).
set dbu [$block getDbUnitsPerMicron]
set balance_cells {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set pin [get_pins [$inst getName]/A_CLK]
  set target [capture_arrival $inst core_clk]
  set box [[$inst findITerm A_CLK] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {[$inst getOrient] eq "MX"} {
    set y [expr {[$box yMax] / double($dbu) + $::env(CTS_SRAM_BALANCE_OFFSET)}]
  } else {
    set y [expr {[$box yMin] / double($dbu) - $::env(CTS_SRAM_BALANCE_OFFSET)}]
  }
  set location [list $x $y]
  for {set step 0} {$step < $::env(CTS_SRAM_BALANCE_STEPS)} {incr step} {
    set gap [expr {$target - [pin_arrival $pin core_clk]}]
    if {$gap < $::env(CTS_SRAM_BALANCE_TOLERANCE)} {
      break
    }
    set buffer [insert_buffer -buffer_cell $::env(CTS_SRAM_BALANCE_CELL) -load_pins $pin \
      -location $location -buffer_name sram_clock_balance -net_name sram_clock_balance]
    set_dont_touch $buffer
    lappend balance_cells $buffer
    estimate_parasitics -placement
  }
}
detailed_placement
set tree_cells [new_instances $placed]

# Port budgets follow the tree, so the constraints are read again against it
read_sdc $::env(SDC)
estimate_parasitics -placement
set handle [open $tree a]
puts $handle "\nAfter [llength $balance_cells] SRAM clock buffers"
close $handle
report_tree core_clk $tree
report_tree fabric_clk $tree

# Setup, then hold with the margin that the SRAM inputs need
set built [instance_names]
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
set setup_cells [new_instances $built]
set repaired [instance_names]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set hold_cells [new_instances $repaired]

detailed_placement
check_placement
estimate_parasitics -placement

# Reports at the slow corner with the constraints' 5% derates
set timing $out/timing.rpt
proc heading {text} {
  global timing
  set handle [open $timing a]
  puts $handle "\n$text"
  close $handle
}
report_worst_slack -max -digits 3 > $timing
report_tns -max -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_tns -min -digits 3 >> $timing
report_checks -path_delay max -group_path_count 10 -format end >> $timing
report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 3 >> $timing
heading "Hold"
report_checks -path_delay min -group_path_count 10 -format end >> $timing
report_checks -path_delay min -through [get_pins -quiet *u_macro/A_*] -digits 3 >> $timing
set handle [open $tree a]
puts $handle "\nAfter repair"
close $handle
report_tree core_clk $tree
report_tree fabric_clk $tree
report_clock_skew >> $tree

set counts [dict create]
foreach inst $tree_cells {
  dict incr counts "tree [[$inst getMaster] getName]"
}
foreach inst $setup_cells {
  dict incr counts "setup [[$inst getMaster] getName]"
}
foreach inst $hold_cells {
  dict incr counts "hold [[$inst getMaster] getName]"
}
set handle [open $out/cells.rpt w]
puts $handle "tree cells          [llength $tree_cells], [llength $balance_cells] of them before SRAM clock pins"
puts $handle "setup repair cells  [llength $setup_cells]"
puts $handle "hold repair cells   [llength $hold_cells]"
dict for {key count} [lsort -stride 2 $counts] {
  puts $handle [format "  %-32s %6d" $key $count]
}
close $handle
report_design_area >> $out/cells.rpt

write_db $out/cts.odb
write_def $out/cts.def
