# Copy of the routed block with a chain of buffers put in front of the deepest load of the core
# reset tree, one cell longer than the depth bound, for the clock report to catch

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(STAGE_OUT)

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_db $::env(DATABASE)

set block [ord::get_db_block]
set root [$block findInst reset_tree_root]
if {$root eq "NULL"} {
  error "reset_tree_deeper: the core reset tree has no root cell"
}

# Deepest load below the root
set deepest ""
set deepest_depth -1
set pending [list [list [[$root findITerm X] getNet] 1]]
while {[llength $pending] > 0} {
  lassign [lindex $pending end] net depth
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$depth + 1}]]
        }
      }
    } elseif {$depth > $deepest_depth} {
      set deepest $iterm
      set deepest_depth $depth
    }
  }
}
if {$deepest eq ""} {
  error "reset_tree_deeper: the core reset tree reaches no load"
}

# Chain in front of it, all cells on the load's own place
set master [[ord::get_db] findMaster sg13g2_buf_2]
set load [$deepest getInst]
set net [$deepest getNet]
$deepest disconnect
set chain [expr {$::env(RESET_TREE_MAX_DEPTH) + 1}]
for {set index 0} {$index < $chain} {incr index} {
  set buffer [odb::dbInst_create $block $master reset_case_chain_$index]
  $buffer setLocation {*}[$load getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block reset_case_chain_${index}_out]
  [$buffer findITerm X] connect $net
}
$deepest connect $net

write_db $out/reset_tree_deeper.odb
set handle [open $out/reset_tree_deeper.planted w]
puts $handle [string map {\\ {}} "[$load getName]/[[$deepest getMTerm] getName]"]
close $handle
puts "reset_tree_deeper: $chain buffers in front of [$load getName], [expr {$deepest_depth + $chain}] cells from the root to it"
