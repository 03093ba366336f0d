# Copy of the routed block with one hand-off fault planted (FAULT), for the hand-off report to catch

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(STAGE_OUT)
source $::env(RULES)

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_db $::env(DATABASE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set fault $::env(FAULT)

# Longest straight segment of a net on one layer, as {x0 y0 x1 y1} of its box
proc longest_segment {net layer_name} {
  set best {}
  set best_length 0
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer_name} {
      continue
    }
    set length [expr {max([$shape getDX], [$shape getDY])}]
    if {$length > $best_length} {
      set best_length $length
      set best [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $best
}

proc add_path {net layer_name x0 y0 x1 y1} {
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath [[ord::get_db_tech] findLayer $layer_name] ROUTED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x1 $y1
  $encoder end
}

switch -- $fault {
  trunk_wire {
    # 10 um of Metal2 under the middle of the longest Metal4 run of the first tree net
    set net [$block findNet clknet_0_core_clk]
    lassign [longest_segment $net Metal4] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    add_path $net Metal2 $x [expr {$y - 5 * $dbu}] $x [expr {$y + 5 * $dbu}]
    set planted "10.00  [$net getName]  Metal2"
  }
  trunk_stub {
    # 10 um of Metal2 that starts on a load pin of the first tree net: it touches the pin, but is
    # longer than a way into a pin may be
    set net [$block findNet clknet_0_core_clk]
    set pin_box ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
        set geometries [$iterm getGeometries]
        if {[llength $geometries] > 0} {
          set pin_box [lindex $geometries 0 end]
          break
        }
      }
    }
    if {$pin_box eq ""} {
      error "handoff_faults: no load pin on [$net getName]"
    }
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    add_path $net Metal2 $x $y $x [expr {$y + 10 * $dbu}]
    set planted "10.00  [$net getName]  Metal2"
  }
  padding {
    # Slide a padded flop left until it abuts its nearest placed neighbour
    set padded [dict create]
    foreach master $padding_masters {
      dict set padded $master 1
    }
    set row_cells [dict create]
    foreach inst [$block getInsts] {
      if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
      }
    }
    set moved ""
    dict for {y cells} $row_cells {
      set neighbour ""
      foreach cell [lsort -integer -index 0 $cells] {
        lassign $cell x0 x1 inst
        set master [$inst getMaster]
        # FIRM cells (the spare clusters) can't be moved; a placed one is taken
        if {$neighbour ne "" && [dict exists $padded [$master getName]] && [$inst getPlacementStatus] eq "PLACED"} {
          lassign $neighbour u0 u1
          $inst setLocation $u1 [lindex [$inst getLocation] 1]
          set moved $inst
          break
        }
        if {![$master isFiller]} {
          set neighbour $cell
        }
      }
      if {$moved ne ""} {
        break
      }
    }
    set planted [$moved getName]
  }
  reserved_track {
    # A copy of a signal net's longest Metal5 run, centred on the nearest reserved track
    set step [expr {round($reserved_pitch * $reserved_period * $dbu)}]
    set offset [expr {round($reserved_offset * $dbu)}]
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set segment [longest_segment $net Metal5]
        if {$segment ne "" && [lindex $segment 2] - [lindex $segment 0] > 20 * $dbu} {
          break
        }
      }
    }
    lassign $segment x0 y0 x1 y1
    set centre [expr {($y0 + $y1) / 2}]
    set track [expr {$offset + round(double($centre - $offset) / $step) * $step}]
    set half [expr {[[$tech findLayer Metal5] getWidth] / 2}]
    add_path $net Metal5 [expr {$x0 + $half}] $track [expr {$x1 - $half}] $track
    set planted "wire  [$net getName]"
  }
  top_metal {
    # A 20 um square of TopMetal2 on the supply net
    set net [$block findNet VDD]
    set swire [odb::dbSWire_create $net ROUTED]
    set die [$block getDieArea]
    set x [expr {([$die xMin] + [$die xMax]) / 2}]
    set y [expr {([$die yMin] + [$die yMax]) / 2}]
    odb::dbSBox_create $swire [$tech findLayer TopMetal2] $x $y [expr {$x + 20 * $dbu}] [expr {$y + 20 * $dbu}] STRIPE
    set planted "special wire  [$net getName]  TopMetal2"
  }
  default {
    error "unknown fault $fault"
  }
}

write_db $out/$fault.odb
set handle [open $out/$fault.planted w]
puts $handle $planted
close $handle
puts "planted $fault: $planted"
