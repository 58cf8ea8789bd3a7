# ============================================================================
# liberty.tcl : timing view of a level at one corner
# ============================================================================

source [file join [file dirname [info script]] .. timing parasitics.tcl]

foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_db $::env(HANDOFF_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Functional mode on the built tree, without driving cells
set ::clock_tree_built 1
with_output_to_variable text [list read_sdc $::env(HANDOFF_SDC)]
puts -nonewline $text

# A constraint that matched nothing would be missing from the view
set warnings [regexp -all -inline -line {^.*WARNING.*$} $text]
if {[llength $warnings]} {
  error "[llength $warnings] warnings in $::env(HANDOFF_SDC), such as: [lindex $warnings 0]"
}

set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
check_annotation

# The view counts from the level's clock pins; the parent adds its own tree
set design [[ord::get_db_block] getName]
set library ${design}_$::env(HANDOFF_CORNER)
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $library $::env(HANDOFF_LIBERTY)

if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}

puts "HANDOFF written $library"
