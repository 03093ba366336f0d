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
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# SRAM read data goes straight into a flop, which sits at the pin, outside the pin-side halo
set block [ord::get_db_block]
set row [expr {round($row_height * [$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set moved 0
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

    # A buffer that timing-driven placement put before a far flop goes again.
    set first [lindex $loads 0]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[$first getInst] getMaster] getName]]} {
      set buffer [$first getInst]
      set buffered [[$buffer findITerm X] getNet]
      set loads {}
      foreach load [$buffered getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
      if {[llength $loads] == 1} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $buffered
        [lindex $loads 0] connect $net
      }
    }

    set flop [[lindex $loads 0] getInst]
    if {[llength $loads] == 1 && [[$flop getMaster] getName] in $scan_masters} {
      set pin [$iterm getBBox]
      $flop setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] $y
      incr moved
    }
  }
}
puts "place: $moved SRAM capture flops moved to their pins"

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
check_placement

write_db $out/place.odb
write_def $out/place.def
