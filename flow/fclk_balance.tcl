# RXLL forwarded-clock balance of the registers beside the storage
#
# Each elastic buffer's pointers, reset synchronizer and scan-chain ends hang from the branch
# storage_HALF_other (capture_tree.tcl), while the storage flops sit one clock gate further down.
# Sign-off holds registers on port paths within 44 ps of the clock's mean, so this adds delay stages
# at the head of that branch until its registers' mean meets the storage flops' mean at the slow
# corner, as cfg_balance.tcl does for cfg_clk. It needs the SDC read with propagated clocks.

set fclk_stage_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# Slow-corner mean latency in ps of a clock's storage flops and of the other registers
proc fclk_means {clock half} {
  set all [::clock_arrival::latencies {}]
  set storage {}
  set other {}
  dict for {pin corners} [dict get $all $clock] {
    set name [sta::get_full_name $pin]
    set time [sta::time_sta_ui [dict get $corners slow]]
    if {[string match "u_capture_${half}.*" $name]} continue
    if {[string match "u_eb_${half}.entry*" $name]} {
      lappend storage $time
    } else {
      lappend other $time
    }
  }
  if {![llength $storage] || ![llength $other]} {
    error "forwarded balance: $clock has [llength $storage] storage flops and [llength $other] other registers"
  }
  return [list [expr {[tcl::mathop::+ {*}$storage] / [llength $storage]}] \
    [expr {[tcl::mathop::+ {*}$other] / [llength $other]}]]
}

foreach half {a b} {
  set block [ord::get_db_block]
  set clock rx_fclk_$half
  set head [$block findInst storage_${half}_other]
  if {$head eq "NULL"} { error "forwarded balance: no storage_${half}_other" }
  estimate_parasitics -placement
  lassign [fclk_means $clock $half] storage_mean other_mean
  puts [format "forwarded balance %s: storage flops %.1f ps, other registers %.1f ps" $clock $storage_mean $other_mean]
  set stage 0
  set stage_delay 0.0
  while {$storage_mean - $other_mean > $stage_delay / 2} {
    if {$stage >= 8} {
      error "forwarded balance: $clock other registers [format %.1f [expr {$storage_mean - $other_mean}]] ps early after 8 stages"
    }
    incr stage
    # The stage goes between the branch's input net and its head buffer
    set input [[$head findITerm A] getNet]
    set net [odb::dbNet_create $block clknet_storage_${half}_delay_$stage]
    $net setSigType CLOCK
    set inst [odb::dbInst_create $block $fclk_stage_master storage_${half}_delay_$stage]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    [$head findITerm A] disconnect
    [$head findITerm A] connect $net
    lassign [$head getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    estimate_parasitics -placement
    set before $other_mean
    lassign [fclk_means $clock $half] storage_mean other_mean
    set stage_delay [expr {$other_mean - $before}]
    puts [format "forwarded balance %s: %d stages, %.1f ps each, other registers %.1f ps" \
      $clock $stage $stage_delay $other_mean]
    if {$stage_delay < 1.0} { error "forwarded balance: a stage adds [format %.1f $stage_delay] ps" }
  }
  puts [format "forwarded balance %s: %d stages, other registers less storage flops %.1f ps" \
    $clock $stage [expr {$other_mean - $storage_mean}]]
}
