# ============================================================================
# eco.tcl : FAIL_COUNT in STATUS on the routed top of release 1.0
# ============================================================================

read_db $::env(FC_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# ============================================================================
# Objects of the change
# ============================================================================

# Registers by their RTL name, without the mapping suffix after '$'; the
# database escapes the brackets of bit indices.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(u_regs\.(state|select|access_error|rdata)|u_stripe_seq\.u_fail_queue\.free_map)(\[\d+\])?\$} $name]} {
    dict set registers [lindex [split $name {$}] 0] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    puts "ECO-FC error: no register $name"
    exit 1
  }
  return [dict get $::registers $name]
}

# Every register here is a scan flip-flop with QN only, so QN is the
# complement of the RTL's bit.
proc inverted {name} {
  return [[[register $name] findITerm QN] getNet]
}

# held[j] is 1 while more than j reports are held: free_map[15 - j] inverted
for {set j 0} {$j < 16} {incr j} {
  set held($j) [inverted "u_stripe_seq.u_fail_queue.free_map\[[expr {15 - $j}]\]"]
}
set state2_n [inverted {u_regs.state[2]}]
set state1_n [inverted {u_regs.state[1]}]
set state0_n [inverted {u_regs.state[0]}]
set select_n [inverted {u_regs.select[5]}]
set error_n  [inverted u_regs.access_error]

# ============================================================================
# Start state
# ============================================================================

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

set fillers [lsort -unique [lmap inst [$block getInsts] {
  expr {[string match FILLER_* [$inst getName]] ? [[$inst getMaster] getName] : [continue]}
}]]
set filler_count [llength [lsearch -all [dict keys $cells_before] FILLER_*]]

remove_fillers
set_routing_layers -signal M2-$::env(FC_MAX_LAYER) -clock M2-$::env(FC_MAX_LAYER)
global_route -start_incremental

# ============================================================================
# New cells
# ============================================================================

# Each new cell drives a new net of its name with _out added. Inputs are pin
# and net pairs.
set new_cells {}
proc add_cell {master name inputs} {
  set inst [odb::dbInst_create $::block [$::db findMaster ${master}_ASAP7_75t_R] $name]
  set net [odb::dbNet_create $::block ${name}_out]
  [$inst findITerm Y] connect $net
  foreach {pin input} $inputs {
    [$inst findITerm $pin] connect $input
  }
  lappend ::new_cells $inst
  return $net
}

# ---------------------------------------------------------------- fill level
# free(15) also carries count bit 4 half way to the result
for {set j 1} {$j < 16} {incr j 2} {
  set free($j) [add_cell [expr {$j == 15 ? "INVx3" : "INVx1"}] fail_count_free_$j [list A $held($j)]]
}

set pair0 [add_cell AO22x2 fail_count_pair0_0 [list A1 $held(0) A2 $free(1) B1 $held(2) B2 $free(3)]]
set pair1 [add_cell AO22x2 fail_count_pair0_1 [list A1 $held(4) A2 $free(5) B1 $held(6) B2 $free(7)]]
set pair2 [add_cell AO22x2 fail_count_pair0_2 [list A1 $held(8) A2 $free(9) B1 $held(10) B2 $free(11)]]
set pair3 [add_cell AO22x2 fail_count_pair0_3 [list A1 $held(12) A2 $free(13) B1 $held(14) B2 $free(15)]]
set count(0) [add_cell OR4x2 fail_count_0 [list A $pair0 B $pair1 C $pair2 D $pair3]]

set quad0 [add_cell AO22x2 fail_count_pair1_0 [list A1 $held(1) A2 $free(3) B1 $held(5) B2 $free(7)]]
set quad1 [add_cell AO22x2 fail_count_pair1_1 [list A1 $held(9) A2 $free(11) B1 $held(13) B2 $free(15)]]
set count(1) [add_cell OR2x2 fail_count_1 [list A $quad0 B $quad1]]

set terms2 [add_cell AO22x2 fail_count_2_terms [list A1 $held(3) A2 $free(7) B1 $held(11) B2 $free(15)]]
set terms3 [add_cell AND2x4 fail_count_3_terms [list A $held(7) B $free(15)]]
set decode_cells $new_cells

# Bits 2 to 4 take a repeater half way, bits 0 and 1 their last gate
set count(2) [add_cell BUFx4 fail_count_2 [list A $terms2]]
set count(3) [add_cell BUFx4 fail_count_3 [list A $terms3]]
set count(4) [add_cell INVx4 fail_count_4 [list A $free(15)]]

# ---------------------------------------------------------------- STATUS read
set pending [add_cell OR5x1 fail_count_pending [list A $count(0) B $count(1) C $count(2) D $count(3) E $count(4)]]

# A STATUS read is taken in ST_EXECUTE (state 2) with select[5] and no
# access error; the result register's old input stays for every other case.
set execute_a [add_cell AND3x1 fail_count_execute_a [list A $state2_n B $state0_n C $error_n]]
set execute_b [add_cell NOR2x1 fail_count_execute_b [list A $state1_n B $select_n]]
set take [add_cell AND2x2 fail_count_take [list A $execute_a B $execute_b]]
set keep [add_cell INVx1 fail_count_keep [list A $take]]

# Bit 5 is replaced by the pending flag; bits 12:8 were 0 in STATUS, so the
# count is added to what the other registers give there.
proc rewire {bit} {
  set iterm [[register "u_regs.rdata\[$bit\]"] findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  return $old
}

set old [rewire 5]
set result [add_cell AO22x1 fail_count_rdata_5 [list A1 $take A2 $pending B1 $keep B2 $old]]
[[register {u_regs.rdata[5]}] findITerm D] connect $result

for {set bit 8} {$bit <= 12} {incr bit} {
  set old [rewire $bit]
  set result [add_cell AO21x1 fail_count_rdata_$bit [list A1 $take A2 $count([expr {$bit - 8}]) B $old]]
  [[register "u_regs.rdata\[$bit\]"] findITerm D] connect $result
}

global_connect

# ============================================================================
# Placement of the new cells alone
# ============================================================================

# Anchors: the count is decoded beside the free map, and the read select and
# the result multiplexers sit beside the result register, so that only the
# five count bits cross between them, each from a cell of twice the drive or
# more.
proc centre {insts} {
  set xs [lmap inst $insts { lindex [$inst getLocation] 0 }]
  set ys [lmap inst $insts { lindex [$inst getLocation] 1 }]
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
               [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

proc place_at {inst location} {
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

set free_map_cells [lmap j [lsort -integer [array names held]] { register "u_stripe_seq.u_fail_queue.free_map\[$j\]" }]
set result_cells [lmap bit {5 8 9 10 11 12} { register "u_regs.rdata\[$bit\]" }]
lassign [centre $free_map_cells] free_x free_y
lassign [centre $result_cells] result_x result_y
set midway [list [expr {($free_x + $result_x) / 2}] [expr {($free_y + $result_y) / 2}]]
foreach inst $new_cells {
  set name [$inst getName]
  if {$name in {fail_count_0 fail_count_1 fail_count_2 fail_count_3 fail_count_4}} {
    place_at $inst $midway
  } elseif {[lsearch -exact $decode_cells $inst] >= 0} {
    place_at $inst [list $free_x $free_y]
  } elseif {$name eq "fail_count_execute_a"} {
    place_at $inst [centre [list [register {u_regs.state[2]}] [register {u_regs.state[0]}] [register u_regs.access_error]]]
  } elseif {$name eq "fail_count_execute_b"} {
    place_at $inst [centre [list [register {u_regs.state[1]}] [register {u_regs.select[5]}]]]
  } elseif {[regexp {^fail_count_rdata_(\d+)$} $name -> bit]} {
    place_at $inst [centre [list [register "u_regs.rdata\[$bit\]"]]]
  } else {
    place_at $inst [list $result_x $result_y]
  }
}

# Of the free sites within 10 um of each anchor, the one with the fewest M2
# wires of the start layout around it is taken, so that the router moves few
# neighbours aside. The detailed placer, with every start cell locked, then
# only checks the new cells' sites.
set anchors [open $::env(FC_OUT)/anchors.txt w]
foreach inst $new_cells {
  puts $anchors "[$inst getName] [[$inst getMaster] getName] [join [$inst getLocation]]"
}
close $anchors
exec $::env(FC_PYTHON) $::env(FC_SITES) --def $::env(FC_START_DEF) --lefs $::env(FC_LEFS) \
  --cells $::env(FC_OUT)/anchors.txt --radius 10 > $::env(FC_OUT)/sites.txt
set sites [open $::env(FC_OUT)/sites.txt]
foreach line [split [string trim [read $sites]] "\n"] {
  lassign $line name x y orient shapes
  set inst [$block findInst $name]
  $inst setOrient [dict get {N R0 FS MX} $orient]
  $inst setLocation $x $y
}
close $sites

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts [format "ECO-FC cell %-22s %-22s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# ============================================================================
# Routing of the changed nets alone
# ============================================================================

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && \
      [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    puts "ECO-FC moved $name"
    incr moved
  }
}

set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} { continue }
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [pins_of $net]} {
    lappend touched $net
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO-FC added [llength $new_cells] cells, moved $moved, rerouting [llength $touched] nets"

global_route -end_incremental
detailed_route -output_drc $::env(FC_OUT)/route_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement $fillers
global_connect
check_placement
set filler_after [llength [lmap inst [$block getInsts] { expr {[string match FILLER_* [$inst getName]] ? 1 : [continue]} }]]
puts "ECO-FC fillers $filler_count before, $filler_after after"

write_db $::env(FC_RESULT)
