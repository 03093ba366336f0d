# Reports on the placed block

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(STAGE_OUT)
source $::env(RULES)
source $::env(FLOORPLAN)/floorplan_settings.tcl

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
source [file dirname [info script]]/libraries.tcl
read_liberty [dict get $cell_libraries slow]
read_liberty [dict get $sram_libraries slow]
read_db $::env(PLACE)/place.odb
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal [join $signal_layers -]

# Timing, ideal clocks
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement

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
report_checks -path_delay max -group_path_count 10 -format end >> $timing
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $timing
heading "Hold, ideal clocks"
report_checks -path_delay min -group_path_count 5 -format end >> $timing

# SRAM read data into its capture flops, and the SRAM inputs
set sram_outputs [get_pins -quiet *u_macro/A_DOUT*]
heading "SRAM read paths"
report_checks -path_delay max -through $sram_outputs -group_path_count 5 -format end >> $timing
report_checks -path_delay max -through $sram_outputs -digits 3 >> $timing
heading "SRAM input paths"
report_checks -path_delay max -to [get_pins -quiet *u_macro/A_*] -group_path_count 5 -format end >> $timing

# Carries of the sums that straddle slices 1 and 2, and 3 and 4
foreach {low high} {1 2 3 4} {
  set reads [get_fanout -from [get_pins -quiet *u_table_?$low*/A_DOUT*] -endpoints_only -only_cells -flat]
  set writes [get_fanin -to [get_pins -quiet [list *u_table_?$high*/A_DIN\[0\] *u_table_?$high*/A_DIN\[1\] \
    *u_table_?$high*/A_DIN\[2\] *u_table_?$high*/A_DIN\[3\]]] -startpoints_only -only_cells -flat]
  heading "Carry from slice $low into slice $high"
  if {[llength $reads] == 0 || [llength $writes] == 0} {
    heading "no such path found"
    continue
  }
  report_checks -path_delay max -from $reads -to $writes -digits 3 >> $timing
}

# SRAM read data: distance from each output pin to its capture flop
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set longest 0.0
set over 0
set outputs 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr outputs
    set pin [$iterm getBBox]
    foreach sink [[$iterm getNet] getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set cell [[$sink getInst] getBBox]
      set distance [expr {(abs(([$pin xMin] + [$pin xMax] - [$cell xMin] - [$cell xMax]) / 2.0) \
        + abs(([$pin yMin] + [$pin yMax] - [$cell yMin] - [$cell yMax]) / 2.0)) / $dbu}]
      set longest [expr {max($longest, $distance)}]
      if {$distance > 50.0} {
        incr over
      }
    }
  }
}
heading [format "SRAM outputs %d, longest pin to capture flop %.1f um, %d over 50 um" $outputs $longest $over]

# Density by zone and channel
set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
lassign $macro_zone zone_x0 zone_x1
set macro_height 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set macro_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    break
  }
}
set regions [list \
  west [list {*}$west_zone $core_y0 $core_y1] \
  east [list {*}$east_zone $core_y0 $core_y1] \
  C1 [list $zone_x0 $zone_x1 [expr {[lindex $macro_row_y 0] + $macro_height}] [lindex $macro_row_y 1]] \
  C2 [list $zone_x0 $zone_x1 [expr {[lindex $macro_row_y 2] + $macro_height}] [lindex $macro_row_y 3]] \
  C3 [list $zone_x0 $zone_x1 [expr {[lindex $macro_row_y 4] + $macro_height}] [lindex $macro_row_y 5]] \
  C4 [list $zone_x0 $zone_x1 [expr {[lindex $macro_row_y 6] + $macro_height}] $core_y1]]
set cell_area [dict create]
foreach {name box} $regions {
  dict set cell_area $name 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr {($x + [$master getWidth] / 2) / double($dbu)}]
  set y [expr {($y + [$master getHeight] / 2) / double($dbu)}]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  foreach {name box} $regions {
    lassign $box x0 x1 y0 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      dict set cell_area $name [expr {[dict get $cell_area $name] + $area}]
      break
    }
  }
}
set density [open $out/density.rpt w]
puts $density [format "%-8s %12s %12s %8s" region "cells um2" "free um2" density]
foreach {name box} $regions {
  lassign $box x0 x1 y0 y1
  set free [expr {($x1 - $x0) * ($y1 - $y0)}]
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    set width [expr {min($x1, $kx1) - max($x0, $kx0)}]
    set height [expr {min($y1, $ky1) - max($y0, $ky0)}]
    if {$width > 0 && $height > 0} {
      set free [expr {$free - $width * $height}]
    }
  }
  puts $density [format "%-8s %12.0f %12.0f %8.3f" $name [dict get $cell_area $name] $free \
    [expr {[dict get $cell_area $name] / $free}]]
}
close $density
report_design_area > $out/area.rpt

# Every cell and SRAM supply pin reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/grid_$net.rpt
}

# Congestion estimate from global routing
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.3
set_global_routing_layer_adjustment Metal5 0.3
global_route -allow_congestion -congestion_report_file $out/congestion.rpt
# The router writes the report only when some gcell edge is over its capacity
if {![file exists $out/congestion.rpt]} {
  close [open $out/congestion.rpt w]
}

# Congestion by region
set summary [dict create]
foreach {name box} $regions {
  dict set summary $name [list 0 0]
}
dict set summary other [list 0 0]
set handle [open $out/congestion.rpt]
set worst 0
while {[gets $handle line] >= 0} {
  if {[regexp {congestion:(\d+)} $line -> excess]} {
    set worst [expr {max($worst, $excess)}]
  } elseif {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set where other
    foreach {name box} $regions {
      lassign $box bx0 bx1 by0 by1
      if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
        set where $name
        break
      }
    }
    lassign [dict get $summary $where] count total
    dict set summary $where [list [incr count] [expr {$total + $excess}]]
  }
}
close $handle
set handle [open $out/congestion_summary.rpt w]
puts $handle [format "%-8s %10s %14s" region "gcells" "excess tracks"]
dict for {name entry} $summary {
  puts $handle [format "%-8s %10d %14d" $name {*}$entry]
}
puts $handle "largest excess in one gcell edge: $worst tracks"
close $handle
