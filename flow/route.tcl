# Global and detailed routing of the block with its clock tree

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(STAGE_OUT)
source $::env(RULES)
source $::env(LAYOUT_HOOKS)

# Hold is repaired at the fast corner too, where the SRAM inputs missed by up to 40 ps after
# a repair at the slow corner alone
define_corners slow fast
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
source [file dirname [info script]]/libraries.tcl
foreach corner {slow fast} {
  read_liberty -corner $corner [dict get $cell_libraries $corner]
  read_liberty -corner $corner [dict get $sram_libraries $corner]
}
read_db $::env(CTS)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_corner_wire_values $platform/setRC.tcl {slow fast}
set_thread_count $::env(THREADS)

set_dont_use {sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_lgcp_1 sg13g2_dlh* sg13g2_dll*}
set_placement_padding -masters $padding_masters -left $padding_sites -right $padding_sites

proc report_slack {file title} {
  set handle [open $file a]
  puts $handle "\n$title"
  close $handle
  report_worst_slack -max -digits 3 >> $file
  report_tns -max -digits 3 >> $file
  report_worst_slack -min -digits 3 >> $file
  report_tns -min -digits 3 >> $file
  foreach corner {slow fast} {
    set handle [open $file a]
    puts $handle "\n$title, $corner corner"
    close $handle
    report_checks -corner $corner -path_delay max -group_path_count 5 -format end >> $file
    report_checks -corner $corner -path_delay min -group_path_count 5 -format end >> $file
  }
  report_checks -corner slow -path_delay max -digits 3 >> $file
  report_checks -corner fast -path_delay min -digits 3 >> $file
}

# Gcell edges over their adjusted capacity in a congestion report, and by how many tracks in all
proc overflow_edges {file} {
  set edges 0
  set tracks 0
  if {![file exists $file]} {
    return {0 0}
  }
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage] && $usage > $capacity} {
      incr edges
      incr tracks [expr {$usage - $capacity}]
    }
  }
  close $handle
  return [list $edges $tracks]
}

# A global route that writes its congestion report afresh. The router writes the report only
# when some gcell edge is over its capacity, so a report left from an earlier route is removed
# first, and an empty one stands for none.
proc global_route_report {file args} {
  file delete $file
  global_route {*}$args -congestion_report_file $file
  if {![file exists $file]} {
    close [open $file w]
  }
}

# Layers
# Clock nets above the leaf level keep to the trunk layers. The reserved Metal5 tracks
# already carry routing blockages from the grid stage.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
# The router's clock range covers only nets that reach no register or macro clock pin, and a
# clock gate's clock pin counts as a register's, so the nets that feed the gates get the trunk
# layers by name. Ways into pins may still leave them.
source [file dirname [info script]]/clock_trunk.tcl
set trunk_names [lmap net [trunk_nets_of [clock_net_table [ord::get_db_block]]] {$net getName}]
set trunk_sta_nets {}
foreach name $trunk_names {
  set found [get_nets -quiet [list $name]]
  if {[llength $found] != 1} {
    error "route: clock trunk net $name not found by name"
  }
  lappend trunk_sta_nets $found
}
keep_net_layers $trunk_sta_nets [join $clock_trunk_layers -]
puts "route: [llength $trunk_sta_nets] clock trunk nets kept to [join $clock_trunk_layers {, }]"
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Global route
# Overflow left here comes back as router violations, so the stage stops on it.
set congestion $out/congestion.rpt
if {[catch {global_route_report $congestion -guide_file $out/route.guide} message]} {
  write_db $out/global_failed.odb
  error "route: global routing left overflow ($message); see $congestion"
}
# The first global route's overflow, kept apart since later routings rewrite the report
file copy -force $congestion $out/congestion_first.rpt
set overflow_first [overflow_edges $congestion]

# Timing on the global routes
set timing $out/timing.rpt
file delete $timing
estimate_parasitics -global_routing
report_slack $timing "Global route, before repair"

# Nets that run around the SRAMs come out longer than placement estimated them, and some
# break the slew limit, so the drivers are repaired on the routes first, with a margin on the
# slew and capacitance limits: sign-off reads the slow corner with 12% more capacitance than
# the nominal extraction, and once found two pins 0.2 ns over a 2.5 ns slew limit there.
global_route -start_incremental
repair_design -slew_margin $::env(ROUTE_LIMIT_MARGIN) -cap_margin $::env(ROUTE_LIMIT_MARGIN)
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route_report $congestion -end_incremental
estimate_parasitics -global_routing
report_slack $timing "Global route, after repair"

# Overflow left on the global routes, which detailed routing starts from. The repairs'
# incremental routes keep some of the overflow that they add. Laying every route anew after them
# in place of the incremental routes left more, not less, on release 1.1's floorplan (runs r12 to
# r14, as the router counts them: 23, 38 and 42 gcell edges against 21, 22 and 24 after the
# incremental routes), so a new route below is only tried.
set overflow [overflow_edges $congestion]
# The repairs' last incremental route stops after its passes round the congestion with overflow
# left: with the spare clusters in place, 88 gcell edges against 23 after the first route (run
# r20), most of them clock trunk nets of the table slices' gated trees in the column gap. Further
# incremental routes, with no net changed, take up those passes again while they lower it, until
# no edge is over (run r28 left seven edges, each by one track, after the first route).
proc cleanup_passes {overflow congestion out} {
  for {set pass 1} {$pass <= $::env(ROUTE_CLEANUP_PASSES) && [lindex $overflow 0] > 0} {incr pass} {
    global_route -start_incremental
    global_route_report $out/congestion_pass.rpt -end_incremental
    set after [overflow_edges $out/congestion_pass.rpt]
    puts "route: clean-up pass $pass, [lindex $overflow 0] -> [lindex $after 0] gcell edges over the adjusted capacity"
    if {[lindex $after 0] >= [lindex $overflow 0]} {
      break
    }
    file copy -force $out/congestion_pass.rpt $congestion
    set overflow $after
  }
  return $overflow
}
set overflow [cleanup_passes $overflow $congestion $out]

# Routing margin by layer on the global routes kept so far. A trial that is taken back restores the
# guides but not the router's grid, which then holds the rejected route's usage beside the kept
# route's guides (run r107 of the 140 MHz grade), so the margin is measured whenever a route is
# kept, and the last such report is the stage's. The database is saved with it for make
# congestion-margin, whose guard stops on a grid that disagrees with the guides.
source [file dirname [info script]]/congestion_margin.tcl
proc keep_congestion_margin {out} {
  report_congestion_margin $out/congestion_margin_kept.rpt
  write_db $out/global_kept.odb
}
keep_congestion_margin $out

# The incremental routes keep each route that the repairs left over an edge unless its net
# changes, so the clean-up passes can stop above what a route laid anew on the repaired placement
# finds. Release 3.0's layout r45 kept one edge over by one track after them, where a new route in
# a session of its own left none (run r71). The new route is laid as the stage's first route is,
# with the nets weighted by their slack on placement estimates: weighted by the incremental
# routes' own slack, it left two (run r58). It is kept only if it leaves fewer edges over.
if {[lindex $overflow 0] > 0} {
  trial_begin
  estimate_parasitics -placement
  global_route_report $out/congestion_anew.rpt -guide_file $out/route_anew.guide
  set after [overflow_edges $out/congestion_anew.rpt]
  puts "route: global route anew, [lindex $overflow 0] -> [lindex $after 0] gcell edges over the adjusted capacity"
  set after [cleanup_passes $after $out/congestion_anew.rpt $out]
  if {[lindex $after 0] < [lindex $overflow 0]} {
    trial_end 1
    file copy -force $out/congestion_anew.rpt $congestion
    keep_congestion_margin $out
    set overflow $after
    estimate_parasitics -global_routing
    report_slack $timing "Global route laid anew after the repairs"
  } else {
    trial_end 0
    estimate_parasitics -global_routing
  }
}

# Rerouting the repaired nets can lay some of them round a macro row, which no repair saw (an
# o21ai_1 into an SRAM address flop once took 2.8 ns), and a further round can make it worse,
# since its new nets are judged by placement until they are routed. So up to two more rounds
# of setup repair run as trials, each kept only if it improves setup, keeps hold and leaves no
# more edges over. The limits and hold are left to the first round: after the new route, a round
# that repaired them too put an edge over back (run r72), where setup alone did not (run r74).
set setup [sta::worst_slack -max]
set hold_floor [expr {min(0.0, [sta::worst_slack -min])}]
for {set round 2} {$round <= 3 && $setup < $::env(ROUTE_SETUP_MARGIN)} {incr round} {
  trial_begin
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
  detailed_placement
  global_route_report $out/congestion_round.rpt -end_incremental
  set after [cleanup_passes [overflow_edges $out/congestion_round.rpt] $out/congestion_round.rpt $out]
  estimate_parasitics -global_routing
  set tried [sta::worst_slack -max]
  puts "route: repair round $round, setup [format %.3f $setup] -> [format %.3f $tried] ns, hold [format %.3f [sta::worst_slack -min]] ns against [format %.3f $hold_floor], [lindex $overflow 0] -> [lindex $after 0] gcell edges over the adjusted capacity"
  if {$tried > $setup + 0.001 && [sta::worst_slack -min] >= $hold_floor - 0.001 && [lindex $after 0] <= [lindex $overflow 0]} {
    trial_end 1
    file copy -force $out/congestion_round.rpt $congestion
    keep_congestion_margin $out
    set overflow $after
    report_slack $timing "Global route, after repair round $round"
    set setup $tried
  } else {
    trial_end 0
    estimate_parasitics -global_routing
    set handle [open $timing a]
    puts $handle "\nRepair round $round undone: setup [format %.3f $tried] ns against [format %.3f $setup] ns, [lindex $after 0] gcell edges over against [lindex $overflow 0]"
    close $handle
    break
  }
}

report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {$setup < $::env(ROUTE_MIN_SLACK) || $hold < $::env(ROUTE_MIN_SLACK)} {
  write_db $out/global_failed.odb
  error "route: setup slack [format %.3f $setup] ns, hold [format %.3f $hold] ns on the global routes; see $timing"
}
file copy -force $congestion $out/congestion_detailed.rpt

# Detailed routing starts only from global routes with no gcell edge over its adjusted capacity
if {[lindex $overflow 0] > $::env(ROUTE_MAX_OVERFLOW)} {
  write_db $out/global_overflow.odb
  error "route: [lindex $overflow 0] gcell edges over the adjusted capacity before detailed routing, [lindex $overflow 1] tracks; see $out/congestion_detailed.rpt"
}

# Antennas
repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
check_placement
write_db $out/global.odb

# Routing margin by layer on the global routes that detailed routing starts from, before the
# antenna jumpers
file copy -force $out/congestion_margin_kept.rpt $out/congestion_margin.rpt

# Detailed route
detailed_route -output_drc $out/drc.rpt -verbose 1

# Timing on the extracted routes
# The global routes read 0.25 to 0.6 ns of setup worse than the extracted wires, and a few SRAM
# inputs lose up to 0.1 ns of hold between the two, so setup and hold are repaired once more on
# the extracted wires; the router's own repair routes each round and takes back a round that
# does not gain.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/route_first.spef
read_spef $out/route_first.spef
report_slack $timing "Detailed route, extracted, before the repair"
repair_extracted_routes 3 0 $::env(HOLD_MARGIN) $platform/rcx_patterns.rules $out/drc.rpt \
  [list -slew_margin $::env(ROUTE_LIMIT_MARGIN) -cap_margin $::env(ROUTE_LIMIT_MARGIN)]

# Fill cells alone, since the decap cells break the Metal1 spacing rule next to routed wires
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# The database goes out before extraction, which drops the router's patches
write_db $out/route.odb
write_def $out/route.def

# Router DRC, wire length and timing on the extracted routes
set violations 0
if {[file exists $out/drc.rpt]} {
  set handle [open $out/drc.rpt]
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $handle
}
set length 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr length [$wire getLength]
  }
}
set summary [open $out/route.rpt w]
puts $summary "router violations  $violations"
puts $summary "first global route overflow [lindex $overflow_first 0] edges by [lindex $overflow_first 1] tracks over the adjusted capacity"
puts $summary "global route overflow [lindex $overflow 0] edges by [lindex $overflow 1] tracks over the adjusted capacity"
puts $summary [format "signal wire length %.0f um" [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
close $summary

check_antennas

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/route.spef
read_spef $out/route.spef
report_slack $timing "Detailed route, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
