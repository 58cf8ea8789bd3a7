# ============================================================================
# eco.tcl : timing and limit repair on the routed database
# ============================================================================

# The routed level is timed in every mode at both corners on its extracted
# wires. Where a check fails, the repair runs, only the new and changed cells
# are legalized, their nets are routed again, and the gaps are filled again.
# With ECO_REPAIR = 0 the script only reports, under ECO_LABEL.

set corners {WC BC}
foreach lib [lsort -unique [concat $::env(ECO_LIBS_WC) $::env(ECO_LIBS_BC)]] {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Port budgets follow the built tree
set ::clock_tree_built 1
read_spef -name routed $::env(ECO_SPEF)

# ============================================================================
# Modes and scenes
# ============================================================================

set scenes {}
foreach {mode sdc} $::env(ECO_MODES) {
  read_sdc -mode $mode $sdc
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $::env(ECO_LIBS_$corner) -spef routed
    lappend scenes ${mode}_$corner
  }
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# Worst slack of one scene, or none where it has no such check
proc worst_slack {delay scene} {
  with_output_to_variable text [list report_checks -path_delay $delay -scenes $scene -format slack_only -digits 2]
  set slacks {}
  foreach {line slack} [regexp -all -inline -line {^\S.*\s(-?[0-9]+\.[0-9]+)\s*$} $text] {
    lappend slacks $slack
  }
  if {$slacks eq {}} { return none }
  return [tcl::mathfunc::min {*}$slacks]
}

# One ECO line per scene and one for the electrical limits; returns the
# failures against the margins by kind
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

proc report_state {stage} {
  set failures [dict create setup 0 hold 0 limits 0]
  foreach scene $::scenes {
    set setup [worst_slack max $scene]
    set hold [worst_slack min $scene]
    if {$setup ne "none" && $setup < $::setup_margin} { dict incr failures setup }
    if {$hold ne "none" && $hold < $::hold_margin} { dict incr failures hold }
    puts [format "ECO %-6s %-9s setup %9s hold %9s ps" $stage $scene $setup $hold]
  }
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  puts [format "ECO %-6s limits    slew %d capacitance %d fanout %d" $stage $slew $capacitance $fanout]
  dict set failures limits [expr {$slew + $capacitance + $fanout}]
  report_checks -path_delay min_max -group_path_count 5 -endpoint_path_count 1 -format end \
    > $::env(ECO_OUT)/$stage.paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(ECO_OUT)/$stage.limits.rpt
  return $failures
}

set failures [report_state $::env(ECO_LABEL)]
set total [tcl::mathop::+ {*}[dict values $failures]]
set block [ord::get_db_block]

if {!$::env(ECO_REPAIR) || $total == 0} {
  puts "ECO repair none ($total failures)"
  if {$::env(ECO_REPAIR)} { write_db $::env(ECO_RESULT) }
  exit
}

# ============================================================================
# Repair
# ============================================================================

# The fillers that the route stage laid, to lay again afterwards
set fillers [lsort -unique [lmap inst [$block getInsts] {
  expr {[string match FILLER_* [$inst getName]] ? [[$inst getMaster] getName] : [continue]}
}]]

# Every cell and net as it stands, to tell the changed ones afterwards
proc pins_of {net} {
  lsort [lmap iterm [$net getITerms] { expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"} }]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { dict set nets_before [$net getName] [pins_of $net] }
}

remove_fillers
set_routing_layers -signal M2-$::env(ECO_MAX_LAYER) -clock M2-$::env(ECO_MAX_LAYER)
global_route -start_incremental

# Each repair runs only for its own kind of failure
if {[dict get $failures limits]} { repair_design }
if {[dict get $failures setup]} { repair_timing -setup -setup_margin $setup_margin }
if {[dict get $failures hold]} { repair_timing -hold -hold_margin $hold_margin }

# Only new, resized and moved cells are legalized; the others stay put
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Nets whose pins changed, or whose cells moved, lose their wires
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set touched [$net getName] $net }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} { continue }
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [pins_of $net]} {
    dict set touched $name $net
  }
}
set rerouted 0
dict for {name net} $touched {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO changed [llength $changed] cells, rerouting $rerouted nets"

global_route -end_incremental
detailed_route -output_drc $::env(ECO_OUT)/route_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $fillers
global_connect
check_placement

write_db $::env(ECO_RESULT)
