# ============================================================================
# paths.tcl : slack through the FAIL_QUEUE pop and its read register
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

# The pop's loads: those of the ECO's pop net, or at the start those of the
# pop register but its scan successor. The read register exists only after
# the ECO.
set block [ord::get_db_block]
set pop [$block findNet queue_pop_pop_n]
set read [$block findNet queue_pop_read_next]
if {$pop eq "NULL"} {
  foreach inst [$block getInsts] {
    if {[string match {u_regs.fail_pop$*} [string map {\\ {}} [$inst getName]]]} {
      set pop [[$inst findITerm QN] getNet]
    }
  }
}
set pop_pins {}
foreach iterm [$pop getITerms] {
  if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
    lappend pop_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
}
set groups [list pop [list -through $pop_pins]]
if {$read ne "NULL"} {
  foreach iterm [$read getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend groups read [list -to [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    }
  }
}

foreach {group selection} $groups {
  foreach scene $scenes {
    foreach delay {max min} {
      with_output_to_variable text [list report_checks -path_delay $delay -scenes $scene {*}$selection \
        -format slack_only -digits 2]
      set slack none
      regexp -line {^\S.*\s(-?[0-9]+\.[0-9]+)\s*$} $text line slack
      puts [format "PATHS %-7s %-5s %-9s %s %9s ps" $::env(PATHS_LABEL) $group $scene \
        [expr {$delay eq "max" ? "setup" : "hold "}] $slack]
    }
  }
  report_checks -path_delay max -scenes func_WC {*}$selection -fields {input_pin slew cap} -digits 2 \
    >> $::env(PATHS_OUT)/$::env(PATHS_LABEL).$group.rpt
  report_checks -path_delay min -scenes func_BC {*}$selection -fields {input_pin slew cap} -digits 2 \
    >> $::env(PATHS_OUT)/$::env(PATHS_LABEL).$group.rpt
}
