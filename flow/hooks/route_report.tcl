# ============================================================================
# route_report.tcl : extracted timing and layout figures of a routed level
# ============================================================================

# Prints FIGURE, CLOCK and CHECK lines that the flow's make rule collects.

source [file join [file dirname [info script]] clock.tcl]

define_corners WC BC
foreach lib $::env(REPORT_LIBS_WC) { read_liberty -corner WC $lib }
foreach lib $::env(REPORT_LIBS_BC) { read_liberty -corner BC $lib }
read_db $::env(REPORT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner WC $::env(REPORT_SPEF)
read_spef -corner BC $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

proc figure {name value} {
  puts [format "FIGURE %-22s %s" $name $value]
}

# ============================================================================
# Timing
# ============================================================================

# Worst slack over the path groups of one kind of check in one corner
proc worst {delay corner} {
  with_output_to_variable text [list report_checks -path_delay $delay -scenes $corner -format slack_only -digits 1]
  set slacks [lmap {line slack} [regexp -all -inline -line {^\S.*\s(-?[0-9]+\.[0-9]+)\s*$} $text] { set slack }]
  if {[llength $slacks] == 0} { return none }
  return [tcl::mathfunc::min {*}$slacks]
}

with_output_to_variable setup_text [list report_worst_slack -max -digits 1]
regexp {([-0-9.]+)\s*$} [string trim $setup_text] -> setup_slack
with_output_to_variable tns_text [list report_tns -max -digits 1]
regexp {([-0-9.]+)\s*$} [string trim $tns_text] -> setup_tns
figure setup_wns_ps $setup_slack
figure setup_tns_ps $setup_tns
foreach corner {WC BC} {
  figure setup_wns_ps_$corner [worst max $corner]
  figure hold_wns_ps_$corner [worst min $corner]
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end \
  > $::env(REPORT_OUT)/setup_ends.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end \
  > $::env(REPORT_OUT)/hold_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORT_OUT)/setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_OUT)/electrical.rpt

# ============================================================================
# Clock tree
# ============================================================================

foreach clock [get_clocks] {
  set mean([get_name $clock]) [clock::report [get_name $clock] WC]
}

# The core clock's flip-flops against the level's target
set target $::env(CLOCK_TARGET_PS)
set tolerance $::env(CLOCK_TOLERANCE_PS)
set verdict [expr {abs($mean(clk) - $target) <= $tolerance ? "PASS" : "FAIL"}]
puts [format "CHECK clock_latency %s (mean %.1f ps against %s +- %s)" $verdict $mean(clk) $target $tolerance]

# A partition's registers arrive at its clock pin's arrival plus its own
# mean latency, and that sum is held to the same target.
if {[info exists ::env(CLOCK_PARTITION_LATENCY)]} {
  set misses 0
  foreach entry [clock::partition_pins clk 0 $::env(CLOCK_PARTITION_LATENCY)] {
    lassign $entry inst_name less
    set arrival [clock::arrival clk WC [get_pins $inst_name/clk]]
    set registers [expr {$arrival - $less}]
    if {abs($registers - $target) > $tolerance} { incr misses }
    puts [format "CLOCK clk partition %s pin %.1f + own %.1f = %.1f ps" $inst_name $arrival [expr {-$less}] $registers]
  }
  puts "CHECK partition_alignment [expr {$misses == 0 ? "PASS" : "FAIL"}] ($misses partitions outside $target +- $tolerance)"
}
report_clock_skew -scenes WC -digits 1 > $::env(REPORT_OUT)/skew.rpt
report_clock_latency -scenes WC -digits 1 >> $::env(REPORT_OUT)/skew.rpt

# ============================================================================
# Layout
# ============================================================================

with_output_to_variable area report_design_area
regexp {area ([0-9.]+) um\^2 ([0-9.]+)%} $area -> cell_area utilization
figure cell_area_um2 $cell_area
figure utilization_pct $utilization

set drc 0
if {[file exists $::env(REPORT_DRC)]} {
  set report [open $::env(REPORT_DRC)]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} { incr drc }
  }
  close $report
}
figure router_violations $drc

# Tracks over capacity in the last congestion report of the global route
set overflow none
set log [open $::env(REPORT_GRT_LOG)]
while {[gets $log line] >= 0} {
  if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} { set overflow $total }
}
close $log
figure grt_overflow $overflow

# Tracks over capacity once the repairs on global routes were routed again,
# from the last congestion report of the stage; none written means none over
set overflow 0
if {[file exists $::env(REPORT_GRT_CONGESTION)]} {
  set report [open $::env(REPORT_GRT_CONGESTION)]
  while {[gets $report line] >= 0} {
    if {[regexp {congestion:(\d+)} $line -> tracks]} { incr overflow $tracks }
  }
  close $report
}
figure grt_overflow_repaired $overflow
