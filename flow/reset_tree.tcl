# Core reset buffer tree, built by location after placement
#
# The released core reset fans out to every core register. Left to slew and timing repair it
# became chains of about 30 buffers in series. Here the sinks are split into groups of at most
# RESET_TREE_FANOUT by repeated halving along the longer side of their bounding box, one buffer
# drives each group from its center, and the buffers are grouped the same way, level by level,
# until at most that many are left, which one cell next to the driver drives. The tree's cells and
# nets are kept from later repairs.
#
# A reset net lies quiet for hours beside switching wires, and coupling can pull a long one far
# enough to reset registers. The repairs of the placement, tree and routing stages would cure such
# a net by buffering it, but they also buffer for slew and fanout, which once left the tree 17
# cells deep. So the nets stay kept until the ECO stage, which frees them on the routed wires and
# lets the repair cure only the nets that switching neighbours could flip (flow/eco.tcl).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout $::env(RESET_TREE_FANOUT)
set reset_tree_levels [split $::env(RESET_TREE_CELLS) ,]
source [file dirname [info script]]/location_groups.tcl

# Root net: the net behind the synchronizer's test-mode select that drives the core registers
set stage2 [$block findInst {u_core_reset_sync.stage2$_DFF_PN0_}]
if {$stage2 eq "NULL"} {
  error "reset tree: the core reset synchronizer's second stage is not in the design"
}
# The stage also feeds the next flop of its scan chain, which is passed over, and buffers that
# placement put behind it are passed through.
set root ""
set stage_net [[$stage2 findITerm Q] getNet]
set followed 1
while {$followed} {
  set followed 0
  foreach iterm [$stage_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
      set stage_net [[$inst findITerm X] getNet]
      set followed 1
      break
    }
  }
}
foreach iterm [$stage_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [[$inst getMaster] getName] in $scan_masters} {
    continue
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      if {$root ne ""} {
        error "reset tree: more than one cell behind the core reset synchronizer"
      }
      set root [$output getNet]
    }
  }
}
if {$root eq ""} {
  error "reset tree: no cell behind the core reset synchronizer drives a net"
}

# Buffers and inverters that placement and repair already hung on the reset, with the cells
# they end at and the number of inversions on the way
proc reset_fanout {net inversions} {
  global reset_leaves old_cells
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind]} {
      lappend old_cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          reset_fanout [$output getNet] [expr {$inversions + ($kind eq "inv")}]
        }
      }
    } else {
      lappend reset_leaves [list $iterm [expr {$inversions % 2}]]
    }
  }
}

# Tree from root to sinks, one level of buffers at a time from the leaves up
proc build_tree {root sinks prefix} {
  global fanout reset_tree_levels reset_tree_buffers reset_tree_nets
  set block [ord::get_db_block]
  set level 0
  while {[llength $sinks] > $fanout} {
    set cell_name [lindex $reset_tree_levels [expr {min($level, [llength $reset_tree_levels] - 1)}]]
    set master [[ord::get_db] findMaster $cell_name]
    if {$master eq "NULL"} {
      error "reset tree: no cell $cell_name"
    }
    set drivers {}
    set index 0
    foreach group [split_sinks $sinks $fanout] {
      set name "${prefix}_${level}_$index"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_out]
      set xs [lmap sink $group {lindex $sink 1}]
      set ys [lmap sink $group {lindex $sink 2}]
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm X] connect $net
      [$buffer findITerm A] connect $root
      lappend drivers [list [$buffer findITerm A] $x $y]
      lappend reset_tree_buffers $buffer
      lappend reset_tree_nets $net
      incr index
    }
    puts "reset tree: $prefix level $level, $index $cell_name cells"
    set sinks $drivers
    incr level
  }

  # The last cells hang on one root cell next to the driver, so the long wires are driven strongly
  set master [[ord::get_db] findMaster [lindex $reset_tree_levels end]]
  set buffer [odb::dbInst_create $block $master ${prefix}_root]
  set net [odb::dbNet_create $block ${prefix}_root_out]
  set driver [lindex [lmap iterm [$root getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm X] connect $net
  [$buffer findITerm A] connect $root
  lappend reset_tree_buffers $buffer
  lappend reset_tree_nets $net
  return [expr {$level + 1}]
}

set reset_leaves {}
set old_cells {}
reset_fanout $root 0
set old_nets {}
foreach inst $old_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend old_nets [$iterm getNet]
    }
  }
}
foreach leaf $reset_leaves {
  [lindex $leaf 0] disconnect
}
foreach inst $old_cells {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}

set reset_tree_buffers {}
set reset_tree_nets {}
set direct {}
set inverted {}
foreach leaf $reset_leaves {
  lassign $leaf iterm odd
  set entry [list $iterm {*}[iterm_location $iterm]]
  if {$odd} {
    lappend inverted $entry
  } else {
    lappend direct $entry
  }
}
set sink_count [llength $reset_leaves]
set reset_tree_depth [build_tree $root $direct reset_tree]

# Loads that took the reset through an odd number of inverters get one inverter of their own,
# next to the driver like the root cell, so that the driver's net stays short. At the loads'
# center it had left a 1,063 um net on the select's mux2_2, which switching neighbours could
# pull by 0.71 of the supply (run r06).
if {[llength $inverted] > 0} {
  set master [[ord::get_db] findMaster sg13g2_inv_4]
  set inverter [odb::dbInst_create $block $master reset_tree_inverter]
  set net [odb::dbNet_create $block reset_tree_inverted]
  set driver [lindex [lmap iterm [$root getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
  $inverter setLocation {*}[$driver getLocation]
  $inverter setPlacementStatus PLACED
  [$inverter findITerm A] connect $root
  [$inverter findITerm Y] connect $net
  lappend reset_tree_buffers $inverter
  lappend reset_tree_nets $net
  build_tree $net $inverted reset_tree_inverted
}
puts "reset tree: removed [llength $old_cells] buffers and inverters that placement had put on the reset"

# Later repairs keep the tree as built: they neither buffer its nets nor size its cells
foreach net $reset_tree_nets {
  set_dont_touch [get_nets [$net getName]]
}
foreach buffer $reset_tree_buffers {
  set_dont_touch [get_cells [$buffer getName]]
}
set_dont_touch [get_nets [$root getName]]

puts "reset tree: [$root getName] drives $sink_count sinks through $reset_tree_depth levels of\
  [llength $reset_tree_buffers] cells"
