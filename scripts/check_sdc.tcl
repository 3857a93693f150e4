# Hand-off SDC check

set sdc $::env(CHECK_SDC)
set netlist $::env(CHECK_NETLIST)
set nldm $::env(PLATFORM_DIR)/lib/NLDM
set name [file tail $sdc]
set problems {}

# Read the SS cells and the SRAM views
# Message 1212 is the kit's timing groups on output pins of some SIMPLE cells, which
# bear on no constraint, so it is silenced to keep the log readable.
suppress_msg 1212
set libraries [lsort [glob -nocomplain $nldm/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_*.lib*]]
if {[llength $libraries] != 15} {
  puts "check_sdc: $name: found [llength $libraries] of the 15 SS libraries in $nldm"
  puts "check_sdc: $name: FAIL"
  exit 1
}
foreach library [concat $libraries $nldm/fakeram7_64x256.lib $nldm/fakeram7_64x28.lib] {
  read_liberty $library
}
puts "check_sdc: $name: read [llength $libraries] SS libraries and the two SRAM views"

# Link the netlist
read_verilog $netlist
link_design rxll
puts "check_sdc: $name: linked [file tail $netlist], [llength [get_cells *]] instances"

# Refuse procs of the sign-off tool
set sdc_in [open $sdc]
set text [read $sdc_in]
close $sdc_in
set number 0
foreach line [split $text "\n"] {
  incr number
  if {[regexp {^\s*source\M|at_mean_arrival|mean_clock_arrival|clock_arrival::} $line]} {
    lappend problems "line $number needs the sign-off procs: [string range $line 0 80]"
  }
}

# Read the SDC and keep every message
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
if {$failed} {
  lappend problems "read_sdc stopped: $error"
}
foreach line [split $messages "\n"] {
  if {[regexp {^(Warning|Error)} $line]} {
    lappend problems $line
  }
}
puts "check_sdc: $name: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
if {[llength [all_clocks]] == 0} {
  lappend problems "no clock defined"
}

# Check that every endpoint is constrained
# The reset inputs of func carry set_max_delay from the pins instead of an input delay, so the
# missing-input-delay report is left out. Their endpoints are still covered here.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set report [sta::redirect_string_end]
foreach line [split [string trim $report] "\n"] {
  if {[string trim $line] ne ""} {
    lappend problems "check_setup: [string trim $line]"
  }
}

foreach problem [lrange $problems 0 19] {
  puts "check_sdc: $name: $problem"
}
if {[llength $problems]} {
  puts "check_sdc: $name: FAIL ([llength $problems] problem(s))"
  exit 1
}
puts "check_sdc: $name: PASS"
exit 0
