#!/usr/bin/env tclsh
# Floorplan check case: one unit's region moved 500 um east in a copy of the floorplan settings
# usage: tclsh tests/cases/region_moved.tcl FLOORPLAN_SETTINGS.tcl UNIT OUTPUT_FOLDER

lassign $argv settings_file unit folder
set shift 500.0

set handle [open $settings_file]
set text [read $handle]
close $handle
set reader [interp create -safe]
interp eval $reader $text
if {![interp eval $reader {info exists unit_regions}]} {
  puts "case region_moved: $settings_file has no unit regions"
  exit 1
}
set regions [interp eval $reader {set unit_regions}]
interp delete $reader
if {![dict exists $regions $unit]} {
  puts "case region_moved: no region for unit $unit in $settings_file"
  exit 1
}

set moved {}
foreach box [dict get $regions $unit] {
  lassign $box x0 y0 x1 y1
  lappend moved [list [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1]
}
dict set regions $unit $moved
set lines {}
set replaced 0
foreach line [split $text \n] {
  if {[string match "set unit_regions *" $line]} {
    set line "set unit_regions {$regions}"
    incr replaced
  }
  lappend lines $line
}
if {$replaced != 1} {
  puts "case region_moved: $replaced unit_regions lines in $settings_file, 1 expected"
  exit 1
}

file mkdir $folder
set handle [open $folder/floorplan_settings.tcl w]
puts -nonewline $handle [join $lines \n]
close $handle
puts "case region_moved: region of $unit moved $shift um east, $moved"
