# Metal-only change on the released routed block (doc/integration.rst, "Spare cells and
# metal-only changes")
#
# Reads the released database (DATABASE) and a change list (CHANGES), connects spare cells and
# reconnects nets as the list says, routes again only the nets whose pins changed, on the signal
# layers, checks their antennas, and writes the new database and DEF. No cell is added, removed,
# resized or moved, fill included: the base layers stay as released, and only metal and via shapes
# change.
#
# Change list, one command a line, '#' to the end of a line is a comment:
#   net NAME                a new net
#   connect INST PIN NET    puts the pin on the net: an input of any cell leaves its old net (a
#                           spare's input leaves its tie cell); an output only of a spare cell
#                           whose output is open
# Any other command is refused before the database is read: a metal-only change can't add,
# remove, resize, move or swap a cell. With CHECK_ONLY=1 the stage reads the list and stops.

set out $::env(STAGE_OUT)

# The list first, so that a refused list stops before any work
proc read_changes {path} {
  set refused [dict create \
    add "would add a cell" insert "would add a cell" insert_buffer "would add a cell" create "would add a cell" \
    remove "would remove a cell" delete "would remove a cell" remove_buffer "would remove a cell" \
    resize "would resize a cell" size "would resize a cell" replace "would resize a cell" replace_cell "would resize a cell" \
    move "would move a cell" place "would move a cell" swap "would swap cells" flip "would move a cell"]
  set commands {}
  set handle [open $path]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    set text [string trim [regsub {#.*$} $line ""]]
    if {$text eq ""} {
      continue
    }
    set words [regexp -all -inline {\S+} $text]
    set command [lindex $words 0]
    if {[dict exists $refused $command]} {
      error "metal eco: refused, line $number '$text' [dict get $refused $command]; a metal-only change connects spare cells and nets and changes no cell"
    }
    switch -- $command {
      net {
        if {[llength $words] != 2} {
          error "metal eco: refused, line $number '$text': net takes one name"
        }
      }
      connect {
        if {[llength $words] != 4} {
          error "metal eco: refused, line $number '$text': connect takes an instance, a pin and a net"
        }
      }
      default {
        error "metal eco: refused, line $number '$text': no such command; a metal-only change has only net and connect"
      }
    }
    lappend commands [list $number {*}$words]
  }
  close $handle
  if {[llength $commands] == 0} {
    error "metal eco: refused, no command in $path"
  }
  return $commands
}
set commands [read_changes $::env(CHANGES)]
puts "metal eco: [llength $commands] commands read from [file tail $::env(CHANGES)]"
if {[info exists ::env(CHECK_ONLY)] && $::env(CHECK_ONLY)} {
  exit 0
}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source $::env(RULES)
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
source [file dirname [info script]]/libraries.tcl
read_liberty [dict get $cell_libraries slow]
read_liberty [dict get $sram_libraries slow]
read_db $::env(DATABASE)
set_thread_count $::env(THREADS)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $state
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PIN/[$bterm getName]"
  }
  return [lsort $pins]
}
set before [cell_state]

# Global routes in memory, so that only the changed nets are routed again
global_route -start_incremental

set touched [dict create]
set log {}
proc refuse {number message} {
  error "metal eco: refused, line $number: $message"
}
foreach entry $commands {
  set words [lassign $entry number command]
  switch -- $command {
    net {
      set name [lindex $words 0]
      if {[$block findNet $name] ne "NULL"} {
        refuse $number "net $name exists"
      }
      set net [odb::dbNet_create $block $name]
      dict set touched $name $net
      lappend log "net      $name"
    }
    connect {
      lassign $words inst_name pin_name net_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        refuse $number "no cell $inst_name"
      }
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL"} {
        refuse $number "$inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
      }
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        refuse $number "$inst_name/$pin_name is a supply pin"
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        refuse $number "no net $net_name"
      }
      if {[$net getSigType] in {POWER GROUND}} {
        refuse $number "$net_name is a supply net"
      }
      set spare [regexp {^spare_c\d+_[a-z0-9]+_\d+$} $inst_name]
      if {[$iterm isOutputSignal]} {
        if {!$spare || [string match *_tie* $inst_name]} {
          refuse $number "$inst_name/$pin_name is the output of a cell in use; only a spare cell's open output may be connected"
        }
        if {[$iterm getNet] ne "NULL"} {
          refuse $number "the output $inst_name/$pin_name is not open"
        }
      } elseif {![$iterm isInputSignal]} {
        refuse $number "$inst_name/$pin_name is neither an input nor an output"
      }
      # Spare cells and their tie nets are dont_touch, which the database enforces on every
      # connection; it is lifted for the change and set again after it
      set old [$iterm getNet]
      set held {}
      foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
          $object setDoNotTouch 0
          lappend held $object
        }
      }
      if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        $iterm disconnect
      }
      $iterm connect $net
      foreach object $held {
        $object setDoNotTouch 1
      }
      dict set touched $net_name $net
      lappend log [format "connect  %-40s %-8s %s -> %s" $inst_name $pin_name \
        [expr {$old eq "NULL" ? "(open)" : [$old getName]}] $net_name]
    }
  }
}

# Every changed net has one driver and a load, unless it is a spare tie net left with no load
foreach {name net} $touched {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1} {
    error "metal eco: refused, net $name would have $drivers drivers: [net_pins $net]"
  }
  if {$loads == 0 && ![string match spare_c*_tie*_out $name]} {
    error "metal eco: refused, net $name would have no load: [net_pins $net]"
  }
}

# The cells as they were: master, place, orientation and status of each, and none added or removed
set after [cell_state]
if {[dict size $after] != [dict size $before]} {
  error "metal eco: [dict size $before] cells before, [dict size $after] after"
}
dict for {name state} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $state} {
    error "metal eco: cell $name changed: $state"
  }
}

# Only the changed nets lose their wires and are routed again, on the signal layers
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/drc.rpt -verbose 1

set after [cell_state]
dict for {name state} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $state} {
    error "metal eco: cell $name changed in routing: $state"
  }
}

# Antennas on the changed nets: a metal-only change can't add a diode, so the change list must
# cure a violation itself (a spare buffer along the net, or another layer), and the stage stops
source [file dirname [info script]]/changed_antennas.tcl
set antenna_nets [changed_antennas [dict keys $touched] $out/antenna.rpt]

write_db $out/eco.odb
write_def $out/eco.def

set violations 0
if {[file exists $out/drc.rpt]} {
  set handle [open $out/drc.rpt]
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $handle
}
set unrouted {}
foreach net [dict values $touched] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set handle [open $out/changes.rpt w]
puts $handle "metal eco: [llength $commands] commands, [dict size $touched] nets routed again, 0 cells added, removed, resized or moved, $violations router violations, [llength $unrouted] changed nets without wires, [llength $antenna_nets] changed nets with antenna violations"
puts $handle "database [file tail $::env(DATABASE)], change list [file tail $::env(CHANGES)]"
foreach line $log {
  puts $handle $line
}
puts $handle "\nNets routed again"
foreach name [lsort [dict keys $touched]] {
  puts $handle "  $name  [net_pins [dict get $touched $name]]"
}
close $handle
puts "metal eco: [dict size $touched] nets routed again, $violations router violations, [llength $antenna_nets] antenna violations"
if {$violations > 0 || [llength $unrouted] > 0 || [llength $antenna_nets] > 0} {
  error "metal eco: $violations router violations, changed nets without wires: $unrouted, changed nets with antenna violations: $antenna_nets"
}
