#!/usr/bin/env tclsh
# Floorplan check case: a copy of the floorplan settings with another utilization target
# usage: tclsh tests/cases/utilization_changed.tcl FLOORPLAN_SETTINGS.tcl TARGET OUTPUT_FOLDER

lassign $argv settings_file target folder

set handle [open $settings_file]
set lines {}
set replaced 0
foreach line [split [read $handle] \n] {
  if {[regexp {^set utilization_target (\S+)$} $line -> old]} {
    if {$old == $target} {
      puts "case utilization_changed: $settings_file already has the target $target"
      exit 1
    }
    set line "set utilization_target $target"
    incr replaced
  }
  lappend lines $line
}
close $handle
if {$replaced != 1} {
  puts "case utilization_changed: $replaced utilization_target lines in $settings_file, 1 expected"
  exit 1
}

file mkdir $folder
set handle [open $folder/floorplan_settings.tcl w]
puts -nonewline $handle [join $lines \n]
close $handle
puts "case utilization_changed: utilization target $old changed to $target"
