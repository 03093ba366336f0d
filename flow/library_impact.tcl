# Timing of one layout on two revisions of the standard-cell library at one corner: the
# revision that release 1.0 was closed on (the flow platform's copy, 0.1.3) and the kit's own
# (0.1.4). Both are loaded as corners of one session on the same parasitics, so each endpoint's
# slack under each revision comes from the same paths, wires and constraints.
#
# Writes, in STAGE_OUT:
#   impact_CORNER_MODE.rpt  worst slacks of each kind under each revision, the endpoints that
#                           moved most, and the new revision's worst path under both in full
#   impact_CORNER_MODE.tsv  every endpoint within ENDPOINT_WINDOW ns of either revision's worst
#                           (setup at slow, hold at fast), with both slacks

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(STAGE_OUT)
set corner $::env(CORNER)
source [file dirname [info script]]/libraries.tcl
set old_library $::env(OLD_CELL_LIBRARY)
set new_library [dict get $cell_libraries $corner]
if {$old_library eq $new_library} {
  error "impact: both revisions name $new_library"
}
set path_delay [expr {$corner eq "fast" ? "min" : "max"}]
set window $::env(ENDPOINT_WINDOW)
set mode [file rootname [file tail $::env(SDC)]]

define_corners old new
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_liberty -corner old $old_library
read_liberty -corner new $new_library
foreach revision {old new} {
  read_liberty -corner $revision [dict get $sram_libraries $corner]
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
source $platform/setRC.tcl
foreach revision {old new} {
  read_spef -corner $revision $::env(SPEF)
}
read_sdc $::env(SDC)

proc library_revision {file} {
  set handle [open $file]
  set text [read $handle 4000]
  close $handle
  if {![regexp {revision : "\$Revision: ([0-9.]+) \$"} $text -> revision]} {
    error "impact: no revision line in $file"
  }
  return $revision
}

set report $out/impact_${corner}_$mode.rpt
set handle [open $report w]
puts $handle "[file tail $::env(DATABASE)] at the $corner corner with [file tail $::env(SPEF)], mode $mode"
puts $handle "old: [file tail $old_library] revision [library_revision $old_library] ($old_library)"
puts $handle "new: [file tail $new_library] revision [library_revision $new_library] ($new_library)"
puts $handle ""
puts $handle [format "%-28s %10s %10s %10s" "worst slack (ns)" old new change]
foreach {title kind} {setup max hold min} {
  set old [worst_slack -corner old -$kind]
  set new [worst_slack -corner new -$kind]
  puts $handle [format "%-28s %+10.3f %+10.3f %+10.3f" $title $old $new [expr {$new - $old}]]
}
close $handle

# Endpoint slacks under each revision, for the endpoints near the worst of either
set tsv $out/impact_${corner}_$mode.tsv
set slacks [dict create]
foreach revision {old new} {
  set ends [find_timing_paths -corner $revision -path_delay $path_delay -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max [expr {[worst_slack -corner $revision -$path_delay] + $window}]]
  foreach end $ends {
    set pin [get_full_name [get_property $end endpoint]]
    dict set slacks $pin $revision [get_property $end slack]
  }
}
set rows {}
dict for {pin by_revision} $slacks {
  foreach revision {old new} {
    if {![dict exists $by_revision $revision]} {
      set ends [find_timing_paths -corner $revision -path_delay $path_delay -to [get_pins -quiet $pin] -endpoint_path_count 1]
      if {[llength $ends] == 0} {
        set ends [find_timing_paths -corner $revision -path_delay $path_delay -to [get_ports -quiet $pin] -endpoint_path_count 1]
      }
      if {[llength $ends] != 1} {
        error "impact: no $revision path to $pin"
      }
      dict set by_revision $revision [get_property [lindex $ends 0] slack]
    }
  }
  lappend rows [list $pin [dict get $by_revision old] [dict get $by_revision new]]
}
set handle [open $tsv w]
puts $handle "endpoint\told_slack_ns\tnew_slack_ns"
foreach row [lsort -real -index 2 $rows] {
  puts $handle [format "%s\t%.4f\t%.4f" {*}$row]
}
close $handle

set handle [open $report a]
puts $handle "\n[llength $rows] endpoints within $window ns of either revision's worst ($path_delay paths)"
set moved [lsort -real -index 3 -decreasing [lmap row $rows {list {*}$row [expr {abs([lindex $row 2] - [lindex $row 1])}]}]]
puts $handle "\nMoved most (ns):"
puts $handle [format "  %-70s %8s %8s %8s" endpoint old new change]
foreach row [lrange $moved 0 19] {
  lassign $row pin old new
  puts $handle [format "  %-70s %+8.3f %+8.3f %+8.3f" $pin $old $new [expr {$new - $old}]]
}
puts $handle "\nWorst under the new revision:"
foreach row [lrange [lsort -real -index 2 $rows] 0 9] {
  lassign $row pin old new
  puts $handle [format "  %-70s %+8.3f %+8.3f %+8.3f" $pin $old $new [expr {$new - $old}]]
}
close $handle

# The worst path of the new revision under both, stage by stage
set worst [lindex [lsort -real -index 2 $rows] 0 0]
set target [get_pins -quiet $worst]
if {[llength $target] == 0} {
  set target [get_ports $worst]
}
foreach revision {new old} {
  set handle [open $report a]
  puts $handle "\nPath to $worst under the $revision revision:"
  close $handle
  report_checks -corner $revision -path_delay $path_delay -to $target -fields {slew cap input_pins} -digits 3 >> $report
}
puts "impact: $corner $mode, [llength $rows] endpoints, report $report"
