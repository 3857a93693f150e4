# RXLL clock arrival and hold slack of one database

set tag $::env(HOLD_GAP_TAG)
set out $::env(HOLD_GAP_OUT)
set_thread_count $::env(HOLD_GAP_THREADS)

# Read both corners' libraries, all three thresholds
# Both corners share one session, as in the flow, because the port budgets pick their reference
# register by its offset from the mean at every corner. A session of one corner picked other
# registers on run9 and put two scan_in paths 6 ps below the ECO's own hold figure.
define_corners SS FF
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach corner {SS FF} {
  puts "hold_gap: reading $corner libraries"
  foreach vt {RVT LVT SLVT} {
    foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                    OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                    SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_$name
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
  read_liberty -corner $corner $lib_dir/fakeram7_64x28.lib
}

# Read the database
puts "hold_gap: reading $::env(HOLD_GAP_ODB)"
read_db $::env(HOLD_GAP_ODB)
set block [ord::get_db_block]

# Constrain as the tree step's repair and the ECO do
# The flow reads its constraints ahead of the parasitics, so the port budgets pick their
# reference registers the same way here.
set ::clock_tree_built 1
source $::env(RXLL_ROOT)/flow/rxll_flow.sdc
set_propagated_clock [all_clocks]

# Take the routed parasitics, or estimate from placement as the tree step does
if {$::env(HOLD_GAP_SPEF) ne ""} {
  puts "hold_gap: reading $::env(HOLD_GAP_SPEF)"
  read_spef -corner SS $::env(HOLD_GAP_SPEF)
  read_spef -corner FF $::env(HOLD_GAP_SPEF)

  # Check that every net with a load was extracted
  # A SPEF cut at a net boundary reads without an error and leaves the rest of the nets without
  # wires. Drivers of unloaded nets (clkload cells, unused SRAM outputs) are never annotated.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set bare {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    set port [get_ports -quiet $name]
    if {$pin ne ""} {
      set net [[sta::sta_to_db_pin $pin] getNet]
    } elseif {$port ne ""} {
      set net [[sta::sta_to_db_port $port] getNet]
    } else {
      error "hold_gap: unannotated driver $name is neither a pin nor a port"
    }
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend bare $name }
  }
  if {[llength $bare]} {
    error "hold_gap: [llength $bare] loaded nets have no parasitics in the SPEF, first at [lindex $bare 0]"
  }
  puts "hold_gap: every loaded net is extracted"
} else {
  puts "hold_gap: estimating parasitics from placement with the platform wire RC"
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# Write every register and SRAM clock pin with its arrival at both corners and its leaf net
# The arrival is the midpoint of early and late, which the SDC derates by 5 % each.
set file [open $out/sinks_$tag.csv w]
puts $file "clock,pin,arrival_ss_ps,arrival_ff_ps,net"
set leaf_nets [dict create]
set count 0
dict for {clock pins} [::clock_arrival::latencies {}] {
  dict for {pin corners} $pins {
    if {![dict exists $corners SS] || ![dict exists $corners FF]} {
      error "hold_gap: no arrival at both corners at [sta::get_full_name $pin]"
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set leaf_nets [$net getName] 1
    puts $file [format "%s,%s,%.3f,%.3f,%s" $clock [plain [sta::get_full_name $pin]] \
      [expr {[dict get $corners SS] * 1e12}] [expr {[dict get $corners FF] * 1e12}] [plain [$net getName]]]
    incr count
  }
}
close $file
puts "hold_gap: $count clock pins written to sinks_$tag.csv"
if {!$count} { error "hold_gap: no register clock pin has an arrival" }

# Write every clock net's estimated length and the net that feeds its driver
# An estimated length is the net's wire capacitance over the per-um figure it was estimated with.
# A net on a register clock pin takes the signal figure, as the estimator treats it.
set clock_c [expr {[est::wire_clk_capacitance [sta::cmd_scene]] * 1e9}]
set signal_c [expr {[est::wire_signal_capacitance [sta::cmd_scene]] * 1e9}]
set file [open $out/clock_nets_$tag.csv w]
puts $file "net,leaf,driver,input_net,wire_cap_ff,estimate_um"
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set name [$net getName]
  set leaf [dict exists $leaf_nets $name]
  set driver ""
  set input_net ""
  set output [$net getFirstOutput]
  if {$output ne "NULL"} {
    set inst [$output getInst]
    set driver [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set input_net [[$iterm getNet] getName]
      }
    }
  }
  set sta_net [sta::find_net $name]
  set cap ""
  set estimate ""
  if {$::env(HOLD_GAP_SPEF) eq "" && $sta_net ne "NULL" && $sta_net ne ""} {
    set cap [expr {[$sta_net wire_capacitance [sta::cmd_scene] max] * 1e15}]
    set estimate [expr {$cap / ($leaf ? $signal_c : $clock_c)}]
  }
  puts $file [join [list [plain $name] $leaf [plain $driver] [plain $input_net] $cap $estimate] ,]
  incr count
}
close $file
puts "hold_gap: $count clock nets written to clock_nets_$tag.csv"

# Write the worst FF hold path of every endpoint
# Every path end is read before any pin is queried, because a query can start a new search.
set ends [find_timing_paths -path_delay min -corner FF -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 1000]
puts "hold_gap: [llength $ends] hold path ends at FF"
set rows {}
foreach end $ends {
  if {![$end is_check] && ![$end is_output_delay]} continue
  lappend rows [list [$end pin] [expr {[$end slack] * 1e12}] [get_property $end startpoint]]
}
set file [open $out/hold_$tag.csv w]
puts $file "endpoint,master,pin,slack_ps,startpoint"
foreach row $rows {
  lassign $row pin slack start
  set master port
  set pin_name ""
  if {![$pin is_top_level_port]} {
    set master [get_property [$pin instance] ref_name]
    set pin_name [get_property $pin lib_pin_name]
  }
  puts $file [format "%s,%s,%s,%.3f,%s" [plain [get_full_name $pin]] $master $pin_name $slack \
    [plain [get_full_name $start]]]
}
close $file
puts "hold_gap: [llength $rows] hold endpoints written to hold_$tag.csv"
if {![llength $rows]} { error "hold_gap: no hold endpoint" }
puts "hold_gap: $tag done"
