# Channel budget of the floorplan: nets between units against the free tracks of each passage

# Inputs
foreach name {STAGE_OUT DATABASE SETTINGS RULES ROUTE_LAYER_ADJUSTMENT} {
  if {![info exists ::env($name)]} {
    error "channel budget: $name is not set"
  }
}
foreach name {DATABASE SETTINGS RULES} {
  if {![file readable $::env($name)]} {
    error "channel budget: no file $::env($name) ($name)"
  }
}
set report_file $::env(STAGE_OUT)/channel_budget.rpt
file delete $report_file

source $::env(RULES)
source $::env(SETTINGS)
foreach name {signal_layers row_height scan_masters core_box macro_row_y macro_columns center_gap macro_zone \
    channel_heights unit_regions} {
  if {![info exists $name]} {
    error "channel budget: $name is set by neither $::env(RULES) nor $::env(SETTINGS)"
  }
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Signal layers
lassign $signal_layers bottom_layer top_layer
foreach name [list $bottom_layer $top_layer] {
  if {[$tech findLayer $name] eq "NULL"} {
    error "channel budget: no layer $name in the technology"
  }
}
set lowest [[$tech findLayer $bottom_layer] getRoutingLevel]
set highest [[$tech findLayer $top_layer] getRoutingLevel]
set layers {}
set horizontal_layers {}
set vertical_layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {[$layer getType] ne "ROUTING" || $level < $lowest || $level > $highest} {
    continue
  }
  set name [$layer getName]
  switch -- [$layer getDirection] {
    HORIZONTAL { lappend horizontal_layers $name }
    VERTICAL { lappend vertical_layers $name }
    default { error "channel budget: layer $name has no direction" }
  }
  if {[$layer getPitch] <= 0} {
    error "channel budget: layer $name has no pitch"
  }
  lappend layers $name
  dict set layer_info $name [list [$layer getPitch] [$layer getOffset] [$layer getWidth] [$layer getSpacing]]
}

# Global route's share of each layer
foreach layer $layers {
  dict set adjustment $layer 0.0
}
if {[llength $::env(ROUTE_LAYER_ADJUSTMENT)] % 2} {
  error "channel budget: ROUTE_LAYER_ADJUSTMENT is not pairs of layer and share: $::env(ROUTE_LAYER_ADJUSTMENT)"
}
foreach {layer share} $::env(ROUTE_LAYER_ADJUSTMENT) {
  if {$layer ni $layers || ![string is double -strict $share] || $share < 0 || $share >= 1} {
    error "channel budget: ROUTE_LAYER_ADJUSTMENT gives $layer $share"
  }
  dict set adjustment $layer $share
}

# Macros and the layers over them
set macros {}
set obstructed {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros $inst
    foreach box [[$inst getMaster] getObstructions] {
      if {[$box getTechLayer] ne "NULL"} {
        lappend obstructed [[$box getTechLayer] getName]
      }
    }
  }
}
if {[llength $macros] == 0} {
  error "channel budget: no macro in $::env(DATABASE)"
}
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]
set over_macro_layers [lmap layer $horizontal_layers {expr {$layer in $obstructed ? [continue] : $layer}}]

# Bands, south to north
# Rows closer than four cell rows apart are a back-to-back pair and split the gap between them. A
# strip under the first row joins that row.
lassign $core_box core_x0 core_y0 core_x1 core_y1
set row_y [lsort -real $macro_row_y]
foreach inst $macros {
  set box [$inst getBBox]
  set x [expr {[$box xMin] / double($dbu)}]
  set y [expr {[$box yMin] / double($dbu)}]
  if {[llength [lmap row $row_y {expr {abs($row - $y) < 0.01 ? $row : [continue]}}]] != 1 ||
      [llength [lmap column $macro_columns {expr {abs($column - $x) < 0.01 ? $column : [continue]}}]] != 1} {
    error "channel budget: macro [$inst getName] at $x $y is on no row and column of $::env(SETTINGS)"
  }
}
set bands {}
set bottom $core_y0
set channel 0
for {set row 0} {$row < [llength $row_y]} {incr row} {
  set top [expr {[lindex $row_y $row] + $macro_height}]
  set above [expr {$row + 1 < [llength $row_y] ? [lindex $row_y $row+1] : $core_y1}]
  if {$above - $top > 4 * $row_height} {
    lappend bands [list R[expr {$row + 1}] row $bottom $top]
    lappend bands [list C[incr channel] channel $top $above]
    set bottom $above
  } else {
    set middle [expr {$row + 1 < [llength $row_y] ? ($top + $above) / 2.0 : $core_y1}]
    lappend bands [list R[expr {$row + 1}] row $bottom $middle]
    set bottom $middle
  }
}
set found_heights [lmap band $bands {
  expr {[lindex $band 1] eq "channel" ? [lindex $band 3] - [lindex $band 2] : [continue]}
}]
set mismatched [lmap found $found_heights listed $channel_heights {
  expr {$found eq "" || $listed eq "" || abs($found - $listed) > 0.01 ? $found : [continue]}
}]
if {[llength $mismatched] > 0} {
  error "channel budget: the macros leave channels of $found_heights um, $::env(SETTINGS) gives $channel_heights"
}

# Tiles
# The zones and the column gap are one vertical passage each, over the whole core height.
set macro_x0 [lindex $macro_columns 0]
lassign $center_gap gap_x0 gap_x1
set east_x0 [lindex $macro_zone 1]
set tiles [dict create]
dict set tiles west [list "west zone" zone $core_x0 $core_y0 $macro_x0 $core_y1]
dict set tiles gap [list "column gap" gap $gap_x0 $core_y0 $gap_x1 $core_y1]
dict set tiles east [list "east zone" zone $east_x0 $core_y0 $core_x1 $core_y1]
for {set band 0} {$band < [llength $bands]} {incr band} {
  lassign [lindex $bands $band] band_name band_kind y0 y1
  foreach side {west east} x0 [list $macro_x0 $gap_x1] x1 [list $gap_x0 $east_x0] {
    if {$band_kind eq "channel"} {
      dict set tiles $band,$side [list "$band_name $side" channel $x0 $y0 $x1 $y1]
    } else {
      dict set tiles $band,$side [list "Metal5 over $band_name $side" metal5 $x0 $y0 $x1 $y1]
    }
  }
}
proc tile_at {x y} {
  global macro_x0 gap_x0 gap_x1 east_x0 bands
  if {$x < $macro_x0} {
    return west
  }
  if {$x >= $gap_x0 && $x < $gap_x1} {
    return gap
  }
  if {$x >= $east_x0} {
    return east
  }
  set side [expr {$x < $gap_x0 ? "west" : "east"}]
  for {set band 0} {$band < [llength $bands] - 1} {incr band} {
    if {$y < [lindex $bands $band 3]} {
      break
    }
  }
  return $band,$side
}

# Supply wires and routing obstructions
# The obstructions are the reserved Metal5 tracks. The grid's via pads are left out, since a route
# passes one on the next track.
foreach layer $layers {
  dict set blockers $layer {}
}
set boxes {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      lappend boxes {*}[lmap box [$swire getWires] {expr {[$box isVia] ? [continue] : $box}}]
    }
  }
}
foreach obstruction [$block getObstructions] {
  lappend boxes [$obstruction getBBox]
}
foreach box $boxes {
  if {[$box getTechLayer] eq "NULL" || [set layer [[$box getTechLayer] getName]] ni $layers} {
    continue
  }
  if {$layer in $horizontal_layers} {
    dict lappend blockers $layer [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  } else {
    dict lappend blockers $layer [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
  }
}

# Free tracks of a layer in [low, high), clear of every shape between along_low and along_high
proc free_tracks {layer low high along_low along_high} {
  global blockers layer_info
  lassign [dict get $layer_info $layer] pitch offset width spacing
  set first [expr {int(ceil(double($low - $offset) / $pitch))}]
  set last [expr {int(ceil(double($high - $offset) / $pitch)) - 1}]
  set reach [expr {$spacing + $width / 2}]
  set blocked [dict create]
  foreach shape [dict get $blockers $layer] {
    lassign $shape along_min along_max across_min across_max
    if {$along_max < $along_low || $along_min > $along_high} {
      continue
    }
    set from [expr {max($first, int(floor(double($across_min - $reach - $offset) / $pitch)) + 1)}]
    set to [expr {min($last, int(ceil(double($across_max + $reach - $offset) / $pitch)) - 1)}]
    for {set track $from} {$track <= $to} {incr track} {
      dict set blocked $track 1
    }
  }
  set free {}
  for {set track $first} {$track <= $last} {incr track} {
    if {![dict exists $blocked $track]} {
      lappend free $track
    }
  }
  return $free
}

# Usable tracks of a cut, by layer
# A net keeps its track through a channel segment or a Metal5 passage, so there a track must be
# free along the whole tile as well as on the cut.
proc cut_tracks {layers low_um high_um cut_um along_tile} {
  global tiles dbu adjustment
  set cut [expr {round($cut_um * $dbu)}]
  set tracks [dict create]
  foreach layer $layers {
    set free [free_tracks $layer [expr {round($low_um * $dbu)}] [expr {round($high_um * $dbu)}] $cut $cut]
    if {$along_tile ne ""} {
      lassign [lmap value [lrange [dict get $tiles $along_tile] 2 5] {expr {round($value * $dbu)}}] x0 y0 x1 y1
      set along [free_tracks $layer $y0 $y1 [expr {$x0 + 1}] [expr {$x1 - 1}]]
      set free [lmap track $free {expr {$track in $along ? $track : [continue]}}]
    }
    dict set tracks $layer [expr {int(floor([llength $free] * (1.0 - [dict get $adjustment $layer]) + 1e-9))}]
  }
  return $tracks
}

# Cross-sections: mouths first, then the cuts of the vertical passages at band boundaries
set sections {}
for {set band 0} {$band < [llength $bands]} {incr band} {
  lassign [lindex $bands $band] band_name band_kind y0 y1
  set crossing [expr {$band_kind eq "channel" ? $horizontal_layers : $over_macro_layers}]
  set mouths [list west $band,west $macro_x0 $band,west gap $gap_x0 gap $band,east $gap_x1 $band,east east $east_x0]
  foreach {first second x} $mouths {
    set band_tile [expr {[string match *,* $first] ? $first : $second}]
    lappend sections [dict create tiles [list $first $second] portal [list $x [expr {($y0 + $y1) / 2.0}]] \
      name "[lindex [dict get $tiles $first] 0] | [lindex [dict get $tiles $second] 0]" \
      where [format "x %.2f, y %.2f to %.2f" $x $y0 $y1] tracks [cut_tracks $crossing $y0 $y1 $x $band_tile]]
  }
}
set mouth_count [llength $sections]
for {set band 0} {$band < [llength $bands] - 1} {incr band} {
  set y [lindex $bands $band 3]
  foreach tile {west gap east} {
    lassign [dict get $tiles $tile] name - x0 - x1 -
    set boundary "[lindex $bands $band 0] to [lindex $bands $band+1 0]"
    lappend sections [dict create tiles [list $tile] y $y name "$name, $boundary" \
      where [format "y %.2f, x %.2f to %.2f" $y $x0 $x1] tracks [cut_tracks $vertical_layers $x0 $x1 $y ""]]
  }
}
set section_count [llength $sections]
for {set index 0} {$index < $section_count} {incr index} {
  set section_tracks($index) [tcl::mathop::+ 0 {*}[dict values [dict get [lindex $sections $index] tracks]]]
}

# Hop inside one tile: length, narrowest cut and the cuts passed
proc hop {tile from to} {
  global dbu sections mouth_count section_count section_tracks
  set length [expr {abs(round([lindex $from 0] * $dbu) - round([lindex $to 0] * $dbu)) \
    + abs(round([lindex $from 1] * $dbu) - round([lindex $to 1] * $dbu))}]
  set low [expr {min([lindex $from 1], [lindex $to 1])}]
  set high [expr {max([lindex $from 1], [lindex $to 1])}]
  set narrowest 1000000000
  set cuts {}
  for {set index $mouth_count} {$index < $section_count} {incr index} {
    set section [lindex $sections $index]
    if {[dict get $section tiles] eq $tile && [dict get $section y] > $low && [dict get $section y] < $high} {
      lappend cuts $index
      set narrowest [expr {min($narrowest, $section_tracks($index))}]
    }
  }
  return [list $length $narrowest $cuts]
}

# Shortest paths between mouths
# The nodes are steps, a mouth crossed into one of its two tiles (step 2m+k enters tile k of mouth
# m), so that a path crosses every mouth that it lists. Lengths are in database units, so that
# equal lengths compare equal and the narrowest cross-section decides.
set step_count [expr {2 * $mouth_count}]
for {set step 0} {$step < $step_count} {incr step} {
  set pair [dict get [lindex $sections [expr {$step / 2}]] tiles]
  set step_tile($step) [lindex $pair [expr {$step % 2}]]
  set step_from($step) [lindex $pair [expr {1 - $step % 2}]]
  set step_portal($step) [dict get [lindex $sections [expr {$step / 2}]] portal]
}
set unreachable 1000000000000
for {set a 0} {$a < $step_count} {incr a} {
  for {set b 0} {$b < $step_count} {incr b} {
    set distance($a,$b) $unreachable
    set narrowest($a,$b) 0
    set next_step($a,$b) $b
    if {$a == $b} {
      set distance($a,$b) 0
      set narrowest($a,$b) 1000000000
    } elseif {$a / 2 != $b / 2 && $step_from($b) eq $step_tile($a)} {
      lassign [hop $step_tile($a) $step_portal($a) $step_portal($b)] distance($a,$b) tracks
      set narrowest($a,$b) [expr {min($tracks, $section_tracks([expr {$b / 2}]))}]
    }
  }
}
for {set k 0} {$k < $step_count} {incr k} {
  for {set a 0} {$a < $step_count} {incr a} {
    if {$distance($a,$k) >= $unreachable} {
      continue
    }
    for {set b 0} {$b < $step_count} {incr b} {
      set length [expr {$distance($a,$k) + $distance($k,$b)}]
      set tracks [expr {min($narrowest($a,$k), $narrowest($k,$b))}]
      if {$length < $distance($a,$b) || ($length == $distance($a,$b) && $tracks > $narrowest($a,$b))} {
        set distance($a,$b) $length
        set narrowest($a,$b) $tracks
        set next_step($a,$b) $next_step($a,$k)
      }
    }
  }
}

# Route between two points: the tiles passed, the cross-sections crossed and the length
proc route {from to} {
  global tiles section_tracks step_count step_tile step_from step_portal distance narrowest next_step \
    unreachable route_cache
  if {[info exists route_cache($from,$to)]} {
    return $route_cache($from,$to)
  }
  set start [tile_at {*}$from]
  set end [tile_at {*}$to]
  if {$start eq $end} {
    lassign [hop $start $from $to] length - cuts
    set route_cache($from,$to) [list [list [lindex [dict get $tiles $start] 0]] $cuts $length]
    return $route_cache($from,$to)
  }
  set last_hops [dict create]
  for {set b 0} {$b < $step_count} {incr b} {
    if {$step_tile($b) eq $end} {
      dict set last_hops $b [lrange [hop $end $step_portal($b) $to] 0 1]
    }
  }
  set best_length $unreachable
  set best_tracks 0
  for {set a 0} {$a < $step_count} {incr a} {
    if {$step_from($a) ne $start} {
      continue
    }
    lassign [hop $start $from $step_portal($a)] first_length first_tracks
    set first_tracks [expr {min($first_tracks, $section_tracks([expr {$a / 2}]))}]
    dict for {b last_hop} $last_hops {
      if {$distance($a,$b) >= $unreachable} {
        continue
      }
      lassign $last_hop last_length last_tracks
      set length [expr {$first_length + $distance($a,$b) + $last_length}]
      set tracks [expr {min($first_tracks, $narrowest($a,$b), $last_tracks)}]
      if {$length < $best_length || ($length == $best_length && $tracks > $best_tracks)} {
        set best_length $length
        set best_tracks $tracks
        set ends [list $a $b]
      }
    }
  }
  if {$best_length >= $unreachable} {
    error "channel budget: no path from $from to $to"
  }
  lassign $ends step last
  set steps [list $step]
  while {$step != $last} {
    set step $next_step($step,$last)
    lappend steps $step
  }
  set tile $start
  set point $from
  set names [list [lindex [dict get $tiles $tile] 0]]
  set crossed {}
  foreach step $steps {
    lappend crossed {*}[lindex [hop $tile $point $step_portal($step)] 2] [expr {$step / 2}]
    set tile $step_tile($step)
    set point $step_portal($step)
    lappend names [lindex [dict get $tiles $tile] 0]
  }
  lappend crossed {*}[lindex [hop $tile $point $to] 2]
  set route_cache($from,$to) [list $names $crossed $best_length]
  return $route_cache($from,$to)
}

# Units and their points
# A unit stands at its centre of area for the trees and the report, and as pieces for the signal
# nets: every box of its region is cut into eight equal pieces along its longer side, each
# weighted by its area. A point that falls over a macro moves to the nearest point beside the
# macros.
proc off_macros {point} {
  global tiles
  if {[lindex [dict get $tiles [tile_at {*}$point]] 1] ne "metal5"} {
    return [list $point 0.0]
  }
  set best 1e12
  dict for {key tile} $tiles {
    lassign $tile name kind x0 y0 x1 y1
    if {$kind ne "metal5"} {
      set x [expr {min(max([lindex $point 0], $x0), $x1 - 0.01)}]
      set y [expr {min(max([lindex $point 1], $y0), $y1 - 0.01)}]
      set length [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$length < $best} {
        set best $length
        set moved [list $x $y]
      }
    }
  }
  return [list $moved $best]
}
source [file dirname [info script]]/../flow/units.tcl
set owner [units_assign $block]
set unit_cells [dict create]
dict for {name unit} $owner {
  dict incr unit_cells $unit
}
set missing [lmap unit [lsort [dict keys $unit_cells]] {
  expr {[dict exists $unit_regions $unit] ? [continue] : "$unit ([dict get $unit_cells $unit] cells)"}
}]
if {[llength $missing] > 0} {
  error "channel budget: units with no region in $::env(SETTINGS): [join $missing {, }]"
}
set pieces_per_box 8
dict for {unit boxes} $unit_regions {
  set area 0.0
  set sum_x 0.0
  set sum_y 0.0
  set pieces {}
  foreach box $boxes {
    if {[llength [lmap value $box {expr {[string is double -strict $value] ? $value : [continue]}}]] != 4} {
      error "channel budget: region of $unit has a box that is not x0 y0 x1 y1: $box"
    }
    lassign $box x0 y0 x1 y1
    set box_area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set area [expr {$area + $box_area}]
    set sum_x [expr {$sum_x + $box_area * ($x0 + $x1) / 2.0}]
    set sum_y [expr {$sum_y + $box_area * ($y0 + $y1) / 2.0}]
    for {set piece 0} {$piece < $pieces_per_box} {incr piece} {
      set middle [expr {($piece + 0.5) / $pieces_per_box}]
      if {$x1 - $x0 >= $y1 - $y0} {
        set point [list [expr {$x0 + $middle * ($x1 - $x0)}] [expr {($y0 + $y1) / 2.0}]]
      } else {
        set point [list [expr {($x0 + $x1) / 2.0}] [expr {$y0 + $middle * ($y1 - $y0)}]]
      }
      lappend pieces [lindex [off_macros $point] 0] [expr {$box_area / $pieces_per_box}]
    }
  }
  if {$area <= 0} {
    error "channel budget: region of $unit has no area"
  }
  dict set unit_pieces $unit [lmap {point weight} $pieces {list $point [expr {$weight / $area}]}]
  lassign [off_macros [list [expr {$sum_x / $area}] [expr {$sum_y / $area}]]] point moved
  dict set unit_note $unit [expr {$moved > 0 ? [format "moved %.1f um off the macros" $moved] : ""}]
  dict set unit_point $unit $point
  dict set unit_area $unit $area
}

# Pin point and label
set die [$block getDieArea]
proc pin_point {bterm} {
  global dbu die core_x0 core_y0 core_x1 core_y1
  if {[llength [$bterm getBPins]] == 0} {
    error "channel budget: pin [$bterm getName] is not placed"
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set sides [list [expr {$y - [$die yMin]}] south [expr {[$die xMax] - $x}] east [expr {[$die yMax] - $y}] north \
    [expr {$x - [$die xMin]}] west]
  set side [lindex [lsort -real -stride 2 -index 0 $sides] 1]
  set x [expr {min(max($x / $dbu, $core_x0), $core_x1)}]
  set y [expr {min(max($y / $dbu, $core_y0), $core_y1)}]
  return [list [list $x $y] "$side pins"]
}

# Clock port nets
source [file dirname [info script]]/../flow/clock_trunk.tcl
set tree_nets [dict create]
set clock_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend clock_ports $bterm
      dict set tree_nets [$net getName] 1
      break
    }
  }
}

# Core reset nets
# The root is found as the reset tree stage finds it, and the buffers and inverters of synthesis
# below it belong to the tree.
set stage2 [$block findInst {u_core_reset_sync.stage2$_DFF_PN0_}]
if {$stage2 eq "NULL"} {
  error "channel budget: the core reset synchronizer's second stage is not in the design"
}
set reset_root ""
foreach iterm [[[$stage2 findITerm Q] getNet] getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [[$inst getMaster] getName] in $scan_masters} {
    continue
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      if {$reset_root ne ""} {
        error "channel budget: more than one cell behind the core reset synchronizer"
      }
      set reset_root [$output getNet]
      set reset_unit [dict get $owner [$inst getName]]
    }
  }
}
if {$reset_root eq ""} {
  error "channel budget: no cell behind the core reset synchronizer drives a net"
}
set reset_sinks [dict create]
set pending [list $reset_root]
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  dict set tree_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } else {
      dict incr reset_sinks [dict get $owner [$inst getName]]
    }
  }
}

# Route bookkeeping
proc is_constant {master} {
  global constant_masters
  if {![info exists constant_masters([$master getName])]} {
    set inputs [lmap mterm [$master getMTerms] {
      expr {[$mterm getIoType] in {INPUT INOUT} && [$mterm getSigType] ni {POWER GROUND} ? $mterm : [continue]}
    }]
    set constant_masters([$master getName]) [expr {[llength $inputs] == 0}]
  }
  return $constant_masters([$master getName])
}
proc is_buffer {inst} {
  return [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]
}
proc add_share {table_name key share} {
  upvar $table_name table
  dict set table $key [expr {([dict exists $table $key] ? [dict get $table $key] : 0.0) + $share}]
}
set pairs [dict create]
set pair_paths [dict create]
set section_signal [dict create]
set section_tree [dict create]

# Pieces that drive a net
# Placement draws a net's driver toward its loads, while the loads of a bus spread over their unit.
# So a net leaves from the pieces of its driver's region nearest its load units (by the summed path
# to the nearest piece of each), a quarter of the region's area, and reaches every piece of a load's
# region in proportion to its area. The quarter was fitted to the global route of layout r78.
set gather_share 0.25
proc gathered_pieces {pieces loads} {
  global gather_share
  set ranked {}
  foreach piece $pieces {
    set length 0
    dict for {to_key load} $loads {
      incr length [tcl::mathfunc::min {*}[lmap to [lindex $load 1] {lindex [route [lindex $piece 0] [lindex $to 0]] 2}]]
    }
    lappend ranked [list {*}$piece $length]
  }
  set chosen {}
  set total 0.0
  foreach piece [lsort -real -index 2 $ranked] {
    if {$total >= $gather_share - 1e-9} {
      break
    }
    lappend chosen [lrange $piece 0 1]
    set total [expr {$total + [lindex $piece 1]}]
  }
  return [lmap piece $chosen {list [lindex $piece 0] [expr {[lindex $piece 1] / $total}]}]
}

# Share of the nets from a point to a unit that crosses each cross-section, and their paths
proc spread {from to_key to_pieces} {
  global spread_cache
  if {![info exists spread_cache($from,$to_key)]} {
    set shares [dict create]
    set paths [dict create]
    foreach piece $to_pieces {
      lassign $piece point weight
      lassign [route $from $point] names crossed
      foreach index [lsort -unique $crossed] {
        add_share shares $index $weight
      }
      add_share paths [join $names " > "] $weight
    }
    set spread_cache($from,$to_key) [list $shares $paths]
  }
  return $spread_cache($from,$to_key)
}

# Share of one net at each cross-section, and the paths to each load
# The branches of a net to several units share a trunk, so at each cross-section the net counts
# with its busiest branch, not with their sum.
proc net_shares {from_key from_pieces loads} {
  global share_cache
  set key [list $from_key [lsort [dict keys $loads]]]
  if {![info exists share_cache($key)]} {
    set shares [dict create]
    set paths [dict create]
    foreach piece [gathered_pieces $from_pieces $loads] {
      lassign $piece point weight
      set busiest [dict create]
      dict for {to_key load} $loads {
        lassign [spread $point $to_key [lindex $load 1]] load_shares load_paths
        dict for {index share} $load_shares {
          if {![dict exists $busiest $index] || [dict get $busiest $index] < $share} {
            dict set busiest $index $share
          }
        }
        dict for {names share} $load_paths {
          add_share paths "$to_key\n$names" [expr {$weight * $share}]
        }
      }
      dict for {index share} $busiest {
        add_share shares $index [expr {$weight * $share}]
      }
    }
    set share_cache($key) [list $shares $paths]
  }
  return $share_cache($key)
}

proc add_tree_nets {from to count} {
  global section_tree
  lassign [route $from $to] names crossed
  foreach index $crossed {
    dict incr section_tree $index $count
  }
  return [join $names " > "]
}

# Signal nets between units
# Nets of tie cells are left out, since the tie stage gives each group of pins its own tie cell
# after placement. Placement also drops the synthesis buffer trees and buffers anew, so a net
# runs from its driver to every load behind its buffers, and a net driven by a buffer is part of
# its driver's net.
set unassigned {}
set counted 0
set constant_nets 0
set buffer_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $tree_nets [$net getName]]} {
    continue
  }
  set drivers {}
  set has_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [list inst [$iterm getInst]]
    } elseif {[$iterm isInputSignal]} {
      incr has_loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [list pin $bterm]
    } else {
      incr has_loads
    }
  }
  if {$has_loads == 0} {
    continue
  }
  if {[llength $drivers] != 1} {
    lappend unassigned "[$net getName] ([llength $drivers] drivers)"
    continue
  }
  lassign [lindex $drivers 0] kind driver
  if {$kind eq "inst" && [is_buffer $driver]} {
    incr buffer_nets
    continue
  }
  if {$kind eq "inst" && [is_constant [$driver getMaster]]} {
    incr constant_nets
    continue
  }

  # Loads, through buffers
  set loads [dict create]
  set pending [list $net]
  set seen [dict create [$net getName] 1]
  while {[llength $pending] > 0} {
    set current [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_buffer $inst]} {
        set unit [dict get $owner [$inst getName]]
        dict set loads $unit [list $unit [dict get $unit_pieces $unit]]
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend pending $next
        }
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        lassign [pin_point $bterm] point label
        dict set loads $point [list $label [list [list $point 1.0]]]
      }
    }
  }

  if {$kind eq "pin"} {
    lassign [pin_point $driver] from_key from_label
    set from_pieces [list [list $from_key 1.0]]
  } else {
    set from_label [dict get $owner [$driver getName]]
    set from_key $from_label
    set from_pieces [dict get $unit_pieces $from_label]
    dict unset loads $from_label
  }
  if {[dict size $loads] == 0} {
    continue
  }
  incr counted
  lassign [net_shares $from_key $from_pieces $loads] shares paths
  dict for {index share} $shares {
    add_share section_signal $index $share
  }
  dict for {to_key load} $loads {
    dict incr pairs "$from_label\n[lindex $load 0]"
  }
  dict for {key share} $paths {
    lassign [split $key \n] to_key names
    add_share pair_paths "$from_label\n[lindex [dict get $loads $to_key] 0]\n$names" $share
  }
}
if {[llength $unassigned] > 0} {
  error "channel budget: nets without a single driver ([llength $unassigned]): [join [lrange $unassigned 0 9] {, }]"
}

# Clock trees
# A clock whose pin lies under the column gap gets one trunk net up the gap, and each unit a branch
# from the trunk at its own height (from the pin, without a trunk) for each clock gate or buffer on
# the port's net, and one for its registers and SRAMs on the port's net itself.
set tree_rows {}
set gap_x [expr {($gap_x0 + $gap_x1) / 2.0}]
set top_band [lindex $bands end]
foreach bterm $clock_ports {
  set pin [lindex [pin_point $bterm] 0]
  set name [$bterm getName]
  set trunk [expr {[lindex $pin 0] >= $gap_x0 && [lindex $pin 0] <= $gap_x1}]
  if {$trunk} {
    set gap_top [list $gap_x [expr {([lindex $top_band 2] + [lindex $top_band 3]) / 2.0}]]
    lappend tree_rows [list "$name trunk" "$name pin" "gap at [lindex $top_band 0]" 1 \
      [add_tree_nets $pin $gap_top 1]]
  }
  set groups [dict create]
  set direct [dict create]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set unit [dict get $owner [[$iterm getInst] getName]]
      if {[is_tree_cell [$iterm getInst]]} {
        dict incr groups $unit
      } else {
        dict set direct $unit 1
      }
    }
  }
  foreach unit [lsort -unique [concat [dict keys $groups] [dict keys $direct]]] {
    set count [expr {([dict exists $groups $unit] ? [dict get $groups $unit] : 0) + [dict exists $direct $unit]}]
    set to [dict get $unit_point $unit]
    if {$trunk} {
      set from [list $gap_x [lindex $to 1]]
      set from_label "$name trunk"
    } else {
      set from $pin
      set from_label "$name pin"
    }
    lappend tree_rows [list "$name branch" $from_label $unit $count [add_tree_nets $from $to $count]]
  }
}

# Core reset tree
dict for {unit sinks} $reset_sinks {
  if {$unit ne $reset_unit} {
    lappend tree_rows [list "core reset" $reset_unit $unit 1 \
      [add_tree_nets [dict get $unit_point $reset_unit] [dict get $unit_point $unit] 1]]
  }
}

# Macro pin strips
set strip_depth [expr {round(4 * $row_height * $dbu)}]
set strip_rows {}
foreach inst $macros {
  set box [$inst getBBox]
  set pin_y {}
  set pins 0
  set tied 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || $net eq "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    lappend pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    set constant [llength [lmap driver [$net getITerms] {
      expr {[$driver isOutputSignal] && [is_constant [[$driver getInst] getMaster]] ? 1 : [continue]}
    }]]
    if {$constant} {
      incr tied
    } else {
      incr pins
    }
  }
  if {[llength $pin_y] == 0} {
    error "channel budget: macro [$inst getName] has no connected signal pin"
  }
  if {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y] > ([$box yMin] + [$box yMax]) / 2.0} {
    set edge north
    set strip [list [$box yMax] [expr {[$box yMax] + $strip_depth}]]
  } else {
    set edge south
    set strip [list [expr {[$box yMin] - $strip_depth}] [$box yMin]]
  }
  set row 0
  while {$row < [llength $row_y] - 1 && abs([lindex $row_y $row] * $dbu - [$box yMin]) > 10} {
    incr row
  }
  set tracks [dict create]
  foreach layer $horizontal_layers {
    set free [free_tracks $layer {*}$strip [expr {[$box xMin] + 1}] [expr {[$box xMax] - 1}]]
    dict set tracks $layer [expr {int(floor([llength $free] * (1.0 - [dict get $adjustment $layer]) + 1e-9))}]
  }
  lappend strip_rows [list [$inst getName] R[expr {$row + 1}] $edge [$box xMin] $pins $tied $tracks]
}
set strip_rows [lsort -index 1 [lsort -integer -index 3 $strip_rows]]

# Report
proc ratio_text {nets tracks} {
  if {$tracks == 0} {
    return [expr {$nets == 0 ? "0.00" : "no tracks"}]
  }
  return [format %.2f [expr {double($nets) / $tracks}]]
}
set rows {}
for {set index 0} {$index < $section_count} {incr index} {
  set signal [expr {[dict exists $section_signal $index] ? round([dict get $section_signal $index]) : 0}]
  set tree [expr {[dict exists $section_tree $index] ? [dict get $section_tree $index] : 0}]
  set total $section_tracks($index)
  set nets [expr {$signal + $tree}]
  set order [expr {$total > 0 ? double($nets) / $total : ($nets > 0 ? 1e9 : 0.0)}]
  lappend rows [list $order [lindex $sections $index] $signal $tree $total]
}
set rows [lsort -real -decreasing -index 0 $rows]
lassign [lindex $rows 0] - worst signal tree total
set worst_text [format "%s, %d nets on %d tracks (%s)" [dict get $worst name] [expr {$signal + $tree}] $total \
  [ratio_text [expr {$signal + $tree}] $total]]

set handle [open $report_file.new w]
puts $handle "Channel budget of $::env(DATABASE)"
puts $handle ""
set along_layers [join $horizontal_layers {, }]
set over_layers [join $over_macro_layers {, }]
set across_layers [join $vertical_layers {, }]
set head "Nets between units come from the netlist. Placement drops the synthesis buffers, so a net
runs from its driver to every load behind them. A net counts once for each pair of its driver's
unit and a load's unit, and a port counts at its own pin. Tie cells' nets are left out, and the
clock ports' nets and the core reset tree stand in the trees below. Every box of a unit's region
is cut into $pieces_per_box pieces along its longer side. A net leaves from the pieces of its driver's region
nearest its load units, [format %.0f [expr {100 * $gather_share}]]% of the region's area, and reaches every piece of a load's
region in proportion to its area. Between two points it takes the shortest path in Manhattan
length through the passages, and of equally short paths the one whose narrowest cross-section has
the most tracks. At a cross-section a net counts once, with the largest share of its branches,
since they share a trunk, so the signal column holds expected nets. A net enters a channel segment
or a Metal5 passage at mid-height. Channel segments carry $along_layers, the passages over the
macros $over_layers, the column gap and the zones $across_layers. A channel segment or a Metal5
passage counts a track only where it is free along its whole length. Supply wires and routing
obstructions (the reserved tracks) take the tracks within spacing of them, and the global route's
share is held back ($::env(ROUTE_LAYER_ADJUSTMENT)).
The trees run between the units' centres of area. A clock with its pin under the column gap has
one trunk net up the gap, and each unit one branch from the trunk at the unit's height for each
clock gate, plus one for its directly clocked registers and SRAMs. The core reset tree is one net
from the synchronizer's unit ($reset_unit) to each unit with registers on it. Nets inside a unit,
scan chains and leaf nets are not counted. The path of a unit pair is the one that carries most of
its nets, with that share."
puts $handle $head
puts $handle ""
puts $handle "Worst cross-section: $worst_text"
puts $handle [format "Signal nets between units: %d, in %d pairs (%d tie nets left out, %d buffer nets joined to their drivers' nets)" \
  $counted [dict size $pairs] $constant_nets $buffer_nets]
puts $handle ""

puts $handle "Units"
puts $handle [format "%-14s %6s %11s %8s %8s  %-12s %s" unit cells "area um2" x y passage note]
foreach unit [lsort [dict keys $unit_point]] {
  lassign [dict get $unit_point $unit] x y
  set cells [expr {[dict exists $unit_cells $unit] ? [dict get $unit_cells $unit] : 0}]
  puts $handle [format "%-14s %6d %11.0f %8.1f %8.1f  %-12s %s" $unit $cells [dict get $unit_area $unit] $x $y \
    [lindex [dict get $tiles [tile_at $x $y]] 0] [dict get $unit_note $unit]]
}
puts $handle ""

puts $handle "Unit pairs, most nets first"
puts $handle [format "%-14s %-14s %5s  %s" from to nets "path of most nets"]
set pair_rows {}
dict for {key count} $pairs {
  set best_share 0
  set paths 0
  dict for {path_key share} $pair_paths {
    if {[string match "$key\n*" $path_key]} {
      incr paths
      if {$share > $best_share} {
        set best [lindex [split $path_key \n] 2]
        set best_share $share
      }
    }
  }
  if {$paths > 1} {
    append best [format " (%.0f%%, %d more paths)" [expr {100.0 * $best_share / $count}] [expr {$paths - 1}]]
  }
  lappend pair_rows [list {*}[split $key \n] $count $best]
}
foreach row [lsort -integer -decreasing -index 2 [lsort -index 0 $pair_rows]] {
  puts $handle [format "%-14s %-14s %5d  %s" {*}$row]
}
puts $handle ""

puts $handle "Clock and reset tree nets"
puts $handle [format "%-18s %-16s %-14s %5s  %s" net from to nets path]
foreach row $tree_rows {
  puts $handle [format "%-18s %-16s %-14s %5d  %s" {*}$row]
}
puts $handle ""

puts $handle "Cross-sections, worst first (usable tracks)"
set header [format "%-40s %-30s %6s %5s %5s" cross-section at signal tree nets]
foreach layer $layers {
  append header [format " %6s" $layer]
}
puts $handle [append header [format " %6s %9s" tracks nets/track]]
foreach row $rows {
  lassign $row - section signal tree total
  set line [format "%-40s %-30s %6d %5d %5d" [dict get $section name] [dict get $section where] \
    $signal $tree [expr {$signal + $tree}]]
  foreach layer $layers {
    append line [format " %6s" [expr {[dict exists $section tracks $layer] ? [dict get $section tracks $layer] : "-"}]]
  }
  puts $handle [append line [format " %6d %9s" $total [ratio_text [expr {$signal + $tree}] $total]]]
}
puts $handle ""

set depth [format %.2f [expr {4 * $row_height}]]
puts $handle "Macro pin strips, $depth um deep along the pin edge (tied pins go to tie cells)"
set header [format "%-34s %-4s %-6s %5s %5s" macro row edge pins tied]
foreach layer $horizontal_layers {
  append header [format " %6s" $layer]
}
puts $handle [append header [format " %6s %10s" tracks pins/track]]
foreach row $strip_rows {
  lassign $row name row_name edge - pins tied tracks
  set line [format "%-34s %-4s %-6s %5d %5d" $name $row_name $edge $pins $tied]
  foreach layer $horizontal_layers {
    append line [format " %6d" [dict get $tracks $layer]]
  }
  set total [tcl::mathop::+ 0 {*}[dict values $tracks]]
  puts $handle [append line [format " %6d %10s" $total [ratio_text $pins $total]]]
}
close $handle
file rename -force $report_file.new $report_file
puts "channel budget: $section_count cross-sections, $counted nets between units, worst $worst_text"
