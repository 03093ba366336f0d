# Placement of the floorplanned block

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
read_db $::env(FLOORPLAN)/floorplan.odb
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal [join $signal_layers -]

# Settings
set_dont_use {sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_lgcp_1 sg13g2_dlh* sg13g2_dll*}
set_placement_padding -masters $padding_masters -left $padding_sites -right $padding_sites

# Global placement at the zones' start density
# Synthesis buffer trees are dropped first, since they were built before the cells had places.
remove_buffers
# With PLACE_ROUTABILITY=1 the placer also swells cells where the global routes crowd, which
# thins the dense logic at the west segment inputs and in the SRAM channels; it aims at a ratio of
# demand to capacity of PLACE_ROUTABILITY_TARGET.
if {$::env(PLACE_ROUTABILITY)} {
  global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
    -routability_target_rc_metric $::env(PLACE_ROUTABILITY_TARGET)
} else {
  global_placement -timing_driven -density $::env(PLACE_DENSITY)
}

# Spare-cell clusters (flow/spares.tcl), at the places of their table and fixed there; with
# SPARE_INCREMENTAL_PLACE=1 placement then goes on from the present places with the clusters in
# them, so that the routability-driven placer makes room around them. Set down after the global
# placement alone, the clusters pushed the cells round them aside and the first global route
# overflowed 35 to 48 gcell edges against 17 without spares (runs r17 to r19).
if {$::env(SPARE_CLUSTERS) ne "none"} {
  source [file dirname [info script]]/spares.tcl
  spares_make
  spares_fix

  # Each spare, and each buffer that timing-driven placement added, joins the group of the region
  # that it stands in, so that placement can go on inside the regions around the clusters
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst getGroup] ne "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach region [$block getRegions] {
      foreach region_box [$region getBoundaries] {
        if {$x >= [$region_box xMin] && $x < [$region_box xMax] && $y >= [$region_box yMin] && $y < [$region_box yMax]} {
          [lindex [$region getGroups] 0] addInst $inst
          break
        }
      }
      if {[$inst getGroup] ne "NULL"} {
        break
      }
    }
  }
  if {$::env(SPARE_INCREMENTAL_PLACE)} {
    if {$::env(PLACE_ROUTABILITY)} {
      global_placement -incremental -routability_driven -density $::env(PLACE_DENSITY) \
        -routability_target_rc_metric $::env(PLACE_ROUTABILITY_TARGET)
    } else {
      global_placement -incremental -density $::env(PLACE_DENSITY)
    }
  }
}

# The units' regions (flow/floorplan.tcl) have steered global placement; they are lifted now, so
# that legalization, the clock tree and the repairs may put new cells anywhere (the placer closes
# a region to every cell outside its group, and the cells that the flow adds join none). The
# floorplan check and the unit report hold the placed units to the regions of
# floorplan_settings.tcl.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SRAM read data goes straight into a flop, which sits at the pin, outside the pin-side halo
set row [expr {round($row_height * [$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set moved 0
set unbuffered 0
set left {}
foreach macro $macros {
  set box [$macro getBBox]
  set pins_north [expr {[$macro getOrient] eq "MX"}]
  set y [expr {$pins_north ? [$box yMax] + 2 * $row : [$box yMin] - 3 * $row}]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] == 0} {
      continue
    }

    # Buffers, and inverters in pairs, that timing-driven placement put before a far flop go
    # again, so that the flop can sit at the pin. Only a lone buffer went before: 40 of the 896
    # read data pins kept their flop away from the pin in run r12 (49 in r07), one of them
    # behind two inverters and 0.9 mm of wire, which made the worst setup path.
    set chain {}
    set inverters 0
    set ahead $loads
    while {[llength $ahead] == 1} {
      set cell [[lindex $ahead 0] getInst]
      if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$cell getMaster] getName] -> kind]} {
        break
      }
      set output [[$cell findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
      lappend chain $cell $output
      if {$kind eq "inv"} {
        incr inverters
      }
      set ahead {}
      foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
          lappend ahead $load
        }
      }
    }
    if {[llength $chain] > 0 && $inverters % 2 == 0 && [llength $ahead] == 1} {
      foreach {cell output} $chain {
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
      }
      [lindex $ahead 0] connect $net
      set loads $ahead
      incr unbuffered [expr {[llength $chain] / 2}]
    }

    set flop [[lindex $loads 0] getInst]
    if {[llength $loads] == 1 && [[$flop getMaster] getName] in $scan_masters} {
      set pin [$iterm getBBox]
      set width [[$flop getMaster] getWidth]
      $flop setLocation [expr {([$pin xMin] + [$pin xMax] - $width) / 2}] $y
      incr moved
    } else {
      lappend left "[$macro getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "place: $moved SRAM capture flops moved to their pins, $unbuffered buffers and inverters before them removed, [llength $left] read data pins left: [lrange $left 0 9]"

source [file dirname [info script]]/scan_stitch.tcl

# A buffer at every port that switches, so that the outside sees one cell's pin and the logic
# one cell's drive; clock inputs are left to the tree. After the stitch, so scan ports get theirs.
buffer_ports
estimate_parasitics -placement

source [file dirname [info script]]/reset_tree.tcl

# Buffer trees for scan_en, the fabric reset and other wide nets
# The sign-off judges slew on nets that case analysis holds constant too, so the test controls
# are left free for this repair.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

detailed_placement

# Setup repair under ideal clocks, so that the report shows the logic and wires, not weak drivers
estimate_parasitics -placement
repair_timing -setup
source [file dirname [info script]]/tie_trees.tcl
detailed_placement
check_placement -verbose

write_db $out/place.odb
write_def $out/place.def
