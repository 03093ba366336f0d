# Floorplan of the block

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(STAGE_OUT)
source $::env(RULES)

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $::env(NETLIST)
link_design csl
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan swap before sizing, so that the outline counts the scan flops
source [file dirname [info script]]/scan_swap.tcl

# Settings from flow/config.mk
set utilization $::env(CORE_UTILIZATION)
set aspect $::env(CORE_ASPECT)
set zone_density $::env(ZONE_DENSITY)
set column_gap $::env(MACRO_COLUMN_GAP)
set edge_clearance $::env(MACRO_EDGE_CLEARANCE)

# Units of the cells (flow/units.tcl) and their areas with padding
source [file dirname [info script]]/units.tcl
set owner [units_assign $block]
set macros {}
set macro_area 0.0
set cell_area 0.0
set padding_area 0.0
set unit_area [dict create]
set unit_cells [dict create]
set pad_width [expr {2 * $padding_sites * $site_width}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set padding 0.0
  if {[$master getName] in $padding_masters} {
    set padding [expr {$pad_width * $row_height}]
  }
  set cell_area [expr {$cell_area + $area}]
  set padding_area [expr {$padding_area + $padding}]
  set unit [dict get $owner [$inst getName]]
  dict incr unit_cells $unit
  dict set unit_area $unit [expr {([dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0.0) + $area + $padding}]
}
proc area_of {units} {
  global unit_area
  set total 0.0
  foreach unit $units {
    if {[dict exists $unit_area $unit]} {
      set total [expr {$total + [dict get $unit_area $unit]}]
    }
  }
  return $total
}
if {[llength $macros] != 14} {
  error "floorplan: found [llength $macros] macros, expected 14"
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]

# Macro rows and the core edge sit on the least common multiple of the row height and the
# reserved-track period, so that every SRAM's Metal5 straps keep their phase.
set track_period [expr {$reserved_pitch * $reserved_period}]
set row_dbu [expr {round($row_height * $dbu)}]
set period_dbu [expr {round($track_period * $dbu)}]
set divisor $row_dbu
set rest $period_dbu
while {$rest} {
  lassign [list $rest [expr {$divisor % $rest}]] divisor rest
}
set grid_y [expr {$row_dbu / $divisor * $period_dbu / double($dbu)}]
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Outline
# Release 3.0 derives the core again from the netlist, at the starting utilization and aspect of
# flow/config.mk (doc/plan.rst, "Floorplan"), with the margins of every release. The pins keep
# the edges and order of the abstract named by PIN_REFERENCE_LEF (release 2.0's) and are set along
# the new outline further below.
set core_area [expr {($cell_area + $padding_area + $macro_area) / $utilization}]
set core_height [snap_up [expr {sqrt($core_area / $aspect)}] $grid_y]
set core_width [snap_up [expr {$core_area / $core_height}] $site_width]
set margin_y $grid_y

# The die, not the core, is 1.5 times as wide as it is high, and takes the largest such outline on
# the site grid within DIE_AREA_MAX. The core keeps the south and west margins of every release,
# so the rows keep their phase to the reserved tracks and the spare clusters' places
# (SPARE_CLUSTERS) stay on the core's grid; the north and east margins take the rest.
set margin_x [snap_up $grid_y $site_width]
set die_width [expr {floor(sqrt($::env(DIE_AREA_MAX) * $aspect) / $site_width + 1e-9) * $site_width}]
set die_height [expr {round($die_width / $aspect * $dbu) / double($dbu)}]
if {$die_width - $core_width - $margin_x < $margin_x || $die_height - $core_height - $margin_y < $row_height} {
  error "floorplan: a core of $core_width x $core_height um does not fit a die of $die_width x $die_height um"
}

set reference_lef [open $::env(PIN_REFERENCE_LEF)]
set reference_text [read $reference_lef]
close $reference_lef
if {![regexp {\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;} $reference_text -> reference_width reference_height]} {
  error "floorplan: no SIZE in $::env(PIN_REFERENCE_LEF)"
}
set reference_pins [dict create]
foreach chunk [lrange [split [string map [list "\n  PIN " \x01] $reference_text] \x01] 1 end] {
  set name [lindex [split $chunk] 0]
  set body [string range $chunk 0 [string first "\n  END $name" $chunk]]
  if {[regexp {USE (POWER|GROUND)} $body]} {
    continue
  }
  if {![regexp {PORT\s+LAYER (\S+) ;\s+RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;} $body -> layer x0 y0 x1 y1]} {
    error "floorplan: pin $name of $::env(PIN_REFERENCE_LEF) has no port shape"
  }
  dict set reference_pins $name [list $layer [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site CoreSite

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch $site_width -x_offset 0 -y_pitch $reserved_pitch -y_offset $reserved_offset
}
make_tracks TopMetal1
make_tracks TopMetal2

# Channels first (doc/plan.rst, "Floorplan", channel budget): C2, C3 and C4 get the heights of
# CHANNEL_HEIGHTS, which the track budget sets; the edge strip under R1 is MACRO_EDGE_CLEARANCE;
# C1, the map's channel between the bank rows, takes the rest of the core's height.
set core_x0 $margin_x
set core_y0 $margin_y
set core_right [expr {$core_x0 + $core_width}]
set core_top [expr {$core_y0 + $core_height}]
set edge [snap_up $edge_clearance $grid_y]
set pair_pitch [snap_up $macro_height $grid_y]
set spare [expr {$core_height - $edge - 4 * $macro_height - 3 * $pair_pitch}]
lassign $::env(CHANNEL_HEIGHTS) c2 c3 c4
set channel_height [list [expr {$spare - $c2 - $c3 - $c4}] $c2 $c3 $c4]
if {[lindex $channel_height 0] < 100} {
  error "floorplan: channel C1 would be [lindex $channel_height 0] um"
}

# Row bottoms, south to north: R1 | C1 | R2 R3 | C2 | R4 R5 | C3 | R6 R7 | C4
# Each boundary is rounded from its ideal place, so the rounding never adds up into C4.
set row_y {}
set ideal [expr {$core_y0 + $edge}]
lappend row_y $ideal
foreach channel {0 1 2} {
  set ideal [expr {$ideal + $macro_height + [lindex $channel_height $channel]}]
  set y [expr {round($ideal / $grid_y) * $grid_y}]
  lappend row_y $y [expr {$y + $pair_pitch}]
  set ideal [expr {$ideal + $pair_pitch}]
}
set channel_height {}
foreach {lower upper} [list [lindex $row_y 0] [lindex $row_y 1] [lindex $row_y 2] [lindex $row_y 3] \
    [lindex $row_y 4] [lindex $row_y 5] [lindex $row_y 6] $core_top] {
  lappend channel_height [expr {$upper - $lower - $macro_height}]
}

# Zones along the data flow, west to east: the segment path (west zone), the macro zone, the
# drain's column beside the macro zone's east edge, the engines and the track output at the east
# edge. The map and link logic takes C1 at the zone density and the rest of it in the west zone's
# flank of the bank rows, beside the segment path that feeds it. Slice i of the accumulation sits
# between its two table macros, with the read and add stages' share that serves it.
set macro_zone_width [expr {2 * $macro_width + $column_gap}]
set halo_pin $row_height
set c1_bottom [expr {[lindex $row_y 0] + $macro_height + $halo_pin}]
set c1_top [expr {[lindex $row_y 1] - $halo_pin}]
set map_in_c1 [expr {$zone_density * ($macro_zone_width - $column_gap) * ($c1_top - $c1_bottom)}]
set map_flank [expr {max(0.0, [area_of map] - $map_in_c1)}]
set west_area [expr {[area_of {seg ahb other}] + $map_flank}]
set west_width [snap_up [expr {$west_area / ($zone_density * $core_height)}] $site_width]
set macro_x0 [expr {$core_x0 + $west_width}]
set east_x0 [snap_up [expr {$macro_x0 + $macro_zone_width}] $site_width]
set east_width [expr {$core_right - $east_x0}]
set east_column_x [snap_up [expr {$macro_x0 + $macro_width + $column_gap}] $site_width]
set gap_x0 [expr {$macro_x0 + $macro_width}]
set gap_x1 $east_column_x
set drain_width [snap_up [expr {[area_of drain] / ($zone_density * $core_height)}] $site_width]
set trk_width [snap_up [expr {max(30.0, [area_of trk_out] / ($zone_density * $core_height))}] $site_width]

# Unit regions, each a list of boxes {x0 y0 x1 y1} in um. The column gap's column across C1 and C4
# belongs to no unit: global placement closes every region to cells of other units, and needs some
# room for cells of none.
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}
set ahb_height [snap_up [expr {[area_of ahb] / ($zone_density * $west_width)}] $row_height]
set flank_height [snap_up [expr {$map_flank / ($zone_density * $west_width)}] $row_height]
set seg_bottom [expr {$core_y0 + $ahb_height + $flank_height}]
set channel_boxes {}
foreach {lower upper} {2 3 4 5} {
  lappend channel_boxes [list [expr {[lindex $row_y [expr {$lower}]] + $macro_height + $halo_pin}] \
    [expr {[lindex $row_y [expr {$upper}]] - $halo_pin}]]
}
lassign [lindex $channel_boxes 0] c2_bottom c2_top
lassign [lindex $channel_boxes 1] c3_bottom c3_top
set c4_bottom [expr {[lindex $row_y 6] + $macro_height + $halo_pin}]
set mouth $::env(GAP_MOUTH)
set west_end [expr {$gap_x0 - $mouth}]
set east_start [expr {$gap_x1 + $mouth}]
set engine_x0 [expr {$east_x0 + $drain_width}]
set engine_x1 [expr {$core_right - $trk_width}]
set unit_regions [dict create]
dict set unit_regions ahb [list [list $core_x0 $core_y0 $macro_x0 [expr {$core_y0 + $ahb_height}]]]
set map_boxes [list \
  [list $macro_x0 $c1_bottom $gap_x0 $c1_top] \
  [list $gap_x1 $c1_bottom $east_x0 $c1_top]]
if {$flank_height > 0} {
  lappend map_boxes [list $core_x0 [expr {$core_y0 + $ahb_height}] $macro_x0 $seg_bottom]
}
dict set unit_regions map $map_boxes
dict set unit_regions seg [list [list $core_x0 $seg_bottom $macro_x0 $core_top]]
dict set unit_regions accum_s0 [list [list $macro_x0 $c2_bottom $west_end $c2_top]]
dict set unit_regions accum_s1 [list [list $east_start $c2_bottom $east_x0 $c2_top]]
dict set unit_regions accum_s2 [list [list $macro_x0 $c3_bottom $west_end $c3_top]]
dict set unit_regions accum_s3 [list [list $east_start $c3_bottom $east_x0 $c3_top]]
dict set unit_regions accum_s4 [list \
  [list $macro_x0 $c4_bottom $gap_x0 $core_top] \
  [list $gap_x1 $c4_bottom $east_x0 $core_top]]
dict set unit_regions drain [list [list $east_x0 $core_y0 $engine_x0 $core_top]]
# Engines in bands from south to north, each as tall as its share of the engines' area
set engine_units {}
foreach unit [lsort [dict keys $unit_area]] {
  if {[string match engine* $unit]} {
    lappend engine_units $unit
  }
}
set engine_total [area_of $engine_units]
set band_y $core_y0
foreach unit $engine_units {
  set top [expr {$unit eq [lindex $engine_units end] ? $core_top \
    : $band_y + [snap_down [expr {$core_height * [area_of $unit] / $engine_total}] $row_height]}]
  dict set unit_regions $unit [list [list $engine_x0 $band_y $engine_x1 $top]]
  set band_y $top
}
dict set unit_regions trk_out [list [list $engine_x1 $core_y0 $core_right $core_top]]
dict for {unit boxes} $unit_regions {
  dict set unit_regions $unit [lmap box $boxes {lmap value $box {format %.2f $value}}]
}

# Macro rows: name pattern, row, column; MX faces the pins north, R0 south
set macro_plan {
  u_map_link*u_bank0* 1 west  u_map_link*u_bank1* 1 east
  u_map_link*u_bank2* 2 west  u_map_link*u_bank3* 2 east
  u_cand_accum*u_table_a0* 3 west  u_cand_accum*u_table_a1* 3 east
  u_cand_accum*u_table_b0* 4 west  u_cand_accum*u_table_b1* 4 east
  u_cand_accum*u_table_a2* 5 west  u_cand_accum*u_table_a3* 5 east
  u_cand_accum*u_table_b2* 6 west  u_cand_accum*u_table_b3* 6 east
  u_cand_accum*u_table_a4* 7 west  u_cand_accum*u_table_b4* 7 east
}
set macro_rows [dict create]
foreach {pattern row column} $macro_plan {
  set found {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: pattern $pattern matches [llength $found] macros"
  }
  set inst [lindex $found 0]
  set x [expr {$column eq "west" ? $macro_x0 : $east_column_x}]
  set y [lindex $row_y [expr {$row - 1}]]
  set orientation [expr {$row % 2 ? "MX" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  dict lappend macro_rows $row $inst
}

# Rows stop at the macros' own halos
cut_rows -halo_width_x [expr {2 * $row_height}] -halo_width_y $row_height

# Keep-outs: back-to-back pairs with their gap, the strip under R1, and the column ends
set halo_side [expr {2 * $row_height}]
set halo_pin $row_height
set keepouts {}
set zone_x0 [expr {$macro_x0 - $halo_side}]
set zone_x1 [expr {$east_column_x + $macro_width + $halo_side}]
lappend keepouts [list $zone_x0 $core_y0 $zone_x1 [expr {[lindex $row_y 0] + $macro_height}]]
foreach pair {{2 3} {4 5} {6 7}} {
  set lower [lindex $row_y [expr {[lindex $pair 0] - 1}]]
  set upper [lindex $row_y [expr {[lindex $pair 1] - 1}]]
  lappend keepouts [list $zone_x0 $lower $zone_x1 [expr {$upper + $macro_height}]]
}
foreach row {1 2 3 4 5 6 7} {
  set y [lindex $row_y [expr {$row - 1}]]
  if {$row % 2} {
    lappend keepouts [list $zone_x0 [expr {$y + $macro_height}] $zone_x1 [expr {$y + $macro_height + $halo_pin}]]
  } else {
    lappend keepouts [list $zone_x0 [expr {$y - $halo_pin}] $zone_x1 $y]
  }
}
# The routes that climb the column gap turn into C2 and C3 at its mouths. With cells there, the
# global routes stayed one track over at a mouth whatever the layers kept back (runs r28 to r31),
# so the gap's column, widened by GAP_MOUTH um on each side, holds no cells across those channels.
set gap_mouths {}
foreach channel {{3 4} {5 6}} {
  set lower [expr {[lindex $row_y [expr {[lindex $channel 0] - 1}]] + $macro_height}]
  set upper [lindex $row_y [expr {[lindex $channel 1] - 1}]]
  lappend gap_mouths [list [expr {$gap_x0 - $::env(GAP_MOUTH)}] $lower [expr {$gap_x1 + $::env(GAP_MOUTH)}] $upper]
}
foreach box [concat $keepouts $gap_mouths] {
  lassign $box x0 y0 x1 y1
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# Pins on the edges and in the order of release 2.0's abstract, set along the new outline to face
# their units: the segment pins (west) over the segment path's region, the track pins (east) over
# the whole east edge, the AHB pins (south) at release 2.0's places in the south-west corner, the
# core clock and reset pins at their offsets from the column gap's west side (release 2.0's gap
# started at 1,118.08 um), where the clock trunk starts, and the scan pins (north) scaled with the
# width.
set reference_gap_x0 1118.08
set edge_pins [dict create south {} east {} north {} west {}]
dict for {name pin} $reference_pins {
  lassign $pin layer x y
  if {$y < 1.0} {
    set side south
  } elseif {$x > $reference_width - 1.0} {
    set side east
  } elseif {$y > $reference_height - 1.0} {
    set side north
  } elseif {$x < 1.0} {
    set side west
  } else {
    error "floorplan: pin $name of $::env(PIN_REFERENCE_LEF) is on no edge"
  }
  dict lappend edge_pins $side [list $name $layer $x $y]
}
proc span_map {value from0 from1 to0 to1} {
  return [expr {$to0 + ($value - $from0) * ($to1 - $to0) / ($from1 - $from0)}]
}
set pin_places [dict create]
foreach side {west east} {
  set pins [lsort -real -index 3 [dict get $edge_pins $side]]
  set first [lindex $pins 0 3]
  set last [lindex $pins end 3]
  if {$side eq "west"} {
    set to0 [expr {$seg_bottom + 20.0}]
    set to1 [expr {$core_top - 20.0}]
  } else {
    set to0 [expr {$first * $die_height / $reference_height}]
    set to1 [expr {$last * $die_height / $reference_height}]
  }
  foreach pin $pins {
    lassign $pin name layer x y
    set x [expr {$side eq "west" ? 0.0 : $die_width}]
    dict set pin_places $name [list $layer $x [span_map $y $first $last $to0 $to1]]
  }
}
set south_pins [lsort -real -index 2 [dict get $edge_pins south]]
set ahb_pins [lmap pin $south_pins {expr {[lindex $pin 0] in {core_clk core_rst_n} ? [continue] : $pin}}]
set ahb_first [lindex $ahb_pins 0 2]
set ahb_last [lindex $ahb_pins end 2]
# The AHB pins keep release 2.0's places unless the west zone is narrower than their span; then they
# close up within it, in the same order
set ahb_end [expr {min($ahb_last, $macro_x0 - 20.0)}]
foreach pin $south_pins {
  lassign $pin name layer x y
  if {$name in {core_clk core_rst_n}} {
    set x [expr {$gap_x0 + $x - $reference_gap_x0}]
  } else {
    set x [span_map $x $ahb_first $ahb_last $ahb_first $ahb_end]
  }
  dict set pin_places $name [list $layer $x 0.0]
}
foreach pin [dict get $edge_pins north] {
  lassign $pin name layer x y
  dict set pin_places $name [list $layer [expr {$x * $die_width / $reference_width}] $die_height]
}
set placed_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $pin_places $name]} {
    error "floorplan: port $name has no pin in $::env(PIN_REFERENCE_LEF)"
  }
  lassign [dict get $pin_places $name] layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  incr placed_pins
}
if {$placed_pins != [dict size $reference_pins]} {
  error "floorplan: $placed_pins ports placed, [dict size $reference_pins] pins in $::env(PIN_REFERENCE_LEF)"
}

# Regions: one per unit, with a group of the unit's cells, which global placement keeps inside
# its boxes; the placement stage lifts them before legalization (flow/place.tcl)
set grouped 0
dict for {unit boxes} $unit_regions {
  set region [odb::dbRegion_create $block region_$unit]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  set group [odb::dbGroup_create $region group_$unit]
  foreach inst [$block getInsts] {
    if {![$inst isBlock] && [dict get $owner [$inst getName]] eq $unit} {
      $group addInst $inst
      incr grouped
    }
  }
}

# The netlist's cells by unit, which the unit report holds to the regions after placement
set unit_list [open $out/units.txt w]
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    puts $unit_list "[$inst getName] [dict get $owner [$inst getName]]"
  }
}
close $unit_list

# Power grid and reserved tracks
source [file dirname [info script]]/pdn.tcl

# Report of the derived sizes
set report [open $out/floorplan.rpt w]
puts $report "cell area (scan flops)     [format %.0f $cell_area] um2"
puts $report "padding area               [format %.0f $padding_area] um2"
puts $report "macro area                 [format %.0f $macro_area] um2"
puts $report "utilization target         $utilization"
puts $report "core                       [format %.2f $core_width] x [format %.2f $core_height] um ([format %.3f [expr {$core_width * $core_height / 1e6}]] mm2)"
puts $report "die                        [format %.2f $die_width] x [format %.2f $die_height] um ([format %.3f [expr {$die_width * $die_height / 1e6}]] mm2)"
puts $report "aspect                     die [format %.5f [expr {$die_width / $die_height}]], core [format %.3f [expr {$core_width / $core_height}]]"
puts $report "margins                    [format "south %.2f, west %.2f, north %.2f, east %.2f um" $margin_y $margin_x \
  [expr {$die_height - $margin_y - $core_height}] [expr {$die_width - $margin_x - $core_width}]]"
puts $report "utilization with padding   [format %.3f [expr {($cell_area + $padding_area + $macro_area) / ($core_width * $core_height)}]]"
puts $report "placement grid (y)         $grid_y um"
puts $report "west zone                  [format %.2f $west_width] um, logic [format %.0f $west_area] um2 (map flank [format %.0f $map_flank])"
puts $report "macro zone                 [format %.2f $macro_zone_width] um from x [format %.2f $macro_x0]"
puts $report "east zone                  [format %.2f $east_width] um: drain [format %.2f $drain_width], engines [format %.2f [expr {$engine_x1 - $engine_x0}]], track output [format %.2f $trk_width]"
foreach name {C1 C2 C3 C4} height $channel_height {
  puts $report "channel $name                 height [format %.2f $height] um"
}
puts $report "\nunit regions: area with padding, region area, start density"
dict for {unit boxes} $unit_regions {
  set region_area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set region_area [expr {$region_area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  puts $report [format "  %-14s %9.0f um2 %9.0f um2  %.3f  %s" $unit [area_of $unit] $region_area \
    [expr {[area_of $unit] / $region_area}] $boxes]
}
puts $report "\ncells by unit (scan flops, before placement repair)"
dict for {unit count} $unit_cells {
  puts $report [format "  %-20s %7d" $unit $count]
}
puts $report ""
foreach row {1 2 3 4 5 6 7} {
  set names {}
  foreach inst [dict get $macro_rows $row] {
    lappend names "[$inst getName] [$inst getOrient]"
  }
  puts $report "row R$row y [format %.2f [lindex $row_y [expr {$row - 1}]]]   [join $names {, }]"
}
close $report

# Settings that later stages and the floorplan check read
set settings [open $out/floorplan_settings.tcl w]
puts $settings "# Generated by flow/floorplan.tcl; do not edit."
puts $settings "set utilization_target $utilization"
puts $settings "set core_box {$core_x0 $core_y0 $core_right $core_top}"
puts $settings "set macro_row_y {$row_y}"
puts $settings "set macro_columns {$macro_x0 $east_column_x}"
puts $settings "set west_zone {$core_x0 $macro_x0}"
puts $settings "set macro_zone {$macro_x0 $east_x0}"
puts $settings "set east_zone {$east_x0 $core_right}"
puts $settings "set center_gap {$gap_x0 $gap_x1}"
puts $settings "set channel_heights {$channel_height}"
puts $settings "set keepouts {$keepouts}"
puts $settings "set gap_mouths {$gap_mouths}"
puts $settings "set unit_regions {$unit_regions}"
close $settings

# The database is written first, so that a failed grid can be looked at.
write_db $out/floorplan.odb
write_def $out/floorplan.def
if {$grid_faults > 0} {
  file rename -force $out/floorplan.odb $out/floorplan_failed.odb
  error "floorplan: $grid_faults Metal5 grid shapes crowd a reserved track"
}
