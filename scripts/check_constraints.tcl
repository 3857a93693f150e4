# RXLL constraint checks

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
puts "Reading $odb"
read_db $odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set failures {}

# Record every object query that finds nothing
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command unchecked_$command
  proc $command {args} [format {
    set found [unchecked_%1$s {*}$args]
    if {[llength $found] == 0} {
      lappend ::unmatched "%1$s $args"
    }
    return $found
  } $command]
}

# Constraints
# Reset ports are bounded by set_max_delay rather than an input delay, and the
# test inputs are held by case analysis, so neither needs an input delay.
set asynchronous {core_rst_n rx_rst_a_n rx_rst_b_n cfg_rst_n scan_en test_mode}
set mode $::env(CHECK_MODE)
puts "Checking the $mode constraints on the placed design"
read_sdc $::env(RXLL_ROOT)/constraints/rxll_$mode.sdc
foreach query $::unmatched {
  lappend failures "no object matches '$query'"
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in shift mode every
# register behind a gate would read as untimed. Time the gates as enabled for this check.
if {$mode eq "shift"} {
  set gates [unchecked_get_cells -quiet -filter "ref_name =~ ICG*" *]
  if {[llength $gates]} {
    set_case_analysis 0 [unchecked_get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  }
}

# Timing checks: unconstrained endpoints, unclocked registers, loops and missing port delays
estimate_parasitics -placement
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set objects {}
  foreach object [lrange $problem 1 end] {
    if {[lindex [split $object] end] ni $asynchronous} {
      lappend objects $object
    }
  }
  if {[llength $objects]} {
    lappend failures "[lindex $problem 0] ([llength $objects]: [lrange $objects 0 4])"
  }
}
report_worst_slack -max
report_tns

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "check_constraints: [llength $failures] failed"
  exit 1
}
puts "check_constraints: all passed"
