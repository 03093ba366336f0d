# Buffer trees behind tie cells
# Timing repair now and then buffers a tie cell's net like a signal, with weak cells over long
# wires, and the sign-off judges slew on constant nets too (a buf_1 behind a tie drove nine reset
# pins at 1.66 ns, run r06). Those buffers are removed, and the pins behind them are split into
# groups of at most eight nearby pins, each with a tie cell of its value at the group's center.

set block [ord::get_db_block]
source [file dirname [info script]]/location_groups.tcl
set tie_masters [dict create 1 [[ord::get_db] findMaster sg13g2_tiehi] 0 [[ord::get_db] findMaster sg13g2_tielo]]
set tie_pins [dict create 1 L_HI 0 L_LO]

proc constant_tree {net value} {
  global tree_cells tree_leaves
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      lappend tree_cells $inst
      set next [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? 1 - $value : $value}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          constant_tree [$output getNet] $next
        }
      }
    } else {
      lappend tree_leaves [list $iterm $value]
    }
  }
}

set tree_cells {}
set tree_leaves {}
set tie_roots {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tiehi sg13g2_tielo}} {
    continue
  }
  set value [expr {$master eq "sg13g2_tiehi"}]
  set net [[$inst findITerm [dict get $tie_pins $value]] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_\d+$} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    continue
  }
  lappend tie_roots $inst
  set leaves_before [llength $tree_leaves]
  constant_tree $net $value
  # Pins straight on the tie keep it; only those behind the buffers move
  set kept {}
  foreach leaf [lrange $tree_leaves $leaves_before end] {
    if {[[lindex $leaf 0] getNet] ne $net} {
      lappend kept $leaf
    }
  }
  set tree_leaves [concat [lrange $tree_leaves 0 [expr {$leaves_before - 1}]] $kept]
}

set tree_nets {}
foreach inst $tree_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend tree_nets [$iterm getNet]
    }
  }
}
foreach leaf $tree_leaves {
  [lindex $leaf 0] disconnect
}
foreach inst $tree_cells {
  odb::dbInst_destroy $inst
}
foreach net $tree_nets {
  odb::dbNet_destroy $net
}
# New tie cells are numbered on from those of an earlier call (placement makes the first ones,
# the ECO stage may make more), since a taken name gives no cell.
set index 0
set made 0
foreach value {0 1} {
  set pins {}
  foreach leaf $tree_leaves {
    if {[lindex $leaf 1] == $value} {
      lappend pins [list [lindex $leaf 0] {*}[iterm_location [lindex $leaf 0]]]
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  foreach group [split_sinks $pins 8] {
    while {[$block findInst "tie_group_$index"] ne "NULL" || [$block findNet "tie_group_${index}_out"] ne "NULL"} {
      incr index
    }
    set tie [odb::dbInst_create $block [dict get $tie_masters $value] "tie_group_$index"]
    if {$tie eq "NULL"} {
      error "tie trees: no new tie cell tie_group_$index"
    }
    set net [odb::dbNet_create $block "tie_group_${index}_out"]
    set xs [lmap pin $group {lindex $pin 1}]
    set ys [lmap pin $group {lindex $pin 2}]
    $tie setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $tie setPlacementStatus PLACED
    [$tie findITerm [dict get $tie_pins $value]] connect $net
    foreach pin $group {
      [lindex $pin 0] connect $net
    }
    incr index
    incr made
  }
}
puts "tie trees: removed [llength $tree_cells] buffers and inverters behind [llength $tie_roots] tie cells; [llength $tree_leaves] pins on $made new tie cells"
