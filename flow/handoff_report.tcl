# Hand-off report on the routed block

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
set report_lines {}
set failed {}
set details [open $out/handoff_details.rpt w]

proc um {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}

proc verdict {item pass figures} {
  global report_lines failed
  if {$pass} {
    lappend report_lines "PASS  $item: $figures"
  } else {
    lappend report_lines "FAIL  $item: $figures"
    lappend failed $item
  }
}

proc box_of {object} {
  list [$object xMin] [$object yMin] [$object xMax] [$object yMax]
}

# Clock nets above the leaf level
source [file dirname [info script]]/clock_trunk.tcl
set clock_nets [clock_net_table $block]
set trunk_nets [trunk_nets_of $clock_nets]

# Pin access reach
# A stub may end on the far pad of a via stack that lands on the pin, so pin shapes are
# widened by the largest pad extent of the vias below the trunk layers.
set lowest_trunk [$tech findLayer [lindex $clock_trunk_layers 0]]
set trunk_level [$lowest_trunk getRoutingLevel]
set reach 0
foreach via [$tech getVias] {
  if {[[$via getTopLayer] getRoutingLevel] > $trunk_level} {
    continue
  }
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "ROUTING"} {
      foreach coordinate [box_of $box] {
        set reach [expr {max($reach, abs($coordinate))}]
      }
    }
  }
}

# Trunk segments below the trunk layers
proc touches {box reference margin} {
  lassign $box x0 y0 x1 y1
  lassign $reference u0 v0 u1 v1
  expr {$x0 <= $u1 + $margin && $x1 >= $u0 - $margin && $y0 <= $v1 + $margin && $y1 >= $v0 - $margin}
}

set row_dbu [expr {round($row_height * $dbu)}]
set stubs {}
set others {}
# Ports count as pins: a clock input's own pin is where its trunk starts.
set port_pins [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend port_pins [[$bterm getNet] getName] [box_of $box]
    }
  }
}
foreach net $trunk_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lappend pins [box_of [lindex $geometry end]]
    }
  }
  if {[dict exists $port_pins [$net getName]]} {
    lappend pins {*}[dict get $port_pins [$net getName]]
  }
  # Shapes below the trunk layers, and the vias among them, which join them to each other
  set shapes {}
  set vias {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via ne "NULL" && [[$via getBottomLayer] getRoutingLevel] < $trunk_level} {
        lappend vias [box_of $shape]
      }
      continue
    }
    set layer [$shape getTechLayer]
    if {[$layer getRoutingLevel] >= $trunk_level} {
      continue
    }
    set box [box_of $shape]
    set length [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
    lappend shapes [list $length [$net getName] [$layer getName] $box [$iterator isPatch]]
  }
  # A way into a pin is a chain of shapes below the trunk layers that starts within reach of
  # the pin, each shape touching the one before it or a via on it, and each no longer than a
  # row. Anything else below the trunk layers is trunk wiring there.
  set reached [lmap pin $pins {list $pin $reach}]
  set open $shapes
  set grown 1
  while {$grown} {
    set grown 0
    set still {}
    foreach entry $open {
      set box [lindex $entry 3]
      set joined 0
      if {[lindex $entry 0] <= $row_dbu} {
        foreach item $reached {
          if {[touches $box [lindex $item 0] [lindex $item 1]]} {
            set joined 1
            break
          }
        }
      }
      if {$joined} {
        lappend stubs $entry
        lappend reached [list $box 0]
        foreach via $vias {
          if {[touches $via $box 0]} {
            lappend reached [list $via 0]
          }
        }
        set grown 1
      } else {
        lappend still $entry
      }
    }
    set open $still
  }
  lappend others {*}$open
}

# Patches are the router's small rectangles (minimum area, tapers), counted apart from paths
proc segment_figures {entries} {
  set patches [llength [lsearch -all -index 4 $entries 1]]
  set entries [lsearch -all -inline -index 4 $entries 0]
  if {[llength $entries] == 0} {
    return "0 segments and $patches patches"
  }
  set sorted [lsort -integer -index 0 $entries]
  set total [tcl::mathop::+ {*}[lmap entry $sorted {lindex $entry 0}]]
  set median [lindex $sorted [expr {[llength $sorted] / 2}] 0]
  lassign [lindex $sorted end] longest net layer box
  return "[llength $entries] segments, [um $total] um, median [um $median] um,\
    longest [um $longest] um ($net, $layer at [um [lindex $box 0]] [um [lindex $box 1]]), and $patches patches"
}

set below {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $trunk_level} {
    lappend below [$layer getName]
  }
}
verdict "clock trunk below [$lowest_trunk getName]" [expr {[llength $others] == 0}] \
  "[llength $trunk_nets] trunk nets of [dict size $clock_nets] clock nets; off pins [segment_figures $others];\
  ways into pins (chains from within [um $reach] um of a pin, each shape at most a row long) [segment_figures $stubs];\
  strict rule, stubs included, [segment_figures [concat $stubs $others]]"
puts $details "Trunk nets\n  [join [lsort [lmap net $trunk_nets {$net getName}]] "\n  "]"
puts $details "\nTrunk segments on [join $below {, }] away from pins (length um, net, layer, box um)"
foreach entry [lsort -integer -decreasing -index 0 $others] {
  lassign $entry length net layer box patch
  puts $details "  [um $length]  $net  $layer[expr {$patch ? " patch" : ""}]  [lmap coordinate $box {um $coordinate}]"
}

# Padding
# Every padded cell needs one free site beside it on both sides. Fill cells count as free.
# A site past a row end counts as free when no macro lies in it and it is inside the die,
# since nothing can be placed there.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set padded [dict create]
foreach master $padding_masters {
  dict set padded $master 1
}
set rows [dict create]
foreach row [$block getRows] {
  dict lappend rows [[$row getBBox] yMin] [box_of [$row getBBox]]
}
set macros {}
set row_cells [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  set box [box_of [$inst getBBox]]
  if {[$master isBlock]} {
    lappend macros [list [$inst getName] $box]
    continue
  }
  dict lappend row_cells [lindex $box 1] [list {*}$box [$master isFiller] [dict exists $padded [$master getName]] [$inst getName]]
}

proc free_window {window y0 y1 row_boxes} {
  global macros
  lassign $window x0 x1
  set inside 0
  foreach row $row_boxes {
    if {$x0 >= [lindex $row 0] && $x1 <= [lindex $row 2]} {
      set inside 1
    }
  }
  foreach macro $macros {
    lassign [lindex $macro 1] u0 v0 u1 v1
    if {$x0 < $u1 && $x1 > $u0 && $y0 < $v1 && $y1 > $v0} {
      return [lindex $macro 0]
    }
  }
  if {!$inside} {
    global die_box
    lassign $die_box d0 d1 d2 d3
    if {$x0 < $d0 || $x1 > $d2} {
      return "die edge"
    }
    return "row end"
  }
  return ""
}

set die_box [box_of [$block getDieArea]]
set padded_count 0
set row_end_count 0
set unpadded {}
dict for {y cells} $row_cells {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  set row_boxes [expr {[dict exists $rows $y] ? [dict get $rows $y] : {}}]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $cells $index] x0 y0 x1 y1 filler padding name
    if {!$padding} {
      continue
    }
    incr padded_count
    set problems {}
    set left [list [expr {$x0 - $site_width}] $x0]
    set right [list $x1 [expr {$x1 + $site_width}]]
    foreach side {left right} window [list $left $right] step {-1 1} {
      set blocker [free_window $window $y0 $y1 $row_boxes]
      for {set other [expr {$index + $step}]} {$blocker eq "" && $other >= 0 && $other < $count} {incr other $step} {
        lassign [lindex $cells $other] u0 v0 u1 v1 other_filler other_padding other_name
        if {$u0 >= [lindex $window 1] && $step > 0 || $u1 <= [lindex $window 0] && $step < 0} {
          break
        }
        if {!$other_filler && $u0 < [lindex $window 1] && $u1 > [lindex $window 0]} {
          set blocker $other_name
        }
      }
      if {$blocker eq "row end"} {
        incr row_end_count
      } elseif {$blocker ne ""} {
        lappend problems "$side $blocker"
      }
    }
    if {[llength $problems] > 0} {
      lappend unpadded [list $name [um $x0] [um $y0] $problems]
    }
  }
}
set sample [join [lmap entry [lrange $unpadded 0 2] {lindex $entry 0}] ", "]
verdict "padding" [expr {[llength $unpadded] == 0}] \
  "$padded_count cells of [llength $padding_masters] padded masters,\
  [llength $unpadded] without a free site on a side[expr {$sample eq "" ? "" : " ($sample)"}],\
  $row_end_count sides at a row end with a clear site beyond"
puts $details "\nPadded cells without a free site (name, x, y um, side and neighbour)"
foreach entry $unpadded {
  puts $details "  [join $entry {  }]"
}

# Block shapes
# Every wire, via pad, special wire, port pin and macro shape on the layers of interest goes
# through one walk, so that the two layer checks see the same shapes.
proc via_boxes {via x y layers} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {$layer in $layers} {
      lappend boxes [list $layer [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
  }
  return $boxes
}

proc shape_via {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return $via
}

# Calls the command with kind, owner, layer and box for every shape on the given layers
proc walk_shapes {layers command} {
  global block
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set iterator [odb::dbWireShapeItr]
      set shape [odb::dbShape]
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {[$shape isVia]} {
          set via [shape_via $shape]
          set origin [$via getBBox]
          set x [expr {[$shape xMin] - [$origin xMin]}]
          set y [expr {[$shape yMin] - [$origin yMin]}]
          foreach entry [via_boxes $via $x $y $layers] {
            {*}$command "via pad" [$net getName] [lindex $entry 0] [lrange $entry 1 end]
          }
        } elseif {[[$shape getTechLayer] getName] in $layers} {
          {*}$command wire [$net getName] [[$shape getTechLayer] getName] [box_of $shape]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set origin [$via getBBox]
          set x [expr {[$sbox xMin] - [$origin xMin]}]
          set y [expr {[$sbox yMin] - [$origin yMin]}]
          foreach entry [via_boxes $via $x $y $layers] {
            {*}$command "special via pad" [$net getName] [lindex $entry 0] [lrange $entry 1 end]
          }
        } elseif {[[$sbox getTechLayer] getName] in $layers} {
          {*}$command "special wire" [$net getName] [[$sbox getTechLayer] getName] [box_of $sbox]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $layers} {
          {*}$command pin [$bterm getName] [[$box getTechLayer] getName] [box_of $box]
        }
      }
    }
  }

  # Cell and macro geometry, only for masters that have any on these layers
  set master_boxes [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $master_boxes $name]} {
      set boxes {}
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $layers} {
              lappend boxes $box
            }
          }
        }
      }
      foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $layers} {
          lappend boxes $box
        }
      }
      dict set master_boxes $name $boxes
    }
    foreach box [dict get $master_boxes $name] {
      set rect [$box getBox]
      [$inst getTransform] apply $rect
      {*}$command "cell shape" [$inst getName] [[$box getTechLayer] getName] [box_of $rect]
    }
  }
}

# Reserved tracks
# The tracks come from the rules' grid, and the floorplan's list must agree with it. A shape
# is on a track when it comes closer to the centre line than half the minimum width plus the
# minimum spacing, which is where a chip wire on that track would touch or crowd it.
set reserved [$tech findLayer $reserved_layer]
set horizontal [expr {[$reserved getDirection] eq "HORIZONTAL"}]
set die [$block getDieArea]
set die_end [expr {$horizontal ? [$die yMax] : [$die xMax]}]
set track_step [expr {round($reserved_pitch * $reserved_period * $dbu)}]
set tracks {}
for {set position [expr {round($reserved_offset * $dbu)}]} {$position <= $die_end} {incr position $track_step} {
  lappend tracks $position
}
set listed {}
set handle [open $::env(RESERVED_TRACKS)]
while {[gets $handle line] >= 0} {
  if {[string trim $line] ne "" && ![string match "#*" $line]} {
    lappend listed [expr {round($line * $dbu)}]
  }
}
close $handle
set width [$reserved getMinWidth]
if {$width == 0} {
  set width [$reserved getWidth]
}
set track_reach [expr {$width / 2 + [$reserved getSpacing]}]

set on_tracks {}
set reserved_shapes 0
set top_shapes {}
set top [$tech findRoutingLayer [$tech getRoutingLayerCount]]
set top_layer [$top getName]
set top_layers [list $top_layer [[$top getLowerLayer] getName]]

proc check_shape {kind owner layer box} {
  global reserved_layer tracks track_reach horizontal on_tracks reserved_shapes top_layers top_shapes
  if {$layer in $top_layers} {
    lappend top_shapes [list $kind $owner $layer $box]
    return
  }
  incr reserved_shapes
  if {$horizontal} {
    set low [lindex $box 1]
    set high [lindex $box 3]
  } else {
    set low [lindex $box 0]
    set high [lindex $box 2]
  }
  set index [lsearch -bisect -integer $tracks [expr {$high + $track_reach - 1}]]
  if {$index >= 0 && [lindex $tracks $index] > $low - $track_reach} {
    lappend on_tracks [list $kind $owner [lindex $tracks $index] $box]
  }
}

walk_shapes [concat $reserved_layer $top_layers] check_shape

set track_list [expr {$listed eq $tracks ? "matches" : "differs from"}]
set kinds [dict create]
foreach entry $on_tracks {
  dict incr kinds [lindex $entry 0]
}
verdict "reserved $reserved_layer tracks" [expr {[llength $on_tracks] == 0 && $listed eq $tracks}] \
  "[llength $tracks] tracks every [um $track_step] um from [format %.2f $reserved_offset] um\
  (floorplan list of [llength $listed] $track_list the grid), keep-out [um $track_reach] um each side,\
  [llength $on_tracks] of $reserved_shapes shapes on a track[expr {[dict size $kinds] ? " ($kinds)" : ""}]"
puts $details "\nShapes on a reserved track (kind, owner, track um, box um)"
foreach entry $on_tracks {
  lassign $entry kind owner track box
  puts $details "  $kind  $owner  [um $track]  [lmap coordinate $box {um $coordinate}]"
}

# Top metal belongs to the chip
verdict "no $top_layer in the block" [expr {[llength $top_shapes] == 0}] \
  "[llength $top_shapes] shapes on [join $top_layers { and }]"
puts $details "\nShapes on [join $top_layers { and }] (kind, owner, layer, box um)"
foreach entry $top_shapes {
  lassign $entry kind owner layer box
  puts $details "  $kind  $owner  $layer  [lmap coordinate $box {um $coordinate}]"
}
close $details

# Report
set handle [open $out/handoff.rpt w]
puts $handle "Hand-off checks on [file tail $::env(DATABASE)]"
puts $handle [join $report_lines \n]
close $handle
puts [join $report_lines \n]
if {[llength $failed] > 0} {
  error "handoff: [llength $failed] of [llength $report_lines] checks failed ([join $failed {, }]); see $out/handoff.rpt"
}
