#!/usr/bin/env tclsh
# Four-state case: the RTL with the reset of the AHB data-phase state taken out
# usage: tclsh tests/cases/xprop_reset_removed.tcl CASE_FOLDER (the check must fail on the copy)

set folder [file normalize [lindex $argv 0]]
set root [file normalize [file dirname [info script]]/../..]
file mkdir $folder

set input [open $root/rtl/ahb_regs.sv]
set text [read $input]
close $input
set changed [regsub {\n\s*state <= DATA_NONE;\n(\s*data_word <= 10'd0;)} $text "\n\\1" text]
if {$changed != 1} {
  puts "case xprop_reset_removed: the reset of state not found in rtl/ahb_regs.sv"
  exit 1
}
set output [open $folder/ahb_regs.sv w]
puts -nonewline $output $text
close $output

# The design's file list, with the changed copy in place of the original
set sources {}
foreach file [exec tclsh $root/flow/design.tcl $root/design.json files] {
  if {$file eq "rtl/ahb_regs.sv"} {
    lappend sources $folder/ahb_regs.sv
  } else {
    lappend sources $root/$file
  }
}

set status [catch {exec make --no-print-directory -C $root xprop "XPROP_RTL=$sources" CHECKS=$folder 2>@1} result]
if {$status == 0 || [string first "ahb_hreadyout x" $result] < 0} {
  puts "case xprop_reset_removed: the check did not see the unknown ahb_hreadyout"
  puts $result
  exit 1
}
puts "case xprop_reset_removed: the check fails as it should"
puts [lindex [split $result \n] [lsearch -glob [split $result \n] "*ahb_hreadyout x*"]]
