#!/usr/bin/env tclsh
# Equivalence case: the synthesized netlist with one NAND gate turned into a NOR
# usage: tclsh tests/cases/equiv_gate_swapped.tcl NETLIST STAGES_FOLDER CASE_FOLDER (the check must fail on the copy)

lassign $argv netlist stages folder
set broken $folder/csl.v
file mkdir $folder

set input [open $netlist]
set text [read $input]
close $input
set changed [regsub {sg13g2_nand2_1( \S+ \()} $text {sg13g2_nor2_1\1} text]
if {$changed != 1} {
  puts "case equiv_gate_swapped: no sg13g2_nand2_1 found in $netlist"
  exit 1
}
set output [open $broken w]
puts -nonewline $output $text
close $output

set status [catch {exec make --no-print-directory equiv-synth SYNTH_NETLIST=$broken SYNTH_STAGES=$stages CHECKS=$folder 2>@1} result]
if {$status == 0 || [string first "equiv: FAIL (not equivalent)" $result] < 0} {
  puts "case equiv_gate_swapped: the check did not find the changed gate"
  puts $result
  exit 1
}
puts "case equiv_gate_swapped: the check fails as it should"
puts [lindex [split $result \n] [lsearch -glob [split $result \n] "equiv: FAIL*"]]
