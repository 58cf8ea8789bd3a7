# ============================================================================
# sdc.tcl : one mode's constraints, written out by the timer
# ============================================================================

source [file join [file dirname [info script]] .. timing parasitics.tcl]

set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) { read_liberty -corner $corner $lib }
}
read_db $::env(HANDOFF_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}
check_annotation

# The port budgets take as reference the register nearest the mean clock
# arrival at every corner, so the tree must be built and extracted first.
set ::clock_tree_built 1
with_output_to_variable text [list read_sdc $::env(HANDOFF_SDC)]
puts -nonewline $text

# The writer leaves out what matched nothing, so such a constraint stops here
set warnings [regexp -all -inline -line {^.*WARNING.*$} $text]
if {[llength $warnings]} {
  error "[llength $warnings] warnings in $::env(HANDOFF_SDC), such as: [lindex $warnings 0]"
}

set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(HANDOFF_SDC_OUT)

# The writer names the first corner's library in every set_driving_cell,
# which a session of another corner does not hold. The name is dropped, so
# that the file serves every corner.
set file [open $::env(HANDOFF_SDC_OUT)]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set file [open $::env(HANDOFF_SDC_OUT) w]
puts -nonewline $file $text
close $file

puts "HANDOFF written $::env(HANDOFF_SDC_OUT)"
