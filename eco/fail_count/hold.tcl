# ============================================================================
# hold.tcl : hold repair by LVT to RVT swaps on the ECO's routed top
# ============================================================================

# An LVT cell on a short path becomes its RVT twin, which has the same
# footprint and pins, so no cell moves and no wire changes. A swap that
# takes the setup slack below the margin, or below its start, is undone.

set corners {WC BC}
foreach lib [lsort -unique [concat $::env(ECO_LIBS_WC) $::env(ECO_LIBS_BC)]] {
  read_liberty $lib
}
read_db $::env(HOLD_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_spef -name routed $::env(HOLD_SPEF)

set fast_scenes {}
set slow_scenes {}
foreach {mode sdc} $::env(ECO_MODES) {
  read_sdc -mode $mode $sdc
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $::env(ECO_LIBS_$corner) -spef routed
  }
  lappend fast_scenes ${mode}_BC
  lappend slow_scenes ${mode}_WC
  set_mode $mode
  set_propagated_clock [all_clocks]
}

set setup_margin $::env(ECO_SETUP_MARGIN)
set block [ord::get_db_block]
set db [ord::get_db]

# Slacks come in the libraries' unit, ps
proc worst {delay scenes} {
  set ends [find_timing_paths -path_delay $delay -scenes $scenes -sort_by_slack -group_path_count 1 \
              -endpoint_path_count 1]
  if {$ends eq {}} { return 1e9 }
  return [get_property [lindex $ends 0] slack]
}

# Cells of a path's data part that may take their RVT twin, nearest the
# endpoint first
proc candidates {path} {
  set cells {}
  foreach point [lreverse [get_property $path points]] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} { continue }
    set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} { continue }
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $master _ASAP7_75t_R twin]} { continue }
    if {[$::db findMaster $twin] eq "NULL" || $inst in $cells} { continue }
    lappend cells $inst
  }
  return $cells
}

# Each endpoint that flat timing found short of the margin gets one swap, of
# the cell nearest it on its shortest path. An endpoint with no such cell (a
# scan path from one flop to the next, say) is reported and left.
set swapped {}
set tried {}
set setup_before [worst max $slow_scenes]
foreach endpoint $::env(HOLD_ENDPOINTS) {
  set pins [get_pins -quiet $endpoint]
  if {$pins eq {}} {
    puts "HOLD error: no pin $endpoint"
    exit 1
  }
  set path [lindex [find_timing_paths -path_delay min -scenes $fast_scenes -to $pins -sort_by_slack \
                      -endpoint_path_count 1] 0]
  set slack [get_property $path slack]
  set done 0
  foreach inst [candidates $path] {
    if {$inst in $tried} { continue }
    lappend tried $inst
    set master [[$inst getMaster] getName]
    regsub {_ASAP7_75t_L$} $master _ASAP7_75t_R twin
    replace_cell [get_cells [$inst getName]] [get_lib_cells */$twin]
    set setup [worst max $slow_scenes]
    if {$setup < min($setup_before, $setup_margin)} {
      replace_cell [get_cells [$inst getName]] [get_lib_cells */$master]
      puts [format "HOLD undo   %-32s %s: setup %.2f ps" [$inst getName] $twin $setup]
      continue
    }
    lappend swapped [$inst getName]
    puts [format "HOLD swap   %-32s %s -> %s for %s (top alone %.2f ps, now %.2f ps)" [$inst getName] \
      $master $twin $endpoint $slack [get_property [lindex [find_timing_paths -path_delay min -scenes $fast_scenes \
      -to $pins -sort_by_slack -endpoint_path_count 1] 0] slack]]
    set done 1
    break
  }
  if {!$done} {
    puts [format "HOLD left   %s (top alone %.2f ps): no cell to swap" $endpoint $slack]
  }
}

puts [format "HOLD result %d swaps, hold %.2f ps at FF, setup %.2f ps at SS" [llength $swapped] \
  [worst min $fast_scenes] [worst max $slow_scenes]]
if {$swapped ne {}} {
  write_db $::env(HOLD_RESULT)
}
