# ============================================================================
# flat.tcl : flat timing of the top and its partitions
# ============================================================================

# One corner and one mode a session. flat_summary.py reads result.txt, and
# a session stopped by an error leaves it without its last line.

set out    $::env(FLAT_OUT)
set paths  $::env(FLAT_PATHS)
set result [open $out/result.txt w]

proc result {key args} {
  puts $::result [join [concat $key $args] " "]
  puts "FLAT $key [join $args " "]"
}

result stage  $::env(FLAT_STAGE)
result corner $::env(FLAT_CORNER)
result mode   $::env(FLAT_MODE)
result clocks $::env(FLAT_CLOCKS)

# ============================================================================
# Design
# ============================================================================

foreach lib $::env(FLAT_LIBS) { read_liberty $lib }

# Each partition netlist is read once and serves every copy
read_verilog $::env(FLAT_TOP_NETLIST)
set netlists {}
foreach {instance netlist spef} $::env(FLAT_BLOCKS) {
  if {$netlist ni $netlists} {
    read_verilog $netlist
    lappend netlists $netlist
  }
}
link_design $::env(FLAT_TOP)

read_spef $::env(FLAT_TOP_SPEF)
set boundary {}
foreach {instance netlist spef} $::env(FLAT_BLOCKS) {
  if {[llength [get_cells $instance]] != 1} {
    error "no partition instance $instance in $::env(FLAT_TOP)"
  }
  read_spef -path $instance $spef
  set boundary [concat $boundary [get_pins $instance/*]]
}
source [file join [file dirname [info script]] parasitics.tcl]
check_annotation

# Fillers and taps have no timing model and are read as empty boxes
set timed_cells 0
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0"] {
  if {[get_property $cell liberty_cell] ni {"" NULL}} { incr timed_cells }
}
result cells $timed_cells

# ============================================================================
# Constraints
# ============================================================================

set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# The top's SDC times the partitions by their views, so the typical-view
# derate that the partitions' own SDCs put on the macros is set here.
lassign $::env(FLAT_MACRO_DERATE) early late
set macro_cells [get_lib_cells */$::env(FLAT_MACRO_MASTERS)]
set_timing_derate -early -cell_delay $early $macro_cells
set_timing_derate -late  -cell_delay $late  $macro_cells

# Pessimism of the shared clock path is removed
set sta_crpr_enabled 1
result crpr [sta::crpr_enabled]

# ============================================================================
# Setup and hold
# ============================================================================

proc failing {delay} {
  set count 0
  foreach end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    if {[get_property $end slack] < 0} { incr count }
  }
  return $count
}

foreach {check delay} {setup max hold min} {
  result ${check}_wns [format %.2f [worst_slack -$delay]]
  result ${check}_tns [format %.2f [total_negative_slack -$delay]]
  result ${check}_failing [failing $delay]
  report_checks -path_delay $delay -group_path_count $paths -endpoint_path_count 1 -format end \
    > $out/${check}_ends.rpt
  report_checks -path_delay $delay -group_path_count 3 -format full_clock -fields {slew cap fanout} \
    -digits 1 > $out/${check}_paths.rpt
}

# ============================================================================
# Paths between levels
# ============================================================================

# Every path through a partition pin, worst first
if {[llength $boundary] == 0} {
  error "the partitions have no pins"
}
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -through $boundary -path_delay $delay -group_path_count 1000000 \
              -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "no $check path crosses a partition pin"
  }
  set late_ends 0
  foreach end $ends {
    if {[get_property $end slack] < 0} { incr late_ends }
  }
  result crossing_${check}_wns [format %.2f [get_property [lindex $ends 0] slack]]
  result crossing_${check}_endpoints [llength $ends]
  result crossing_${check}_failing $late_ends
  report_checks -through $boundary -path_delay $delay -group_path_count $paths -endpoint_path_count 1 \
    -format end > $out/crossing_${check}_ends.rpt
  report_checks -through $boundary -path_delay $delay -group_path_count 3 -format full_clock \
    -digits 1 > $out/crossing_${check}_paths.rpt
}

# ============================================================================
# Inputs that the mode leaves free
# ============================================================================

# Each must reach a register on a timed path; an input held by case analysis
# or left without a budget has none, and stops the session.
foreach port $::env(FLAT_FREE_INPUTS) {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1000 \
                -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      error "no timed $check path from $port in mode $::env(FLAT_MODE)"
    }
    set end [lindex $ends 0]
    result free_input $port $check [format %.2f [get_property $end slack]] \
      [get_full_name [get_property $end endpoint]]
  }
  report_checks -from [get_ports $port] -path_delay min_max -format full_clock -digits 1 \
    >> $out/free_inputs.rpt
}

# ============================================================================
# Clock insertion
# ============================================================================

proc level_of {name} {
  foreach {instance netlist spef} $::env(FLAT_BLOCKS) {
    if {[string match $instance/* $name]} { return $instance }
  }
  return top
}

# Flip-flop and macro clock pins, without the clock gates. Spare flip-flops
# have their clocks tied low and are no sinks.
set sinks {}
set spare_flops 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_property $pin instance]
  if {[get_property $cell is_clock_gate]} continue
  if {[llength [get_property $pin clocks]] == 0 && [regexp {(^|/)spare_[0-9]+_[a-z0-9]+$} [get_full_name $cell]]} {
    incr spare_flops
    continue
  }
  set kind [expr {[string match $::env(FLAT_MACRO_MASTERS) [get_property $cell ref_name]] ? "macro" : "flop"}]
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  lappend sinks [list $pin "[level_of [get_full_name $pin]] $kind $clock"]
}
if {[llength $sinks] == 0} {
  error "no flip-flop or macro clock pin found"
}
result spare_flops_unclocked $spare_flops

set latency [open $out/latency.rpt w]
if {!$propagated} {
  # The timer takes every pin of an ideal clock at 0 ps. The counts still
  # show which pins a built tree will have to reach.
  puts $latency "Clocks are ideal: every flip-flop and macro clock pin is timed at 0 ps."
  foreach sink $sinks {
    lassign $sink pin key
    dict incr count $key
  }
  dict for {key value} $count {
    result latency {*}$key $value ideal
    puts $latency [format "%-8s %-6s %-5s %6d pins" {*}$key $value]
  }
  result insertion_max ideal
} else {
  puts $latency [format "%-8s %-6s %-5s %9s %9s  %s" Level Kind Clock Early Late Pin]
  set most 0
  foreach sink $sinks {
    lassign $sink pin key
    set early_time [get_property $pin arrival_min_rise]
    set late_time  [get_property $pin arrival_max_rise]
    puts $latency [format "%-8s %-6s %-5s %9.1f %9.1f  %s" {*}$key $early_time $late_time [get_full_name $pin]]
    dict lappend early_times $key $early_time
    dict lappend late_times $key $late_time
    set most [expr {max($most, $late_time)}]
  }
  dict for {key values} $late_times {
    set least [tcl::mathfunc::min {*}[dict get $early_times $key]]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    result latency {*}$key [llength $values] [format "%.1f %.1f %.1f" $least $mean [tcl::mathfunc::max {*}$values]]
  }
  result insertion_max [format %.1f $most]
}
close $latency

# ============================================================================
# Skew between launch and capture
# ============================================================================

# Uncertainty is taken off and the clock gates' enable checks are turned
# off, so that the skew holds the trees alone and counts only flip-flop
# and macro pairs joined by a path.
if {!$propagated} {
  result skew_setup ideal
  result skew_hold ideal
  result crossing_skew_setup ideal
  result crossing_skew_hold ideal
} else {
  set_clock_uncertainty 0 [all_clocks]
  foreach gate [get_cells -hierarchical -filter "is_clock_gate == 1"] {
    set clock_pin ""
    set enables {}
    foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
      if {[get_property [get_property $pin liberty_port] is_clock]} {
        set clock_pin [get_property $pin name]
      } else {
        lappend enables [get_property $pin name]
      }
    }
    foreach enable $enables { set_disable_timing -from $clock_pin -to $enable $gate }
  }
  report_clock_skew -digits 1 > $out/skew.rpt
  report_clock_skew -hold -digits 1 >> $out/skew.rpt
  result skew_setup [format %.1f [expr {abs([worst_clock_skew -setup])}]]
  result skew_hold  [format %.1f [expr {abs([worst_clock_skew -hold])}]]

  # The same over the register pairs of the paths between levels
  foreach {check delay} {setup max hold min} {
    set most 0
    foreach end [find_timing_paths -through $boundary -path_delay $delay -group_path_count 1000000 \
                   -endpoint_path_count 1] {
      if {[get_property [get_property $end startpoint] is_port]} continue
      set most [expr {max($most, abs([sta::time_sta_ui [$end clk_skew]]))}]
    }
    result crossing_skew_$check [format %.1f $most]
  }
}

result done
close $result
