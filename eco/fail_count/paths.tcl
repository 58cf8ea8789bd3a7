# ============================================================================
# paths.tcl : slack at the STATUS result bits that the ECO changes
# ============================================================================

set corners {WC BC}
foreach lib [lsort -unique [concat $::env(ECO_LIBS_WC) $::env(ECO_LIBS_BC)]] {
  read_liberty $lib
}
read_db $::env(PATHS_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_spef -name routed $::env(PATHS_SPEF)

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

# Result register bits 5 and 12:8, found by name
set endpoints {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_regs\.rdata\[(5|8|9|10|11|12)\]\$} [string map {\\ {}} [$inst getName]]]} {
    lappend endpoints [get_pins [$inst getName]/D]
  }
}
if {[llength $endpoints] != 6} {
  puts "PATHS error: [llength $endpoints] of 6 result bits found"
  exit 1
}

foreach scene $scenes {
  foreach delay {max min} {
    with_output_to_variable text [list report_checks -path_delay $delay -scenes $scene -to $endpoints \
      -format slack_only -digits 2]
    set slack none
    regexp -line {^\S.*\s(-?[0-9]+\.[0-9]+)\s*$} $text line slack
    puts [format "PATHS %-8s %-9s %s %9s ps" $::env(PATHS_LABEL) $scene [expr {$delay eq "max" ? "setup" : "hold "}] $slack]
  }
}

report_checks -path_delay min_max -scenes func_WC -to $endpoints -fields {input_pin slew cap} -digits 2 \
  > $::env(PATHS_OUT)/$::env(PATHS_LABEL).status_paths.rpt
report_checks -path_delay min -scenes func_BC -to $endpoints -digits 2 \
  >> $::env(PATHS_OUT)/$::env(PATHS_LABEL).status_paths.rpt
