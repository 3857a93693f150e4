# RXLL clock arrivals and capture slack

set corner $::env(MEASURE_CORNER)
set out $::env(MEASURE_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Read the corner's libraries, all three thresholds
# The SRAMs have a typical view only, which the SDC derates by 10 %.
puts "measure: reading $corner libraries"
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                  SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram7_64x28.lib

# Read the database and its parasitics
puts "measure: reading $::env(MEASURE_ODB)"
read_db $::env(MEASURE_ODB)
if {$::env(MEASURE_SPEF) ne ""} {
  puts "measure: reading $::env(MEASURE_SPEF)"
  read_spef $::env(MEASURE_SPEF)
} else {
  puts "measure: estimating parasitics from placement"
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

# Constrain against the built tree
set ::clock_tree_built 1
cd $::env(RXLL_ROOT)
source constraints/rxll_func.sdc
set_propagated_clock [all_clocks]

# Count the loads on each clock port, which a built tree keeps small
foreach clock {core_clk cfg_clk rx_fclk_a rx_fclk_b} {
  set net [[[ord::get_db_block] findBTerm $clock] getNet]
  puts "measure: $clock port drives [llength [$net getITerms]] pins"
}

# Arrival of the rising clock at a register pin, midway between early and late
# The SDC derates early and late by 5 % each, so the midpoint is the underated arrival.
proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Write every register and SRAM clock pin with its arrival
set sinks [open $out/sinks_$corner.csv w]
puts $sinks "clock,pin,kind,half,lane,arrival_ps"
foreach clock {core_clk cfg_clk rx_fclk_a rx_fclk_b} {
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set kind register
    set half ""
    set lane ""
    if {[string match fakeram* [get_property $cell ref_name]]} {
      set kind sram
    } elseif {[regexp {^u_capture_([ab])\.lane\[(\d+)\]\.data_q\[\d+\]} $name -> half lane]} {
      set kind capture
    } elseif {[regexp {^u_capture_([ab])\.valid_q} $name -> half]} {
      set kind capture
      set lane valid
    }
    puts $sinks "$clock,[get_full_name $pin],$kind,$half,$lane,[clock_arrival $pin]"
    incr count
  }
  puts "measure: $count clock pins on $clock"
}
close $sinks

# Worst slack from a lane's pins into its capture flops
proc worst_slack {ports pins delay} {
  set worst ""
  foreach end [find_timing_paths -from $ports -to $pins -path_delay $delay -group_path_count 100 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Gather each lane's ports and capture flop inputs
set capture_pins {}
foreach cell [get_cells -hierarchical u_capture_*] {
  set name [get_full_name $cell]
  if {[regexp {^u_capture_([ab])\.lane\[(\d+)\]\.data_q\[\d+\]} $name -> half lane]} {
    dict lappend capture_pins $half,$lane [get_pins -of_objects $cell -filter "lib_pin_name == D"]
  } elseif {[regexp {^u_capture_([ab])\.valid_q} $name -> half]} {
    dict lappend capture_pins $half,valid [get_pins -of_objects $cell -filter "lib_pin_name == D"]
  }
}

# Write the lane slacks
set lanes [open $out/lanes_$corner.csv w]
puts $lanes "half,lane,flops,setup_ps,hold_ps"
foreach half {a b} {
  foreach lane {0 1 2 3 4 5 6 7 8 9 valid} {
    set ports {}
    if {$lane eq "valid"} {
      lappend ports [get_ports phy_${half}_valid]
    } else {
      for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
        lappend ports [get_ports "phy_${half}_data\[$bit\]"]
      }
    }
    set pins [expr {[dict exists $capture_pins $half,$lane] ? [dict get $capture_pins $half,$lane] : {}}]
    set setup ""
    set hold ""
    if {[llength $pins]} {
      set setup [worst_slack $ports $pins max]
      set hold [worst_slack $ports $pins min]
    }
    puts $lanes "$half,$lane,[llength $pins],$setup,$hold"
  }
}
close $lanes
puts "measure: wrote $out/sinks_$corner.csv and $out/lanes_$corner.csv"
