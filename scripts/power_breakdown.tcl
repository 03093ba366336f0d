# Register clock-pin power, clock tree and nets of a sign-off run's final layout, for power_breakdown.py
set out $::env(POWER_OUT)

# The sign-off's power inputs
foreach library $::env(POWER_LIBERTY) {
  read_liberty $library
}
read_db $::env(POWER_DATABASE)
read_spef $::env(POWER_SPEF)
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_PORTS_SDC)
# The activity script fills an array in the sign-off's namespace and then annotates every pin
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

proc activity_name {name} {
  return [string map {\\ {} / .} $name]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Registers, SRAM macros left out
set registers {}
foreach inst [all_registers -edge_triggered -cells] {
  if {![[sta::sta_to_db_inst $inst] isBlock]} {
    lappend registers $inst
  }
}

# Register internal power with the workload's activity
set scene [sta::cmd_scene]
foreach inst $registers {
  set full([get_full_name $inst]) [lindex [sta::instance_power $inst $scene] 0]
}

# Again with every pin but the clock at zero toggles, each at its own duty, so that the
# state-dependent clock-pin energies stay weighted as in the sign-off
set clock_pins [all_registers -edge_triggered -clock_pins]
foreach pin $clock_pins {
  set clock_pin([get_full_name $pin]) 1
}
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    set name [get_full_name $pin]
    if {[info exists clock_pin($name)] || [$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    set key [activity_name $name]
    if {![info exists ::so::activity($key)]} {
      error "power breakdown: no workload activity for $key"
    }
    sta::set_power_pin_activity $pin 0 [lindex $::so::activity($key) 1]
  }
}

set table [open $out/registers.tsv w]
puts $table "instance\tcell\tclock_pin\tclock_toggles\tq_toggles\tinternal_w\tclock_internal_w"
foreach inst $registers {
  set name [get_full_name $inst]
  set clock ""
  foreach pin [get_pins -of_objects $inst] {
    if {[info exists clock_pin([get_full_name $pin])]} {
      set clock [get_full_name $pin]
    }
  }
  if {$clock eq ""} {
    error "power breakdown: no clock pin on register $name"
  }
  set clock_key [activity_name $clock]
  set q_key [activity_name $name].Q
  if {![info exists ::so::activity($q_key)]} {
    error "power breakdown: no workload activity for $q_key"
  }
  puts $table [join [list [plain $name] [get_property $inst ref_name] [lindex [split $clock_key .] end] \
    [lindex $::so::activity($clock_key) 0] [lindex $::so::activity($q_key) 0] $full($name) \
    [lindex [sta::instance_power $inst $scene] 0]] \t]
}
close $table

# Clock tree from each clock port, traced in the database: a clock gate starts a subtree of its
# own, a register or SRAM clock pin ends a branch, and any other cell passes the clock on
set block [ord::get_db_block]
set traced_nets 0
set trace [open $out/clock_tree.tsv w]
puts $trace "instance\tcell\trole\tpin\troot\tlevel\tgate\toutput_toggles"
foreach root $::env(POWER_CLOCKS) {
  set port [$block findBTerm $root]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "power breakdown: no clock port $root"
  }
  set queue [list [list [$port getNet] 0 -]]
  incr traced_nets
  for {set next 0} {$next < [llength $queue]} {incr next} {
    lassign [lindex $queue $next] net level gate
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set name [plain [$inst getName]]
      if {[info exists traced($name)]} {
        continue
      }
      set traced($name) 1
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_slgcp_* $cell] && $pin eq "CLK"} {
        set role gate
      } elseif {$pin in {CLK A_CLK}} {
        set role sink
      } else {
        set role tree
      }
      set toggles -
      if {$role ne "sink"} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} {
            continue
          }
          set key [activity_name $name].[[$output getMTerm] getName]
          if {[info exists ::so::activity($key)]} {
            set toggles [lindex $::so::activity($key) 0]
          }
          incr traced_nets
          lappend queue [list [$output getNet] [expr {$level + 1}] [expr {$role eq "gate" ? $name : $gate}]]
        }
      }
      puts $trace [join [list $name $cell $role $pin $root [expr {$role eq "sink" ? $level : $level + 1}] $gate $toggles] \t]
    }
  }
}
close $trace

# SRAM control pins, for the state weighting of the sign-off's macro power
set macros [open $out/sram_pins.tsv w]
puts $macros "instance\tpin\ttoggles\tduty"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [plain [$inst getName]]
  foreach pin {A_CLK A_MEN A_WEN A_REN} {
    if {![info exists ::so::activity($name.$pin)]} {
      error "power breakdown: no workload activity for $name.$pin"
    }
    puts $macros [join [list $name $pin {*}$::so::activity($name.$pin)] \t]
  }
}
close $macros

# Signal nets with their pins, for the units of cells without a hierarchical name
set nets [open $out/nets.tsv w]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} {
    continue
  }
  set fields [list [plain [$net getName]] $type]
  foreach iterm [$net getITerms] {
    lappend fields "[plain [[$iterm getInst] getName]] [[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend fields "PORT [$bterm getName]"
  }
  puts $nets [join $fields \t]
}
close $nets

puts "power breakdown: [llength $registers] registers, $traced_nets clock nets traced"
puts "POWER BREAKDOWN SESSION DONE"
