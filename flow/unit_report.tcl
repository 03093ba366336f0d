# Units of the placed block against their regions, and the SRAM read-data capture registers

set out $::env(STAGE_OUT)
source $::env(FLOORPLAN)/floorplan_settings.tcl
read_db $::env(PLACE)/place.odb
source [file dirname [info script]]/units.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_table [expr {$::env(SPARE_CLUSTERS) eq "none" ? "" : $::env(SPARE_CLUSTERS)}]
set owner [units_assign $block $spare_table]

# The netlist's cells keep the unit that the floorplan gave them, and only they count in the
# share: the cells that the flow adds (port, repair and tree buffers, tie cells) carry wires
# between units and sit where those run. Spare cells sit where the spare plan puts them.
set netlist_unit [dict create]
set handle [open $::env(FLOORPLAN)/units.txt]
while {[gets $handle line] >= 0} {
  if {[llength $line] != 2} {
    error "unit report: unparsed line '$line' in $::env(FLOORPLAN)/units.txt"
  }
  dict set netlist_unit {*}$line
}
close $handle
if {[dict size $netlist_unit] == 0} {
  error "unit report: no cells in $::env(FLOORPLAN)/units.txt"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $netlist_unit $name]} {
    dict set owner $name [dict get $netlist_unit $name]
  } elseif {[string match spare_* $name]} {
    dict set owner $name spare
  }
}

# Units in the floorplan's order, then any unit without a region
set units [dict keys $unit_regions]
foreach unit [lsort -unique [dict values $owner]] {
  if {$unit ni $units} {
    lappend units $unit
  }
}
foreach unit $units {
  set count($unit) 0
  set added($unit) 0
  set area($unit) 0.0
  set netlist_area($unit) 0.0
  set inside($unit) 0.0
  set bounds($unit) {}
}

# Cells by unit, with the area whose centre lies in the unit's region
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set cell_area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set unit [dict get $owner [$inst getName]]
  incr count($unit)
  set area($unit) [expr {$area($unit) + $cell_area}]
  if {![dict exists $netlist_unit [$inst getName]]} {
    incr added($unit)
    continue
  }
  set netlist_area($unit) [expr {$netlist_area($unit) + $cell_area}]
  if {[dict exists $unit_regions $unit]} {
    foreach region_box [dict get $unit_regions $unit] {
      lassign $region_box rx0 ry0 rx1 ry1
      if {$x >= $rx0 && $x <= $rx1 && $y >= $ry0 && $y <= $ry1} {
        set inside($unit) [expr {$inside($unit) + $cell_area}]
        break
      }
    }
  }
  if {$bounds($unit) eq ""} {
    set bounds($unit) [list $x0 $y0 $x1 $y1]
  } else {
    lassign $bounds($unit) bx0 by0 bx1 by1
    set bounds($unit) [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
  }
}

# Capture registers: the single register load of each A_DOUT net
set capture_rows {}
set captures {}
set unloaded {}
set uncaptured {}
foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set distances {}
  set largest -1.0
  set farthest ""
  foreach iterm [$macro getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![string match A_DOUT* $pin_name]} {
      continue
    }
    set pin "[$macro getName]/$pin_name"
    set net [$iterm getNet]
    set loads {}
    set ports 0
    if {$net ne "NULL"} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
      set ports [llength [$net getBTerms]]
    }
    if {[llength $loads] + $ports == 0} {
      lappend unloaded $pin
      continue
    }
    if {[llength $loads] != 1 || $ports > 0 || ![[[[lindex $loads 0] getInst] getMaster] isSequential]} {
      lappend uncaptured "$pin ([expr {[llength $loads] + $ports}] loads)"
      continue
    }
    set register [[lindex $loads 0] getInst]
    set pin_box [$iterm getBBox]
    set cell_box [$register getBBox]
    set distance [expr {(abs([$pin_box xMin] + [$pin_box xMax] - [$cell_box xMin] - [$cell_box xMax]) \
      + abs([$pin_box yMin] + [$pin_box yMax] - [$cell_box yMin] - [$cell_box yMax])) / (2.0 * $dbu)}]
    if {$distance > $largest} {
      set largest $distance
      set farthest [$register getName]
    }
    lappend distances $distance
    lappend captures [list $distance $pin [$register getName]]
  }
  if {[llength $distances] == 0} {
    lappend capture_rows [format "%-34s %9d %9s %9s  %s" [$macro getName] 0 - - -]
  } else {
    lappend capture_rows [format "%-34s %9d %9.1f %9.1f  %s" [$macro getName] [llength $distances] \
      $largest [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] $farthest]
  }
}

set report [open $out/units.rpt w]
puts $report "Units of the placed block against the regions of floorplan_settings.tcl"
puts $report "Area is cell area without padding. Share is the part of the netlist's cells' area whose centres"
puts $report "lie in the unit's region, and the box bounds those cells; added cells are the flow's (buffers,"
puts $report "tree and tie cells), given to a unit by connection.\n"
puts $report [format "%-14s %8s %8s %12s %8s  %s" unit cells added "area um2" share "netlist cells' bounding box x0 y0 x1 y1 (um)"]
foreach unit $units {
  set share -
  if {$netlist_area($unit) > 0 && [dict exists $unit_regions $unit]} {
    set share [format %.3f [expr {$inside($unit) / $netlist_area($unit)}]]
  }
  set box [expr {$bounds($unit) eq "" ? "-" : [format "%.2f %.2f %.2f %.2f" {*}$bounds($unit)]}]
  puts $report [format "%-14s %8d %8d %12.1f %8s  %s" $unit $count($unit) $added($unit) $area($unit) $share $box]
}

puts $report "\nSRAM read-data capture registers"
puts $report "Distance is Manhattan, from the register's centre to its A_DOUT pin's centre.\n"
puts $report [format "%-34s %9s %9s %9s  %s" macro registers "max um" "mean um" "farthest register"]
foreach row $capture_rows {
  puts $report $row
}
if {[llength $captures] > 0} {
  set distances [lmap capture $captures {lindex $capture 0}]
  puts $report [format "all macros: %d registers, largest %.1f um, mean %.1f um" [llength $distances] \
    [tcl::mathfunc::max {*}$distances] [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]]
}
puts $report "farthest registers:"
foreach capture [lrange [lsort -real -decreasing -index 0 $captures] 0 9] {
  lassign $capture distance pin register
  puts $report [format "  %6.1f um  %s  %s" $distance $pin $register]
}
puts $report "A_DOUT pins without a load (unused bits): [llength $unloaded]"
foreach pin $unloaded {
  puts $report "  $pin"
}
puts $report "A_DOUT pins without a single register load: [llength $uncaptured]"
foreach pin $uncaptured {
  puts $report "  $pin"
}

# One line a unit for the floorplan check: share, or "none" without a region, cells and region
puts $report "\nUnits and regions:"
foreach unit $units {
  if {[dict exists $unit_regions $unit]} {
    set share [format %.4f [expr {$netlist_area($unit) > 0 ? $inside($unit) / $netlist_area($unit) : 0.0}]]
    puts $report "unit $unit share $share cells $count($unit) region {[dict get $unit_regions $unit]}"
  } else {
    puts $report "unit $unit share none cells $count($unit) region {}"
  }
}
close $report
