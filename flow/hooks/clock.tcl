# ============================================================================
# clock.tcl : clock tree helpers shared by the tree and report steps
# ============================================================================

namespace eval clock {}

# ============================================================================
# Latency
# ============================================================================

# Late arrival of the rising edge at each register clock pin in one corner,
# flip-flops and macros apart. Clock gates are neither and are left out.
proc clock::latencies {clock corner kind} {
  set found {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set master [get_property [get_property [$pin instance] liberty_cell] name]
    set standard [string match *_ASAP7_75t_* $master]
    set flop [regexp {^(SDFH|DFF)} $master]
    if {$kind eq "flops" && !$flop} continue
    if {$kind eq "macros" && $standard} continue
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      dict set found [get_full_name $pin] $late
    }
  }
  return $found
}

proc clock::summary {latencies} {
  set values [dict values $latencies]
  if {[llength $values] == 0} { return {0 0 0 0} }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc clock::report {clock corner} {
  lassign [summary [latencies $clock $corner flops]] count mean least most
  puts [format "CLOCK %s flops %d mean %.1f min %.1f max %.1f spread %.1f ps (late, %s)" \
          $clock $count $mean $least $most [expr {$most - $least}] $corner]
  lassign [summary [latencies $clock $corner macros]] count macro_mean macro_least macro_most
  if {$count > 0} {
    puts [format "CLOCK %s macros %d mean %.1f min %.1f max %.1f ps (late, %s)" \
            $clock $count $macro_mean $macro_least $macro_most $corner]
  }
  return $mean
}

# ============================================================================
# Padding
# ============================================================================

# Buffers between the clock port and the root of the tree until the mean
# flip-flop latency reaches the target. Each step tries every padding cell
# and keeps the one that lands nearest the target, since one buffer can add
# anything from 8 to 25 ps with the wire behind it. The buffers are kept by
# dont_touch once trimmed, since repair would otherwise take them out again.
proc clock::pad_root {clock corner target tolerance cells} {
  set block [ord::get_db_block]
  set port [$block findBTerm $clock]
  set dbu [$block getDbUnitsPerMicron]
  set mean [report $clock $corner]
  set added 0
  set buffers {}
  while {$mean < $target - $tolerance / 2.0} {
    if {$added >= 16} {
      utl::error FLW 41 "$clock still $mean ps after $added padding buffers, under the target of $target ps"
    }
    lassign [$port getFirstPinLocation] found x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set best ""
    foreach cell $cells {
      begin_trial
      insert_buffer -net [[$port getNet] getName] -buffer_cell $cell -location $location \
        -buffer_name ${clock}_pad -net_name ${clock}_pad
      estimate_parasitics -placement
      set trial [summary [latencies $clock $corner flops]]
      end_trial -undo
      set miss [expr {abs([lindex $trial 1] - $target)}]
      if {$best eq "" || $miss < $best_miss} {
        set best $cell
        set best_miss $miss
      }
    }
    if {$best_miss >= abs($mean - $target)} break
    # A buffer that lands no nearer than half the tolerance only trades a
    # shortfall for an excess, which repair then widens (the channel's tree
    # went from 232.5 to 251.0 and then 253.3 ps against 242 +- 10), so it is
    # added only while the tree is outside the tolerance.
    if {$best_miss > $tolerance / 2.0 && abs($mean - $target) <= $tolerance} break
    set buffer [insert_buffer -net [[$port getNet] getName] -buffer_cell $best -location $location \
                  -buffer_name ${clock}_pad -net_name ${clock}_pad]
    lappend buffers $buffer
    incr added
    estimate_parasitics -placement
    set mean [report $clock $corner]
  }
  if {$added > 0} {
    trim $buffers $target $cells [list clock::mean_of $clock $corner]
    set mean [report $clock $corner]
  }
  puts "Clock: $added padding buffers on $clock"
  return $mean
}

proc clock::mean_of {clock corner} {
  lindex [summary [latencies $clock $corner flops]] 1
}

# Final trim of the padding: each buffer takes the size or threshold voltage
# that brings the measure nearest the target, for steps finer than a buffer,
# and is then kept by dont_touch.
proc clock::trim {buffers target cells measure} {
  foreach buffer $buffers {
    if {[catch {$buffer getName} name]} { set name [get_full_name $buffer] }
    set inst [[ord::get_db_block] findInst $name]
    set best [[$inst getMaster] getName]
    set best_miss [expr {abs([{*}$measure] - $target)}]
    foreach cell $cells {
      if {$cell eq $best} continue
      begin_trial
      $inst swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set miss [expr {abs([{*}$measure] - $target)}]
      end_trial -undo
      if {$miss < $best_miss} {
        set best $cell
        set best_miss $miss
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    estimate_parasitics -placement
    set_dont_touch $buffer
  }
}

# Late arrival of the rising edge at one pin
proc clock::arrival {clock corner pin} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    utl::error FLW 43 "no arrival of $clock at [get_full_name $pin]"
  }
  return $late
}

# Partition instances and the clock pin target of each, as {instance target}:
# the level's register target less the partition's own mean latency.
proc clock::partition_pins {clock target latencies} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $latencies $master]} continue
    lappend found [list [$inst getName] [expr {$target - [dict get $latencies $master]}]]
  }
  return $found
}

# Buffers in front of one partition clock pin until it arrives at its
# target, chosen as in pad_root.
proc clock::pad_pin {clock corner inst_name target tolerance cells} {
  set pin [get_pins $inst_name/$clock]
  set name [get_full_name $pin]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $clock]
  set arrival [arrival $clock $corner $pin]
  set added 0
  set buffers {}
  while {$arrival < $target - $tolerance / 2.0 && $added < 16} {
    # A buffer adds 12 to 24 ps, so it is also tried partway back towards
    # the net's driver, where the wire behind it is shorter, for finer steps.
    set at_pin [lmap value [lrange [$iterm getAvgXY] 1 2] { expr {$value / double($dbu)} }]
    set at_driver $at_pin
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set at_driver [lmap value [lrange [$other getAvgXY] 1 2] { expr {$value / double($dbu)} }]
      }
    }
    set best ""
    foreach share {0.0 0.3 0.6} {
      set location [list [expr {[lindex $at_pin 0] + $share * ([lindex $at_driver 0] - [lindex $at_pin 0])}] \
                         [expr {[lindex $at_pin 1] + $share * ([lindex $at_driver 1] - [lindex $at_pin 1])}]]
      foreach cell $cells {
        begin_trial
        insert_buffer -load_pins $pin -buffer_cell $cell -location $location \
          -buffer_name ${clock}_align -net_name ${clock}_align
        estimate_parasitics -placement
        set trial [arrival $clock $corner $pin]
        end_trial -undo
        set miss [expr {abs($trial - $target)}]
        if {$best eq "" || $miss < $best_miss} {
          set best $cell
          set best_miss $miss
          set best_location $location
        }
      }
    }
    if {$best_miss >= abs($arrival - $target)} break
    # As at the root: no buffer that only trades a shortfall for an excess
    if {$best_miss > $tolerance / 2.0 && abs($arrival - $target) <= $tolerance} break
    set buffer [insert_buffer -load_pins $pin -buffer_cell $best -location $best_location \
                  -buffer_name ${clock}_align -net_name ${clock}_align]
    lappend buffers $buffer
    incr added
    estimate_parasitics -placement
    set arrival [arrival $clock $corner $pin]
  }
  if {$added > 0} {
    trim $buffers $target $cells [list clock::arrival $clock $corner $pin]
    set arrival [arrival $clock $corner $pin]
  }
  puts [format "CLOCK %s pin %s arrival %.1f target %.1f ps, %d buffers" $clock $name $arrival $target $added]
  return $arrival
}
