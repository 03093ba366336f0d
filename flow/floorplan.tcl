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

# Unit patterns for the zones and channels
set west_units {u_seg_in u_seg_fit u_ahb_regs u_cdc_cfg u_cdc_stat}
set east_units {u_refit_drain u_trk_out gen_engine* g_engine* u_engine*}
set map_units {u_map_link}
set accum_units {u_cand_accum}

# Units of unnamed logic: each cell joins the first named register or macro that it feeds
array set owner {}
set frontier {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match _* $name]} {
    set owner($name) [lindex [split $name .] 0]
    lappend frontier $inst
  }
}
while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    set unit $owner([$inst getName])
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          set source [$driver getInst]
          set source_name [$source getName]
          if {![info exists owner($source_name)]} {
            set owner($source_name) $unit
            lappend next $source
          }
        }
      }
    }
  }
  set frontier $next
}

# Areas from the netlist
set macros {}
set macro_area 0.0
set cell_area 0.0
set padding_area 0.0
set unit_area [dict create west 0.0 east 0.0 map 0.0 accum 0.0 other 0.0]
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
  set zone other
  if {[info exists owner([$inst getName])]} {
    set unit $owner([$inst getName])
    regsub {\\?\[\d+\\?\]$} $unit {} unit
    dict incr unit_cells $unit
    foreach {name patterns} [list west $west_units east $east_units map $map_units accum $accum_units] {
      foreach pattern $patterns {
        if {[string match $pattern $unit]} {
          set zone $name
        }
      }
    }
  }
  dict set unit_area $zone [expr {[dict get $unit_area $zone] + $area + $padding}]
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
# The outline was derived from the frozen netlist of release 1.0 at the starting utilization, and
# the chip's floorplan holds it and the pins since. From release 2.0 on, the die and every pin are
# taken from the abstract named by OUTLINE_LEF (release 1.3's); the core keeps its margins.
set margin_y $grid_y
set margin_x [snap_up $grid_y $site_width]
set outline_lef [open $::env(OUTLINE_LEF)]
set outline_text [read $outline_lef]
close $outline_lef
if {![regexp {\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;} $outline_text -> die_width die_height]} {
  error "floorplan: no SIZE in $::env(OUTLINE_LEF)"
}
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
set outline_pins [dict create]
foreach chunk [lrange [split [string map [list "\n  PIN " \x01] $outline_text] \x01] 1 end] {
  set name [lindex [split $chunk] 0]
  set body [string range $chunk 0 [string first "\n  END $name" $chunk]]
  if {[regexp {USE (POWER|GROUND)} $body]} {
    continue
  }
  if {![regexp {PORT\s+LAYER (\S+) ;\s+RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;} $body -> layer x0 y0 x1 y1]} {
    error "floorplan: pin $name of $::env(OUTLINE_LEF) has no port shape"
  }
  dict set outline_pins $name [list $layer [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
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

# Zones: west from its logic at the start density, east takes the rest
set core_x0 $margin_x
set core_y0 $margin_y
set macro_zone_width [expr {2 * $macro_width + $column_gap}]
set west_width [snap_up [expr {[dict get $unit_area west] / ($zone_density * $core_height)}] $site_width]
set macro_x0 [expr {$core_x0 + $west_width}]
set east_x0 [snap_up [expr {$macro_x0 + $macro_zone_width}] $site_width]
set east_width [expr {$core_x0 + $core_width - $east_x0}]
set east_column_x [snap_up [expr {$macro_x0 + $macro_width + $column_gap}] $site_width]
set gap_x0 [expr {$macro_x0 + $macro_width}]
set gap_x1 $east_column_x

# Channels: the spare height goes half by the logic that sits in each channel, at the start
# density, and half by the macros that face it, whose pins bring the channel its routes.
set edge [snap_up $edge_clearance $grid_y]
set pair_pitch [snap_up $macro_height $grid_y]
set spare [expr {$core_height - $edge - 4 * $macro_height - 3 * $pair_pitch}]
# Route weight of each channel by the macros that face it. Table slice 4 has its A and B
# macros side by side in R7, so its data runs along C4 and counts twice.
set facing {4 4 4 4}
set channel_logic [list \
  [dict get $unit_area map] \
  [expr {0.4 * [dict get $unit_area accum]}] \
  [expr {0.4 * [dict get $unit_area accum]}] \
  [expr {0.2 * [dict get $unit_area accum]}]]
set logic_height {}
foreach area $channel_logic {
  lappend logic_height [expr {$area / ($zone_density * $macro_zone_width)}]
}
set logic_total [tcl::mathop::+ {*}$logic_height]
set weights {}
foreach height $logic_height count $facing {
  lappend weights [expr {$height + $logic_total * $count / double([tcl::mathop::+ {*}$facing])}]
}
set channel_height {}
foreach weight $weights {
  lappend channel_height [expr {$spare * $weight / (2 * $logic_total)}]
}

# Routes between the channels climb the column gap and turn into C2 and C3 at its mouths, where
# the first global routes overflowed on the horizontal layers by one or two tracks (run r28).
# Those two channels get CHANNEL_TURN_HEIGHT um more each, taken from C1.
set turn $::env(CHANNEL_TURN_HEIGHT)
lset channel_height 0 [expr {[lindex $channel_height 0] - 2 * $turn}]
lset channel_height 1 [expr {[lindex $channel_height 1] + $turn}]
lset channel_height 2 [expr {[lindex $channel_height 2] + $turn}]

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
    [lindex $row_y 4] [lindex $row_y 5] [lindex $row_y 6] [expr {$core_y0 + $core_height}]] {
  lappend channel_height [expr {$upper - $lower - $macro_height}]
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

# Pins at their places in the outline's abstract, every port of the netlist among them
set placed_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $outline_pins $name]} {
    error "floorplan: port $name has no pin in $::env(OUTLINE_LEF)"
  }
  lassign [dict get $outline_pins $name] layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  incr placed_pins
}
if {$placed_pins != [dict size $outline_pins]} {
  error "floorplan: $placed_pins ports placed, [dict size $outline_pins] pins in $::env(OUTLINE_LEF)"
}
set core_top [expr {$core_y0 + $core_height}]
set core_right [expr {$core_x0 + $core_width}]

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
puts $report "aspect (core)              [format %.3f [expr {$core_width / $core_height}]]"
puts $report "utilization with padding   [format %.3f [expr {($cell_area + $padding_area + $macro_area) / ($core_width * $core_height)}]]"
puts $report "placement grid (y)         $grid_y um"
puts $report "west zone                  [format %.2f $west_width] um, logic [format %.0f [dict get $unit_area west]] um2"
puts $report "macro zone                 [format %.2f $macro_zone_width] um from x [format %.2f $macro_x0]"
puts $report "east zone                  [format %.2f $east_width] um, logic [format %.0f [dict get $unit_area east]] um2, start density [format %.3f [expr {[dict get $unit_area east] / ($east_width * $core_height)}]]"
puts $report "unassigned logic           [format %.0f [dict get $unit_area other]] um2"
foreach name {C1 C2 C3 C4} height $channel_height logic $channel_logic {
  puts $report "channel $name                 height [format %.2f $height] um, logic [format %.0f $logic] um2"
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
close $settings

# The database is written first, so that a failed grid can be looked at.
write_db $out/floorplan.odb
write_def $out/floorplan.def
if {$grid_faults > 0} {
  file rename -force $out/floorplan.odb $out/floorplan_failed.odb
  error "floorplan: $grid_faults Metal5 grid shapes crowd a reserved track"
}
