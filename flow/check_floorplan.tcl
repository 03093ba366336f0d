#!/usr/bin/env tclsh
# Holds a placed DEF and the flow's settings to the floorplan and scan targets
# usage: tclsh flow/check_floorplan.tcl PLACED.def FLOORPLAN_SETTINGS.tcl RULES.tcl SCAN_CHAINS.txt UNITS.rpt
# with CORE_UTILIZATION, UNIT_REGION_SHARE and CAPTURE_DISTANCE from flow/config.mk in the environment

if {[llength $argv] != 5} {
  puts "FAIL usage: check_floorplan.tcl PLACED.def FLOORPLAN_SETTINGS.tcl RULES.tcl SCAN_CHAINS.txt UNITS.rpt"
  exit 1
}
lassign $argv def_file settings_file rules_file chains_file units_file
foreach name {CORE_UTILIZATION UNIT_REGION_SHARE CAPTURE_DISTANCE} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    puts "FAIL $name is not set to a number"
    exit 1
  }
}
source $settings_file
source $rules_file
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set failures 0
proc fail {text} {
  global failures
  incr failures
  if {$failures <= 40} {
    puts "FAIL $text"
  }
}

# Cell sizes from the PDK
set size [dict create]
foreach lef [list $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef] {
  set handle [open $lef]
  set master ""
  foreach line [split [read $handle] \n] {
    if {[regexp {^MACRO\s+(\S+)} $line -> master]} {
      continue
    }
    if {$master ne "" && [regexp {^\s+SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
      dict set size $master [list $width $height]
    }
  }
  close $handle
}

# Placed DEF
set handle [open $def_file]
set section ""
set statement ""
set components [dict create]
set pins [dict create]
set placement_blockages {}
set layer_blockages [dict create]
set net_of [dict create]
set net_pins [dict create]
set routed_layers [dict create]
while {[gets $handle line] >= 0} {
  if {[regexp {^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s} $line -> section]} {
    set statement ""
    continue
  }
  if {[regexp {^END\s} $line]} {
    set section ""
    continue
  }
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} {
    continue
  }
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> die_x0 die_y0 die_x1 die_y1]} {
    continue
  }
  if {$section eq ""} {
    continue
  }
  # Only the line is tested for the end, since a power net's statement runs to megabytes
  set line [string trim $line]
  append statement " " $line
  if {![string match "*;" $line]} {
    continue
  }
  switch $section {
    COMPONENTS {
      if {[regexp {^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)} $statement -> name master x y orient]} {
        dict set components $name [list $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient]
      } elseif {[regexp {^\s*- (\S+) (\S+)} $statement -> name master]} {
        fail "component $name is not placed"
      }
    }
    PINS {
      if {[regexp {^\s*- (\S+) .*LAYER (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $statement -> name layer x y]} {
        dict set pins $name [list $layer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
    }
    BLOCKAGES {
      if {[regexp {PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement -> x0 y0 x1 y1]} {
        lappend placement_blockages [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
          [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
      } elseif {[regexp {LAYER (\S+) RECT} $statement -> layer]} {
        dict incr layer_blockages $layer
      }
    }
    NETS {
      if {[regexp {^\s*- (\S+)} $statement -> net]} {
        foreach {- instance pin} [regexp -all -inline {\( (\S+) (\S+) \)} $statement] {
          dict set net_of "$instance $pin" $net
          dict lappend net_pins $net [list $instance $pin]
        }
        foreach {- layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $statement] {
          dict incr routed_layers $layer
        }
      }
    }
  }
  set statement ""
}
close $handle
set die_width [expr {($die_x1 - $die_x0) / double($dbu)}]
set die_height [expr {($die_y1 - $die_y0) / double($dbu)}]

# Settings against the block's targets
set expected_utilization $::env(CORE_UTILIZATION)
if {abs($utilization_target - $expected_utilization) > 1e-6} {
  fail "utilization target $utilization_target, $expected_utilization expected"
}
lassign $core_box core_x0 core_y0 core_x1 core_y1
# One database unit of the die's height moves the aspect by under 1e-6.
set aspect [expr {$die_width / $die_height}]
puts [format "die %.2f x %.2f um, width over height %.5f" $die_width $die_height $aspect]
if {abs($aspect - 1.5) > 1e-5} {
  fail [format "die width over height %.5f, 1.5 expected" $aspect]
}
if {$padding_sites != 1 || $reserved_period != 4} {
  fail "padding of $padding_sites sites and one $reserved_layer track in $reserved_period reserved, 1 and 4 expected"
}

# Utilization, padding counted: the start target, plus up to five points of placement repair
set repair_allowance 0.05
set cell_area 0.0
set macros {}
foreach {name entry} $components {
  lassign $entry master x y orient
  if {![dict exists $size $master]} {
    continue
  }
  lassign [dict get $size $master] width height
  if {[string match RM_IHPSG13_* $master]} {
    lappend macros [list $name $x $y $width $height $orient]
  }
  set area [expr {$width * $height}]
  if {$master in $padding_masters} {
    set area [expr {$area + 2 * $padding_sites * $site_width * $height}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {$cell_area / $core_area}]
puts [format "utilization %.3f (target %.2f, placement repair may add %.2f)" $utilization $expected_utilization $repair_allowance]
if {$utilization < $expected_utilization - 0.01 || $utilization > $expected_utilization + $repair_allowance} {
  fail [format "utilization %.3f outside %.2f to %.2f" $utilization [expr {$expected_utilization - 0.01}] \
    [expr {$expected_utilization + $repair_allowance}]]
}

# Keep-outs: every one is in the DEF, and no cell sits in one or on a macro
foreach keepout $keepouts {
  set found 0
  foreach blockage $placement_blockages {
    set match 1
    foreach a $keepout b $blockage {
      if {abs($a - $b) > 0.01} {
        set match 0
      }
    }
    incr found $match
  }
  if {!$found} {
    fail "keep-out $keepout is missing from the DEF"
  }
}
set boxes $keepouts
foreach macro $macros {
  lassign $macro name x y width height
  lappend boxes [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}
foreach {name entry} $components {
  lassign $entry master x y
  if {![dict exists $size $master] || [string match RM_IHPSG13_* $master]} {
    continue
  }
  lassign [dict get $size $master] width height
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x + $width > $x0 + 0.001 && $x < $x1 - 0.001 && $y + $height > $y0 + 0.001 && $y < $y1 - 0.001} {
      fail "cell $name at $x $y lies in keep-out or macro $box"
      break
    }
  }
}

# Macros: 14, in their rows, pins facing their channel (odd rows MX, even rows R0)
if {[llength $macros] != 14} {
  fail "[llength $macros] macros placed, 14 expected"
}
foreach macro $macros {
  lassign $macro name x y width height orient
  set row -1
  foreach row_y $macro_row_y {
    if {abs($row_y - $y) < 0.01} {
      set row [lsearch -exact $macro_row_y $row_y]
    }
  }
  if {$row < 0} {
    fail "macro $name at y $y is on no macro row"
    continue
  }
  incr row
  set expected [expr {$row % 2 ? "FS" : "N"}]
  if {$orient ne $expected} {
    fail "macro $name in row R$row is $orient, its pins must face the channel ([expr {$row % 2 ? "MX" : "R0"}])"
  }
}

# Pin sides
set pin_rules {
  seg_* left * *
  trk_* right * *
  ahb_* bottom west *
  fabric_* bottom west *
  core_clk bottom gap *
  core_rst_n bottom gap *
  scan_* top * *
  test_mode top * *
}
foreach {name entry} $pins {
  lassign $entry layer x y
  if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5} && $name ni {VDD VSS}} {
    fail "pin $name on $layer, outside the signal layers"
  }
  if {$name in {VDD VSS}} {
    continue
  }
  set side [expr {$x <= 1.0 ? "left" : $x >= $die_width - 1.0 ? "right" : $y <= 1.0 ? "bottom" : $y >= $die_height - 1.0 ? "top" : "inside"}]
  set matched 0
  foreach {pattern want span -} $pin_rules {
    if {![string match $pattern $name]} {
      continue
    }
    set matched 1
    if {$side ne $want} {
      fail "pin $name on the $side edge, $want expected"
    }
    if {$span eq "west" && ($x < [lindex $west_zone 0] || $x > [lindex $west_zone 1])} {
      fail "pin $name at x $x is outside the west zone"
    }
    if {$span eq "gap" && ($x < [lindex $center_gap 0] || $x > [lindex $center_gap 1])} {
      fail "pin $name at x $x is outside the center gap"
    }
    break
  }
  if {!$matched} {
    fail "pin $name has no side rule"
  }
}

# Scan chains: 16, every scan flop once, links from Q to SCD, ends on no first stage, domains apart
proc net_at {instance pin} {
  global net_of
  if {[dict exists $net_of "$instance $pin"]} {
    return [dict get $net_of "$instance $pin"]
  }
  return ""
}
# Walks back through buffers, inverters and clock gates to a port
proc source_port {net} {
  global net_pins components
  for {set depth 0} {$depth < 1000 && $net ne ""} {incr depth} {
    set next ""
    foreach connection [dict get $net_pins $net] {
      lassign $connection instance pin
      if {$instance eq "PIN"} {
        return $pin
      }
      if {$pin in {X Y GCLK}} {
        set next [net_at $instance [expr {$pin eq "GCLK" ? "CLK" : "A"}]]
      }
    }
    set net $next
  }
  return ""
}
# Walks back through buffers and inverters to the net that carries the value, and counts
# the inversions, since timing repair may put an inverter pair into a scan link.
proc unbuffered {net} {
  global net_pins components
  set inversions 0
  for {set depth 0} {$depth < 1000 && $net ne ""} {incr depth} {
    set next ""
    foreach connection [dict get $net_pins $net] {
      lassign $connection instance pin
      if {$pin eq "X" || ($pin eq "Y" && [string match *_inv_* [lindex [dict get $components $instance] 0]])} {
        set next [net_at $instance A]
        incr inversions [expr {$pin eq "Y"}]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  return [list $net [expr {$inversions % 2}]]
}
set chains {}
set chain ""
set handle [open $chains_file]
foreach line [split [read $handle] \n] {
  if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> chain domain count]} {
    lappend chains $chain $domain
    set members($chain) {}
  } elseif {[regexp {^\s+(\S+)} $line -> name] && $chain ne ""} {
    lappend members($chain) $name
  }
}
close $handle
if {[llength $chains] != 32} {
  fail "[expr {[llength $chains] / 2}] scan chains, 16 expected"
}
set on_chain [dict create]
foreach {chain domain} $chains {
  set previous [net_at PIN "scan_in\[$chain\]"]
  foreach name $members($chain) {
    dict incr on_chain $name
    if {[unbuffered [net_at $name SCD]] ne [list $previous 0] || $previous eq ""} {
      fail "chain $chain: $name does not follow the previous link"
    }
    set previous [net_at $name Q]
    if {[source_port [net_at $name CLK]] ne $domain} {
      fail "chain $chain ($domain): $name is clocked by [source_port [net_at $name CLK]]"
    }
  }
  set last [lindex $members($chain) end]
  if {[regexp {(^|\.)stage1(\\?\[\d+\\?\])?(\$|$)} $last]} {
    fail "chain $chain ends on the synchronizer stage $last"
  }
  if {[unbuffered [net_at PIN "scan_out\[$chain\]"]] ne [list $previous 0]} {
    fail "chain $chain: scan_out\[$chain\] is not driven by its last flop"
  }
}
# Spare flip-flops are on no chain by plan (doc/plan.rst, "Spare cells"): their scan pins are
# tied off with the rest of their inputs, and they hold a constant until a change uses them.
set flops 0
set spare_flops 0
foreach {name entry} $components {
  if {[lindex $entry 0] ni $scan_masters} {
    continue
  }
  if {[regexp {^spare_c\d+_dff_\d+$} $name]} {
    incr spare_flops
    if {[dict exists $on_chain $name]} {
      fail "spare flip-flop $name is on a chain"
    }
    continue
  }
  incr flops
  if {![dict exists $on_chain $name]} {
    fail "scan flop $name is on no chain"
  } elseif {[dict get $on_chain $name] > 1} {
    fail "scan flop $name is on [dict get $on_chain $name] chains"
  }
  if {[source_port [net_at $name SCE]] ne "scan_en"} {
    fail "scan flop $name: SCE is not driven from scan_en"
  }
}
foreach {name entry} $components {
  if {[regexp {^sg13g2_df} [lindex $entry 0]]} {
    fail "flip-flop $name has no scan twin"
  }
}
puts "scan: $flops scan flops on [expr {[llength $chains] / 2}] chains, $spare_flops spare flip-flops on none"

# Routing layers: signals on Metal1 to Metal5, one blockage on every reserved Metal5 track
if {$signal_layers ne {Metal1 Metal5}} {
  fail "signal layers $signal_layers, Metal1 to Metal5 expected"
}
if {$clock_trunk_layers ne {Metal4 Metal5}} {
  fail "clock trunk layers $clock_trunk_layers, Metal4 and Metal5 expected"
}
dict for {layer count} $routed_layers {
  if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
    fail "$count signal wires on $layer"
  }
}
set tracks [expr {int(floor(($die_height - $reserved_offset) / ($reserved_pitch * $reserved_period))) + 1}]
set blocked [expr {[dict exists $layer_blockages $reserved_layer] ? [dict get $layer_blockages $reserved_layer] : 0}]
if {$blocked != $tracks} {
  fail "$blocked blockages on $reserved_layer for $tracks reserved tracks"
}

# Units in their regions and SRAM capture registers, from the unit report
if {![info exists unit_regions]} {
  fail "floorplan settings have no unit regions"
  set unit_regions {}
}
set region_share $::env(UNIT_REGION_SHARE)
set capture_distance $::env(CAPTURE_DISTANCE)
set reported [dict create]
set capture_rows 0
set capture_largest 0.0
set uncaptured ""
if {![file readable $units_file]} {
  fail "unit report $units_file is missing"
} else {
  set handle [open $units_file]
  set section ""
  while {[gets $handle line] >= 0} {
    if {$line eq "SRAM read-data capture registers"} {
      set section capture
      continue
    }
    if {$line eq "farthest registers:"} {
      set section ""
      continue
    }
    if {$line eq "Units and regions:"} {
      set section units
      continue
    }
    if {[regexp {^A_DOUT pins without a single register load: (\d+)$} $line -> uncaptured]} {
      continue
    }
    if {$section eq "units" && $line ne ""} {
      if {[regexp {^unit (\S+) share (\d+\.\d+|none) cells (\d+) region \{(.*)\}$} $line -> unit share cells region]} {
        dict set reported $unit [list $share $cells $region]
      } else {
        fail "unit report: unparsed line '$line'"
      }
      continue
    }
    if {$section ne "capture" || $line eq "" || [string match "Distance is *" $line] || [string match "macro *" $line] \
        || [string match "all macros: *" $line]} {
      continue
    }
    if {[regexp {^(\S+)\s+(\d+)\s+(\d+\.\d+)\s+(\d+\.\d+)\s+(\S+)$} $line -> macro registers largest mean farthest]} {
      incr capture_rows
      set capture_largest [expr {max($capture_largest, $largest)}]
      if {$largest > $capture_distance} {
        fail "macro $macro: capture register $farthest $largest um from its pin, over $capture_distance um (mean $mean um)"
      }
    } elseif {[regexp {^(\S+)\s+0\s+-\s+-\s+-$} $line -> macro]} {
      incr capture_rows
      fail "macro $macro: no A_DOUT pin has a single register load"
    } else {
      fail "unit report: unparsed line '$line'"
    }
  }
  close $handle

  if {[dict size $reported] == 0} {
    fail "unit report has no unit lines"
  }
  if {$capture_rows != [llength $macros]} {
    fail "unit report lists $capture_rows macros with capture registers, [llength $macros] placed"
  }
  if {$uncaptured eq ""} {
    fail "unit report has no count of A_DOUT pins without a single register load"
  } elseif {$uncaptured > 0} {
    fail "$uncaptured A_DOUT pins have no single register load"
  }

  # A report of another placement or other regions is stale, not a pass
  set reported_cells 0
  dict for {unit entry} $reported {
    incr reported_cells [lindex $entry 1]
  }
  set placed_cells [expr {[dict size $components] - [llength $macros]}]
  if {$reported_cells != $placed_cells} {
    fail "unit report counts $reported_cells cells, the placed DEF has $placed_cells"
  }
  set lowest ""
  dict for {unit boxes} $unit_regions {
    if {![dict exists $reported $unit]} {
      fail "unit $unit has no line in the unit report"
      continue
    }
    lassign [dict get $reported $unit] share cells region
    set same [expr {[llength $region] == [llength $boxes]}]
    foreach box $boxes other $region {
      if {[llength $box] != 4 || [llength $other] != 4} {
        set same 0
        break
      }
      foreach a $box b $other {
        if {![string is double -strict $b] || abs($a - $b) > 0.005} {
          set same 0
        }
      }
    }
    if {!$same} {
      fail "unit $unit: the unit report's region $region is not the floorplan's $boxes"
    } elseif {$share eq "none" || $share < $region_share} {
      fail "unit $unit: share $share of its cell area inside its region, under $region_share"
    }
    if {$share ne "none" && ($lowest eq "" || $share < [lindex $lowest 1])} {
      set lowest [list $unit $share]
    }
  }
  dict for {unit entry} $reported {
    lassign $entry share cells region
    if {[dict exists $unit_regions $unit]} {
      continue
    }
    if {$region ne "" || $share ne "none"} {
      fail "unit $unit has a region in the unit report and none in the floorplan settings"
    } elseif {$cells > 0} {
      puts "units: $cells cells of $unit belong to no region"
    }
  }
  if {$lowest ne ""} {
    puts [format "units: %d regions, lowest share %s (%s), bound %s" [dict size $unit_regions] \
      [lindex $lowest 1] [lindex $lowest 0] $region_share]
  }
  puts [format "capture registers: %d macros, largest distance %.1f um, bound %s um" $capture_rows \
    $capture_largest $capture_distance]
}

if {$failures > 0} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: pass"
