# ============================================================================
# read_sdc.tcl : one mode's constraints read back by the timer
# ============================================================================

# Read at the fast corner: a library name of the first corner (SS), which
# the writer takes, would not be found here.
set name $::env(HANDOFF_LEVEL)
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_verilog $::env(HANDOFF_NETLIST)
link_design $name

# The file must stand alone, without the sign-off command's SDC procedures
# or any other file
set file [open $::env(HANDOFF_SDC)]
set lines [split [read $file] "\n"]
close $file
set sources [lsearch -all -inline -regexp $lines {^\s*source\s}]

# An error names only the line, which is quoted with it
set view $::env(HANDOFF_VIEW)
set mode $::env(HANDOFF_MODE)
if {[catch { with_output_to_variable text [list read_sdc $::env(HANDOFF_SDC)] } message]} {
  if {[regexp {, (\d+) } $message -> number]} {
    append message " at: [string range [lindex $lines [expr {$number - 1}]] 0 160]"
  }
  puts "READBACK $view $mode FAIL $message"
  exit 1
}
set warnings [regexp -all -inline -line {^.*WARNING.*$} $text]

# Clocks, and any object that was not found
set warnings [concat $warnings $sources]
set verdict [expr {[llength $warnings] || [llength [all_clocks]] == 0 ? "FAIL" : "PASS"}]
puts [format "READBACK %s %s %s clocks %s%s" $view $mode $verdict \
  [join [lmap clock [all_clocks] { get_name $clock }] ,] \
  [expr {[llength $warnings] ? ", [llength $warnings] warnings, such as: [lindex $warnings 0]" : ""}]]
