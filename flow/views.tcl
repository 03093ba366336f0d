# Hand-off views of the routed block, one corner or one mode in a session
# VIEW = liberty: the timing model of the functional mode at CORNER (slow, typ or fast), read
#   with that corner's SPEF alone, from the constraints without their driving cells, since a
#   model would count the input driver into every arc.
# VIEW = sdc: the constraints of MODE as the router's timer reads them on the routed block,
#   written out with every helper resolved.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(STAGE_OUT)
set corner $::env(CORNER)
source [file dirname [info script]]/libraries.tcl
if {![dict exists $cell_libraries $corner]} {
  error "views: unknown corner '$corner'"
}

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_liberty [dict get $cell_libraries $corner]
read_liberty [dict get $sram_libraries $corner]
read_db $::env(DATABASE)
set ::clock_tree_built 1

switch $::env(VIEW) {
  liberty {
    # The mode's constraints without set_driving_cell, in a folder of their own so that the
    # mode file still finds the shared file beside it
    set sdc_dir $out/sdc_$corner
    file mkdir $sdc_dir
    set dropped 0
    foreach file [glob [file dirname $::env(SDC)]/*.sdc] {
      set reader [open $file]
      set writer [open $sdc_dir/[file tail $file] w]
      while {[gets $reader line] >= 0} {
        if {[regexp {^\s*set_driving_cell\s} $line]} {
          puts $writer "# dropped for the timing model: $line"
          incr dropped
        } else {
          puts $writer $line
        }
      }
      close $reader
      close $writer
    }
    if {$dropped == 0} {
      error "views: no set_driving_cell line found to drop"
    }
    # Parasitics first, as in the sign-off, since the port budgets take their reference register
    # from the clock arrivals
    read_spef $::env(SPEF)
    read_sdc $sdc_dir/[file tail $::env(SDC)]
    report_checks -path_delay min_max -digits 3 > $out/csl_$corner.paths.rpt
    write_timing_model -library_name csl_$corner -cell_name csl $out/csl_$corner.lib
    puts "views: csl_$corner.lib written from [file tail $::env(SPEF)]"
  }
  sdc {
    # The port budgets' reference registers are picked on the slow corner's parasitics
    read_spef $::env(SPEF)
    read_sdc $::env(SDC)
    set mode [file rootname [file tail $::env(SDC)]]
    write_sdc -digits 4 $out/csl_$mode.sdc
    puts "views: csl_$mode.sdc written"
  }
  default {
    error "views: unknown view '$::env(VIEW)'"
  }
}
