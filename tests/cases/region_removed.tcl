#!/usr/bin/env tclsh
# Channel budget case: the floorplan settings with one unit's region taken out
# usage: tclsh tests/cases/region_removed.tcl FLOORPLAN_SETTINGS.tcl UNIT OUTPUT.tcl (the budget must fail on the copy)

lassign $argv settings_file unit broken_file
source $settings_file
if {![dict exists $unit_regions $unit]} {
  puts "case region_removed: no region of $unit in $settings_file"
  exit 1
}
dict unset unit_regions $unit

set input [open $settings_file]
set output [open $broken_file w]
set replaced 0
while {[gets $input line] >= 0} {
  if {[string match "set unit_regions *" $line]} {
    set line [list set unit_regions $unit_regions]
    incr replaced
  }
  puts $output $line
}
close $input
close $output
if {$replaced != 1} {
  puts "case region_removed: $settings_file sets unit_regions on $replaced lines"
  exit 1
}
puts "case region_removed: region of $unit taken out in $broken_file"
