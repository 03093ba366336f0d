# Broken case of the metal-only stage's antenna check: a changed net whose wire is replaced by a
# long Metal2 stub from its one gate, with no way back to its driver, must be reported
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(STAGE_OUT)
source $::env(RULES)
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_db $::env(DATABASE)

set block [ord::get_db_block]
set net [$block findNet $::env(NET)]
if {$net eq "NULL"} {
  error "antenna case: no net $::env(NET)"
}
set gates {}
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend gates $iterm
  }
}
if {[llength $gates] != 1} {
  error "antenna case: $::env(NET) has [llength $gates] gate loads, the case needs one"
}
set gate [lindex $gates 0]

# Stub from the gate pin's via up to Metal2, 600 um along the row
set tech [ord::get_db_tech]
set metal1 [$tech findLayer Metal1]
set metal2 [$tech findLayer Metal2]
set via [$tech findVia Via1_YX]
if {$via eq "NULL"} {
  set via [lindex [$tech getVias] 0]
}
odb::dbWire_destroy [$net getWire]
set wire [odb::dbWire_create $net]
lassign [$gate getAvgXY] found x y
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $metal1 ROUTED
$encoder addPoint $x $y
$encoder addITerm $gate
$encoder addTechVia $via
$encoder addPoint [expr {$x + 600000}] $y
$encoder end

source [file dirname [info script]]/../../flow/changed_antennas.tcl
set violating [changed_antennas [list $::env(NET)] $out/antenna.rpt]
puts "antenna case: [llength $violating] violating nets: $violating"
if {[llength $violating] == 0} {
  error "antenna case: the check passed the stub on $::env(NET)"
}
