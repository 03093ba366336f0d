# Clock tree of the routed block evened out, first step of the ECO
# The tree builder balances on placement estimates, and on the routed block the slowest gated
# branch came 0.68 ns after the earliest register, early to late, over the 0.6 ns limit (run r06).
# The repair works by skew alone and reroutes what it changes; the data repairs follow in
# flow/eco.tcl on a new extraction.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(STAGE_OUT)
source $::env(RULES)
source $::env(LAYOUT_HOOKS)
source [file dirname [info script]]/libraries.tcl

define_corners slow fast
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
foreach corner {slow fast} {
  read_liberty -corner $corner [dict get $cell_libraries $corner]
  read_liberty -corner $corner [dict get $sram_libraries $corner]
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
source $platform/setRC.tcl
set_corner_wire_values $platform/setRC.tcl {slow fast}
set_thread_count $::env(THREADS)

set_dont_use {sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_lgcp_1 sg13g2_dlh* sg13g2_dll*}
set_placement_padding -masters $padding_masters -left $padding_sites -right $padding_sites
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Routed parasitics at each corner
# The nominal extraction's capacitance is scaled as the sign-off scales it, by the SPEF's unit.
proc read_corner_spef {nominal} {
  global corner_capacitance out
  foreach corner {slow fast} {
    set scaled $out/[file rootname [file tail $nominal]]_$corner.spef
    set reader [open $nominal]
    set writer [open $scaled w]
    set found 0
    while {[gets $reader line] >= 0} {
      if {!$found && [regexp {^\*C_UNIT\s+1\s+PF} $line]} {
        set line "*C_UNIT [dict get $corner_capacitance $corner] PF"
        set found 1
      }
      puts $writer $line
    }
    close $reader
    close $writer
    if {!$found} {
      error "eco: no '*C_UNIT 1 PF' line in $nominal"
    }
    read_spef -corner $corner $scaled
  }
}
read_corner_spef $::env(SPEF)
# The constraints come after the parasitics, as in the sign-off, since the port budgets take
# their reference register from the clock arrivals (at_mean_arrival)
read_sdc $::env(SDC)

set report $out/eco_clock.rpt
proc report_state {title} {
  global report
  set slow_setup [sta::worst_slack -max]
  set fast_hold [sta::worst_slack -min]
  set handle [open $report a]
  puts $handle [format "%-28s setup %+.3f ns (TNS %.3f), hold %+.3f ns (TNS %.3f)" $title \
    $slow_setup [sta::total_negative_slack -max] $fast_hold [sta::total_negative_slack -min]]
  close $handle
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}
file delete $report
report_state "Routed block"
report_checks -corner slow -path_delay max -group_path_count 3 -format end > $out/route_timing.rpt
report_checks -corner fast -path_delay min -group_path_count 3 -format end >> $out/route_timing.rpt

# Clock cells before the change
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

even_routed_clock_tree $::env(ECO_CLOCK_MAX_SKEW) $::env(ECO_CLOCK_ROUNDS) $platform/rcx_patterns.rules $out/clock_drc.rpt
report_state "Clock tree evened out"
write_db $out/eco_clock.odb
write_def $out/eco_clock.def

set handle [open $out/clock_changes.rpt w]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    puts $handle "add     $name $master"
    incr count
  } elseif {[dict get $before $name] ne $master} {
    puts $handle "resize  $name [dict get $before $name] -> $master"
    incr count
  }
}
close $handle
puts "eco: clock tree evened out with $count added or resized cells"
