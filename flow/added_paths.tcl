# ============================================================================
# added_paths.tcl : paths and nets of a routed level's added cells
# ============================================================================

# Cells whose names match ADDED_PATTERN count as added. The hold buffers and
# setup repeaters that lie on no endpoint's worst path are traced through
# their own output. Any Tcl error stops the session, and flow/added_cells.py
# refuses a table without its closing line.

source [file join [file dirname [info script]] timing parasitics.tcl]

define_corners WC BC
foreach lib $::env(ADDED_LIBS_WC) { read_liberty -corner WC $lib }
foreach lib $::env(ADDED_LIBS_BC) { read_liberty -corner BC $lib }
read_db $::env(ADDED_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner WC $::env(ADDED_SPEF)
read_spef -corner BC $::env(ADDED_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ADDED_SDC)
set_propagated_clock [all_clocks]
check_annotation

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set added_pattern $::env(ADDED_PATTERN)

# ============================================================================
# Pins
# ============================================================================

# Owner of a pin as kind, name and master: a port, or a cell and its pin
proc owner {pin} {
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]] == 1} {
    return [list port $name port]
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property [get_property $cell liberty_cell] name]
  return [list cell $name $master]
}

# The database keeps some names with their brackets escaped
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc pin_location {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    lassign [$bterm getFirstPinLocation] found x y
  } else {
    if {![regexp {^(.*)/([^/]+)$} $name -> cell_name pin_name]} { return "- -" }
    set inst [find_inst $cell_name]
    if {$inst eq "NULL"} { return "- -" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { return "- -" }
    lassign [$iterm getAvgXY] found x y
  }
  return [format "%.1f %.1f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# ============================================================================
# Worst path of each endpoint
# ============================================================================

# Leaf net and clock gate above a register's clock pin, as {net gate}; "-"
# where there is none
proc clock_branch {cell_name} {
  set inst [find_inst $cell_name]
  if {$inst eq "NULL"} { return {- -} }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return {- -} }
  set leaf [[$iterm getNet] getName]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} break
    set gate [$driver getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} { return [list $leaf [$gate getName]] }
    set iterm [$gate findITerm A]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} break
  }
  return [list $leaf -]
}

# One line a path: both ends with their masters and places, slack, the clock
# arrival at the launching register (or the port's delay) and at the
# capturing pin, pessimism removed, the check's own margin (hold or setup
# time), the data arrival and the added cells along the data path, each with
# its delay, and for registers the leaf net and clock gate of their clock
# pins. Times in ps. With several corners loaded, a clock pin's early
# arrival is the BC one and its late arrival the WC one.
# A path end's own methods give seconds, where its properties and points
# give the SDC's ps.
proc path_line {end how delay} {
  lassign [owner [get_property $end startpoint]] start_kind start start_master
  lassign [owner [get_property $end endpoint]] end_kind finish end_master
  set points [get_property $end points]
  set first [get_property [lindex $points 0] arrival]
  set launch $first
  if {$start_kind eq "cell" && [regexp {^(.*)/[^/]+$} $start -> start_cell]} {
    set clock_pin [get_pins -quiet [list $start_cell/CLK $start_cell/clk]]
    if {[llength $clock_pin] == 1} {
      set launch [get_property $clock_pin [expr {$delay eq "min" ? "arrival_min_rise" : "arrival_max_rise"}]]
    }
  }
  set cells {}
  set previous ""
  set previous_arrival 0
  foreach point $points {
    set name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    set inst ""
    regexp {^(.*)/[^/]+$} $name -> inst
    if {$inst ne "" && $inst eq $previous && [regexp $::added_pattern $inst]} {
      lappend cells [format "%s:%.1f" $inst [expr {$arrival - $previous_arrival}]]
    }
    set previous $inst
    set previous_arrival $arrival
  }
  set branches {}
  foreach pin [list $start $finish] kind [list $start_kind $end_kind] {
    set branch {- -}
    if {$kind eq "cell" && [regexp {^(.*)/[^/]+$} $pin -> cell_name]} { set branch [clock_branch $cell_name] }
    lappend branches {*}$branch
  }
  return [join [list $how $start $start_master {*}[pin_location $start] $finish $end_master \
    {*}[pin_location $finish] [format %.1f [get_property $end slack]] [format %.1f $launch] \
    [format %.1f [expr {[$end target_clk_delay] * 1e12}]] [format %.1f [expr {[$end check_crpr] * 1e12}]] \
    [format %.1f [expr {[$end margin] * 1e12}]] [format %.1f [expr {[$end data_arrival_time] * 1e12}]] \
    {*}$branches [expr {$cells eq {} ? "-" : [join $cells ,]}]] "\t"]
}

# $delay is min or max, $corner BC or WC; returns the added cells seen
proc path_table {file delay corner through_pattern} {
  set out [open $file w]
  puts $out [join {how start start_master start_x start_y end end_master end_x end_y slack launch capture \
    crpr margin arrival start_leaf start_gate end_leaf end_gate cells} "\t"]
  set seen {}
  set ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000000 \
              -endpoint_path_count 1 -unique_paths_to_endpoint]
  set endpoints [llength $ends]
  foreach end $ends {
    set line [path_line $end worst $delay]
    puts $out $line
    foreach entry [split [lindex [split $line "\t"] end] ,] {
      dict set seen [lindex [split $entry :] 0] 1
    }
  }

  # Added cells on no endpoint's worst path
  set through 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp $through_pattern $name] || [dict exists $seen $name]} continue
    set output [get_pins -quiet $name/Y]
    if {[llength $output] != 1} continue
    set paths [find_timing_paths -through $output -path_delay $delay -scenes $corner -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $out [join [list untimed - - - - - - - - - - - - - - - - - - $name:0.0] "\t"]
    } else {
      puts $out [path_line [lindex $paths 0] through $delay]
    }
    incr through
  }
  puts $out "# end of table"
  close $out
  puts [format "ADDED %s paths at %s: %d endpoints, %d cells traced on their own" $delay $corner \
          $endpoints $through]
}

path_table $::env(ADDED_OUT)/hold_paths.tsv min BC $::env(ADDED_HOLD)
path_table $::env(ADDED_OUT)/setup_paths.tsv max WC $::env(ADDED_SETUP)

# ============================================================================
# Buffer trees
# ============================================================================

# A repeater is a cell of one input and one output that passes its input on
# (a buffer, an inverter or a delay cell). Its tree reaches back to the first
# driver that is not one, and on to the loads that are not.
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {$direction eq "input" && [$iterm isInputSignal]} { lappend found $iterm }
    if {$direction eq "output" && [$iterm isOutputSignal]} { lappend found $iterm }
  }
  return $found
}

proc term_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc term_xy {term} {
  if {[catch {$term getAvgXY} found]} {
    lassign [$term getFirstPinLocation] ok x y
  } else {
    lassign $found ok x y
  }
  return [list $x $y]
}

# Driver of the tree as kind, name, master and place
proc root_of {inst} {
  for {set depth 0} {$depth < 256} {incr depth} {
    set net [[lindex [signal_iterms $inst input] 0] getNet]
    if {$net eq "NULL"} { return [list open - - [term_xy [lindex [signal_iterms $inst input] 0]]] }
    foreach bterm [$net getBTerms] { return [list port [$bterm getName] port [term_xy $bterm]] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [list open - - [term_xy [lindex [signal_iterms $inst input] 0]]] }
    set next [$driver getInst]
    if {![is_repeater $next]} {
      return [list cell [term_name $driver] [[$next getMaster] getName] [term_xy $driver]]
    }
    set inst $next
  }
  error "buffer chain of more than 256 cells before [$inst getName]"
}

# Repeaters behind this one, the loads that are not repeaters, and the
# places of those loads
proc leaves_of {inst} {
  set found {}
  set places {}
  set repeaters 0
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    incr repeaters
    set net [[lindex [signal_iterms $current output] 0] getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      lappend found "port:[$bterm getName]"
      lappend places [term_xy $bterm]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_repeater $load]} {
        lappend queue $load
      } else {
        lappend found "[[$load getMaster] getName]:[term_name $iterm]"
        lappend places [term_xy $iterm]
      }
    }
  }
  return [list [expr {$repeaters - 1}] $found $places]
}

# The span is the half perimeter of the box around the driver and the loads
set out [open $::env(ADDED_OUT)/trees.tsv w]
puts $out [join {cell master x y root_kind root root_master span repeaters_after leaves} "\t"]
set traced 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp $added_pattern $name] || ![is_repeater $inst]} continue
  lassign [$inst getLocation] x y
  lassign [root_of $inst] root_kind root root_master root_place
  lassign [leaves_of $inst] after leaves places
  set xs [lmap place [concat [list $root_place] $places] { lindex $place 0 }]
  set ys [lmap place [concat [list $root_place] $places] { lindex $place 1 }]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  puts $out [join [list $name [[$inst getMaster] getName] [format %.1f [expr {$x / double($dbu)}]] \
    [format %.1f [expr {$y / double($dbu)}]] $root_kind $root $root_master [format %.1f $span] \
    $after [join $leaves " "]] "\t"]
  incr traced
}
puts $out "# end of table"
close $out
puts "ADDED trees: $traced repeaters"
puts "ADDED done"
