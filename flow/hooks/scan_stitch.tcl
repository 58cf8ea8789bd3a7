# ============================================================================
# scan_stitch.tcl : scan chains stitched by clock gate and location
# ============================================================================

# Runs after global placement. The chain ports are the scan_in bits that
# drive nothing and the scan_out bits that only a tie cell drives, so at the
# top the partitions' chains, which pass through, are left alone. Flip-flops
# are grouped by the clock port that reaches them, so no chain crosses a
# clock domain, and each domain's chains are cut from it in vertical strips.
# A chain runs down the west half of its strip and back up the east half, so
# both of its ends lie near the pins on the north edge.

set block [ord::get_db_block]
set max_length $::env(SCAN_MAX_LENGTH)
set hard_length $::env(SCAN_LIMIT_LENGTH)

proc bit_of {name} {
  regexp {\[([0-9]+)\]$} $name -> bit
  return $bit
}

proc is_tie {inst} {
  string match TIE* [[$inst getMaster] getName]
}

# ============================================================================
# Chain ports
# ============================================================================

set free_inputs {}
set free_outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[string match scan_in* $name]} {
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      dict set free_inputs [bit_of $name] $bterm
    }
  } elseif {[string match scan_out* $name]} {
    set driven 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {![is_tie [$iterm getInst]]} { set driven 1 }
      }
    }
    if {!$driven} { dict set free_outputs [bit_of $name] $bterm }
  }
}
set chain_bits [lsort -integer [dict keys $free_inputs]]
if {$chain_bits ne [lsort -integer [dict keys $free_outputs]] || $chain_bits eq {}} {
  utl::error FLW 20 "scan_in bits $chain_bits and scan_out bits [lsort -integer [dict keys $free_outputs]] do not pair"
}

# ============================================================================
# Flip-flops by clock domain
# ============================================================================

# Follows a clock pin back through buffers, inverters and clock gates to a port
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

# The clock gate in front of a flip-flop, or its clock net where none is
proc clock_gate {iterm} {
  set net [$iterm getNet]
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal] && [string match ICG* [[[$candidate getInst] getMaster] getName]]} {
      return [[$candidate getInst] getName]
    }
  }
  return [$net getName]
}

set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    utl::error FLW 21 "no clock port reaches [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst $x $y [clock_gate [$inst findITerm CLK]]]
}

# ============================================================================
# Chains per domain
# ============================================================================

set total 0
dict for {root flops} $domains { incr total [llength $flops] }
set chain_count [llength $chain_bits]
if {[dict size $domains] > $chain_count} {
  utl::error FLW 22 "[dict size $domains] clock domains share $chain_count chains"
}

# One chain for each domain, the rest shared by size
set shares {}
dict for {root flops} $domains { dict set shares $root 1 }
for {set left [expr {$chain_count - [dict size $domains]}]} {$left > 0} {incr left -1} {
  set worst ""
  set worst_load -1
  dict for {root flops} $domains {
    set load [expr {double([llength $flops]) / [dict get $shares $root]}]
    if {$load > $worst_load} { set worst $root; set worst_load $load }
  }
  dict incr shares $worst
}

# Domains take their chains in order of size, the smallest first, so the
# top's APB registers (pclk) always form chain 0, whose ports the SDC times
# against pclk.
set order [lsort -command {apply {{a b} {
  upvar 1 domains domains
  expr {[llength [dict get $domains $a]] - [llength [dict get $domains $b]]}
}}} [dict keys $domains]]

# The flip-flops behind one clock gate stay together in a chain, since
# neighbours behind different gates see the skew between the gates' branches
# on every shift path: 19.5 ps at the fast corner at the top, which hold
# repair met with buffers. Groups follow each other by their mean height,
# and the flip-flops of a group by their own.
proc order_by_gate {flops direction} {
  set groups {}
  foreach entry $flops { dict lappend groups [lindex $entry 3] $entry }
  set keyed {}
  dict for {gate members} $groups {
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $members { lindex $entry 2 }]] / double([llength $members])}]
    lappend keyed [list $mean [lsort -integer -$direction -index 2 $members]]
  }
  set ordered {}
  foreach group [lsort -real -$direction -index 0 $keyed] { lappend ordered {*}[lindex $group 1] }
  return $ordered
}

set chains {}
foreach root $order {
  set flops [dict get $domains $root]
  set strips [dict get $shares $root]
  set by_x [lsort -integer -index 1 $flops]
  set count [llength $by_x]
  for {set s 0} {$s < $strips} {incr s} {
    set first [expr {$s * $count / $strips}]
    set last [expr {($s + 1) * $count / $strips - 1}]
    set strip [lrange $by_x $first $last]
    set half [expr {[llength $strip] / 2}]
    set down [order_by_gate [lrange $strip 0 [expr {$half - 1}]] decreasing]
    set up [order_by_gate [lrange $strip $half end] increasing]
    lappend chains [list $root [lmap entry [concat $down $up] { lindex $entry 0 }]]
  }
}

# ============================================================================
# Stitching
# ============================================================================

proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set port_gate [[ord::get_db] findMaster $::env(SCAN_OUT_GATE)]
set port_buffer [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
set report {}
foreach chain $chains bit $chain_bits {
  lassign $chain root insts
  if {[llength $insts] > $hard_length} {
    utl::error FLW 23 "chain $bit of $root holds [llength $insts] flip-flops, over the limit of $hard_length"
  } elseif {[llength $insts] > $max_length} {
    utl::warn FLW 24 "chain $bit of $root holds [llength $insts] flip-flops, over the planned $max_length"
  }

  # The port drives the chain through a buffer of its own beside the port,
  # kept through repair like the other port buffers, since sign-off wants
  # one at every port and repair had left inverters there.
  set input [dict get $free_inputs $bit]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$input getName]]
    $input connect $net
  }
  set buffer [odb::dbInst_create $block $port_buffer scan_in_buffer_$bit]
  set box [$input getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  $net setDoNotTouch 1
  set net [odb::dbNet_create $block scan_in_buffered_$bit]
  [$buffer findITerm Y] connect $net
  $buffer setDoNotTouch 1
  foreach inst $insts {
    [$inst findITerm SI] connect $net
    set net [output_net $block [$inst findITerm QN]]
  }

  # The RTL ties scan_out low: take the port off the tie, and drop the tie
  # where nothing else reads it.
  set output [dict get $free_outputs $bit]
  set old [$output getNet]
  $output disconnect
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set readers 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} { incr readers }
    }
    if {$readers == 0} {
      foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $old
    }
  }

  # The last QN often feeds logic too, so the port gets a gate of its own
  # beside the last flip-flop, an AND with scan_en: outside shift the port
  # stays 0, as the RTL's tie has it, instead of showing a register that may
  # hold no reset (the four-state check on the final netlists found every
  # scan_out unknown after reset). The gate takes scan_en from the last
  # flip-flop's own SE net, and a buffer beside the port drives it, since
  # sign-off wants one at every port. It is kept through repair like the
  # other port buffers, so repair buffers the wire from the gate to it.
  # Placement buffers its ports before the chains exist, while this one is
  # still tied, and passes over it.
  set last [lindex $insts end]
  set enable [[$last findITerm SE] getNet]
  if {$enable eq "NULL"} {
    utl::error FLW 25 "[$last getName] has no scan enable for the gate of scan_out\[$bit\]"
  }
  set gate [odb::dbInst_create $block $port_gate scan_out_gate_$bit]
  lassign [$last getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $enable
  set gated [odb::dbNet_create $block scan_out_gated_$bit]
  [$gate findITerm Y] connect $gated
  set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$bit]
  set box [$output getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $gated
  set port_net [odb::dbNet_create $block scan_out_port_$bit]
  [$buffer findITerm Y] connect $port_net
  $output connect $port_net
  $buffer setDoNotTouch 1
  $port_net setDoNotTouch 1
  lappend report [format "chain %2d  %-8s %4d flip-flops  %s .. %s" $bit $root [llength $insts] \
    [[lindex $insts 0] getName] [[lindex $insts end] getName]]
}

# Supplies of the new gates and buffers
global_connect

puts "Scan: [llength $chains] chains over $total flip-flops"
foreach line $report { puts "  $line" }
