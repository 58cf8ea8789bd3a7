# ============================================================================
# checks.tcl : constraints, placement and supply checks of a placed level
# ============================================================================

# Prints CHECK lines that the flow's make rule reads. The session stops at the
# first Tcl error, and a missing PASS line counts as a failure.

foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ============================================================================
# Constraints
# ============================================================================

check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $::env(CHECK_OUT)/setup.rpt
set setup_report [read [open $::env(CHECK_OUT)/setup.rpt]]
puts $setup_report

# A spare flip-flop's clock is tied off (specification, section 8.6), so
# its clock pin is listed as unclocked and is not counted here.
proc tied_spare_clock {pin_name} {
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  if {![regexp {^spare_[0-9]+_dffr?$} $inst_name]} { return 0 }
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { return 0 }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

set unconstrained 0
set spare_clocks 0
set unclocked_count 0
set unclocked_listed 0
set listing 0
foreach line [split $setup_report "\n"] {
  if {[regexp {^Warning: There (?:is|are) ([0-9]+) unclocked register} $line -> count]} {
    incr unclocked_count $count
    set listing 1
  } elseif {[regexp {^Warning: There (is|are) [0-9]+ (unconstrained|unclocked)} $line]} {
    incr unconstrained
    set listing 0
  } elseif {$listing && [regexp {^  (\S+)$} $line -> pin_name]} {
    incr unclocked_listed
    if {[tied_spare_clock $pin_name]} { incr spare_clocks } else { incr unconstrained }
  } else {
    set listing 0
  }
}

# a listing that was not read in full fails
if {$unclocked_listed != $unclocked_count} { incr unconstrained }
puts "CHECK constraints [expr {$unconstrained == 0 ? "PASS" : "FAIL"}] ($spare_clocks tied spare clock pins)"

# ============================================================================
# Placement and macros
# ============================================================================

set placement_report $::env(CHECK_OUT)/placement.rpt
set placement_faults [catch {check_placement -verbose -report_file_name $placement_report} message]
if {$placement_faults} { puts $message }
if {[file exists $placement_report] && [file size $placement_report] > 0} { incr placement_faults }
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
puts "CHECK placement [expr {$placement_faults == 0 && $unplaced == 0 ? "PASS" : "FAIL"}] ($unplaced unplaced)"

# ============================================================================
# Supplies
# ============================================================================

set supply_faults 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(CHECK_OUT)/grid_$net.rpt} message]} {
    puts $message
    incr supply_faults
  }
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
  }
}
puts "CHECK supplies [expr {$supply_faults == 0 && $unconnected == 0 ? "PASS" : "FAIL"}] ($unconnected supply pins open)"

# ============================================================================
# Timing at the slow corner
# ============================================================================

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end \
  > $::env(CHECK_OUT)/setup_ends.rpt
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $::env(CHECK_OUT)/setup_paths.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
puts "CHECK done"
