# Timing of the paths through the nets that a metal-only change touched, on one database at one
# corner: the worst setup (slow corner) or hold (fast corner) slack through each net's driver.
# Run on the released and on the changed database, it shows what the change did to those paths.
# Inputs: DATABASE, SPEF, CORNER (slow or fast), NETS (the change report, flow/metal_eco.tcl), LABEL

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(STAGE_OUT)
set corner $::env(CORNER)
source [file dirname [info script]]/libraries.tcl
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_liberty [dict get $cell_libraries $corner]
read_liberty [dict get $sram_libraries $corner]
read_db $::env(DATABASE)
set ::clock_tree_built 1
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# Nets of the change report's list "Nets routed again", tie nets aside
set nets {}
set handle [open $::env(NETS)]
set listing 0
while {[gets $handle line] >= 0} {
  if {[string match "Nets routed again*" $line]} {
    set listing 1
  } elseif {$listing && [regexp {^  (\S+)} $line -> name] && ![string match spare_c*_tie*_out $name]} {
    lappend nets $name
  }
}
close $handle
if {[llength $nets] == 0} {
  error "metal eco paths: no nets in $::env(NETS)"
}

set block [ord::get_db_block]
set check [expr {$corner eq "fast" ? "min" : "max"}]
set report [open $out/paths_$::env(LABEL)_$corner.rpt w]
puts $report [format "%s slack (ns) at the %s corner through the driver of each changed net, %s" \
  [expr {$check eq "min" ? "hold" : "setup"}] $corner [file tail $::env(DATABASE)]]
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts $report [format "%-44s %s" $name "not in this database"]
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {$driver eq ""} {
    puts $report [format "%-44s %s" $name "no driver"]
    continue
  }
  set paths [find_timing_paths -through $driver -path_delay $check]
  if {[llength $paths] == 0} {
    puts $report [format "%-44s %s" $name "no timed path"]
    continue
  }
  set path [lindex $paths 0]
  puts $report [format "%-44s %+.3f  to %s" $name [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  # Register data pins on the net: the endpoints that a change moves
  foreach iterm [$net getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin_name in {D SCD} && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      set pin [get_pins "[[$iterm getInst] getName]/$pin_name"]
      set end [find_timing_paths -to $pin -path_delay $check]
      if {[llength $end] > 0} {
        puts $report [format "  endpoint %-35s %+.3f" [get_full_name $pin] [get_property [lindex $end 0] slack]]
      }
    }
  }
}
close $report
