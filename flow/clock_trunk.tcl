# Clock nets of the block and which of them lie above the leaf level
# A trunk net drives only buffers, inverters and clock gates. The search starts from the nets that
# the tree builder marked as clock and follows the tree cells, so an unmarked net of the tree is
# still found. Sourced by the routing stage, which keeps trunk nets on the trunk layers, and by
# the hand-off report, which checks that they stayed there.

set tree_masters {sg13g2_buf_* sg13g2_inv_* sg13g2_slgcp_* sg13g2_lgcp_*}

proc is_tree_cell {inst} {
  foreach pattern $::tree_masters {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] in {INPUT INOUT}} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Returns a dict: net name -> {net trunk}, trunk 1 for a net above the leaf level
proc clock_net_table {block} {
  set pending {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend pending $net
    }
  }
  set clock_nets [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $clock_nets [$net getName]]} {
      continue
    }
    set loads [net_loads $net]
    set trunk [expr {[llength $loads] > 0}]
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {![is_tree_cell $inst]} {
        set trunk 0
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    dict set clock_nets [$net getName] [list $net $trunk]
  }
  return $clock_nets
}

proc trunk_nets_of {clock_nets} {
  set trunk_nets {}
  dict for {name entry} $clock_nets {
    if {[lindex $entry 1]} {
      lappend trunk_nets [lindex $entry 0]
    }
  }
  return $trunk_nets
}
