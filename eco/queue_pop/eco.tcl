# ============================================================================
# eco.tcl : FAIL_QUEUE pop by spare cells on the routed top
# ============================================================================

read_db $::env(QP_ODB)
set block [ord::get_db_block]

# ============================================================================
# Objects of the change
# ============================================================================

# Registers by their RTL name, without the mapping suffix after '$'; the
# database escapes the brackets of bit indices.
proc register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[lindex [split [string map {\\ {}} [$inst getName]] {$}] 0] eq $name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    puts "QP error: [llength $found] registers named $name"
    exit 1
  }
  return [lindex $found 0]
}

proc output_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    puts "QP error: [$inst getName]/$pin drives no net"
    exit 1
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# FAIL_QUEUE is register 8 (offset 0x020). Every register here is a scan
# flip-flop with QN only, so each net below is the complement of its bit.
set select_reg [register {u_regs.select[8]}]
set head_reg   [register {u_stripe_seq.u_fail_queue.head[31]}]
set write_reg  [register u_regs.access_write]
set pop_reg    [register u_regs.fail_pop]
set select_n   [output_net $select_reg QN]
set head_n     [output_net $head_reg QN]
set write_n    [output_net $write_reg QN]
set pop_n      [output_net $pop_reg QN]

# The decode cycle, gated by the reset, loads every select register. Each
# select register's D is an AO32 whose B1 and B2 hold the bit: B2 is the
# common hold term, not decode and not reset. The decode term is the input
# of select[8]'s AO32 driven by a NOR2 of the hold term's decode input and
# the reset.
proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}

set select_logic [driver [[$select_reg findITerm D] getNet]]
if {$select_logic eq "NULL" || ![string match AO32x* [[$select_logic getMaster] getName]]} {
  puts "QP error: the select register's D is not driven by an AO32"
  exit 1
}
set hold [[$select_logic findITerm B2] getNet]
set sharing 0
for {set index 0} {$index < 24} {incr index} {
  set logic [driver [[[register "u_regs.select\[$index\]"] findITerm D] getNet]]
  if {$logic ne "NULL" && [$logic findITerm B2] ne "NULL" && [[$logic findITerm B2] getNet] eq $hold} {
    incr sharing
  }
}
if {$sharing != 24} {
  puts "QP error: [$hold getName] holds $sharing of 24 select registers"
  exit 1
}
set hold_inputs [input_nets [driver $hold]]
set decode NULL
foreach pin {A1 A2 A3} {
  set net [[$select_logic findITerm $pin] getNet]
  set logic [driver $net]
  if {$logic eq "NULL" || ![string match NOR2x* [[$logic getMaster] getName]]} { continue }
  foreach input [input_nets $logic] {
    if {[lsearch -exact $hold_inputs $input] >= 0} { set decode $net }
  }
}
if {$decode eq "NULL"} {
  puts "QP error: no decode term among the select register's A inputs"
  exit 1
}
puts "QP decode net [$decode getName], hold net [$hold getName] of 24 select registers"

# The queue takes the pop at every load of the old pop register but the
# next scan flip-flop's SI, which stays on the old register.
set pop_loads {}
foreach iterm [$pop_n getITerms] {
  if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
    lappend pop_loads $iterm
  }
}
puts "QP pop loads [llength $pop_loads]: [lmap iterm $pop_loads { expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"} }]"
if {[llength $pop_loads] == 0} {
  puts "QP error: the old pop register has no load to move"
  exit 1
}

# ============================================================================
# Spare cluster
# ============================================================================

# The cluster nearest the pins to join, whose four cells are all unused.
proc centre {insts} {
  set xs [lmap inst $insts { lindex [$inst getLocation] 0 }]
  set ys [lmap inst $insts { lindex [$inst getLocation] 1 }]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
  }
  return 1
}

set anchor [centre [list $select_reg $head_reg $write_reg $select_logic {*}[lmap iterm $pop_loads { $iterm getInst }]]]
set best {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_nand2$} [$inst getName] -> cluster]} { continue }
  set cells [dict create]
  foreach kind {nand2 inv1 ao22 nor2 inv4 dff} {
    set cell [$block findInst spare_${cluster}_$kind]
    if {$cell eq "NULL" || ![unused $cell]} { set cells {}; break }
    dict set cells $kind $cell
  }
  if {$cells eq {}} { continue }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]
  if {$best eq {} || $distance < [lindex $best 0]} {
    set best [list $distance $cluster $cells]
  }
}
if {$best eq {}} {
  puts "QP error: no spare cluster with a free NAND2, NOR2, AOI21 and flip-flop"
  exit 1
}
lassign $best distance cluster spares
puts [format "QP cluster spare_%s at %.1f um from the anchor (%.1f %.1f)" $cluster [expr {$distance / 1000.0}] \
  [expr {[lindex $anchor 0] / 1000.0}] [expr {[lindex $anchor 1] / 1000.0}]]

set nand   [dict get $spares nand2]
set invert [dict get $spares inv1]
set or     [dict get $spares ao22]
set nor    [dict get $spares nor2]
set drive  [dict get $spares inv4]
set flop   [dict get $spares dff]
set tie_high [$block findNet spare_${cluster}_high]
if {$tie_high eq "NULL"} {
  puts "QP error: no net spare_${cluster}_high"
  exit 1
}

# The flip-flop joins the clock net of the select register, which it meets
# at the AO22.
set clock [[$select_reg findITerm CLK] getNet]

# ============================================================================
# Start state
# ============================================================================

proc pins_of {net} {
  lsort [lmap iterm [$net getITerms] { expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"} }]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { dict set nets_before [$net getName] [pins_of $net] }
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set_routing_layers -signal M2-$::env(QP_MAX_LAYER) -clock M2-$::env(QP_MAX_LAYER)
global_route -start_incremental

# ============================================================================
# Rewiring
# ============================================================================

proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    puts "QP error: net $name exists"
    exit 1
  }
  return [odb::dbNet_create $::block $name]
}

# The spare logic cells are dont_touch, and are so again once rewired
set used [list $nand $invert $flop $or $nor $drive]
foreach inst $used {
  dict set held $inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
}

# The read register takes the decode term of a read, so that its QN is 0
# in the execute cycle of every read.
set read_and_n [new_net queue_pop_read_and_n]
rewire $nand A $decode
rewire $nand B $write_n
rewire $nand Y $read_and_n
set read_next [new_net queue_pop_read_next]
rewire $invert A $read_and_n
rewire $invert Y $read_next
rewire $flop D $read_next
rewire $flop CLK $clock
set read_n [new_net queue_pop_read_n]
rewire $flop QN $read_n

# pop = read and select and head valid, all three taken as complements from
# QN pins. The AO22, with A2 and B2 tied high, is an OR2 of the read and the
# select. The head valid bit, the latest, meets the NOR2 next to the INVx4
# that drives the pop's complement to the old loads.
set read_select_n [new_net queue_pop_read_select_n]
rewire $or A1 $read_n
rewire $or A2 $tie_high
rewire $or B1 $select_n
rewire $or B2 $tie_high
rewire $or Y $read_select_n
set pop [new_net queue_pop_pop]
rewire $nor A $read_select_n
rewire $nor B $head_n
rewire $nor Y $pop
set pop_next_n [new_net queue_pop_pop_n]
rewire $drive A $pop
rewire $drive Y $pop_next_n
foreach iterm $pop_loads {
  $iterm disconnect
  $iterm connect $pop_next_n
}

set list [open $::env(QP_OUT)/spares_used.txt w]
puts $list [join [lsort [lmap inst $used { $inst getName }]] ,]
close $list
foreach inst $used {
  $inst setDoNotTouch [dict get $held $inst]
  lassign [$inst getLocation] x y
  puts [format "QP cell %-18s %-22s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# ============================================================================
# Routing of the changed nets alone
# ============================================================================

set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} { continue }
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [pins_of $net]} {
    lappend changed $net
  }
}
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts "QP net [$net getName] [llength [$net getITerms]] pins"
}
puts "QP rerouting [llength $changed] nets"

global_route -end_incremental
detailed_route -output_drc $::env(QP_OUT)/route_drc.rpt -droute_end_iter 64 -verbose 1

# No cell may have moved, changed or gone
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || \
      [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    puts "QP changed cell $name"
    incr moved
  }
}
set count [llength [$block getInsts]]
puts "QP cells [dict size $cells_before] before, $count after, $moved changed"
if {$moved || $count != [dict size $cells_before]} {
  exit 1
}

write_db $::env(QP_RESULT)
