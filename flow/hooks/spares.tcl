# ============================================================================
# spares.tcl : spare-cell clusters after global placement
# ============================================================================

# Each cluster stands at its planned site (flow/spare_plan.py) with its inputs
# on the cluster's own tie cells and its outputs free, for a later change in
# metal alone. Logic cells and ties are dont_touch so that repair neither
# sizes nor removes them; the flip-flops stay free, since the tree builder
# stops at a dont_touch flip-flop. Detailed placement legalizes them, and
# place_repair.tcl fixes them in place.
source $::env(SPARE_PLAN)

set block [ord::get_db_block]
set units [$block getDefUnits]
set row_height 0.27

set index 0
foreach site $spare_sites {
  lassign $site left bottom
  set prefix [format spare_%02d $index]
  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]

  foreach cell $spare_cells {
    lassign $cell kind master_name row offset
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 40 "no cell $master_name for the spare clusters"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    $inst setLocation [expr {round(($left + $offset) * $units)}] [expr {round(($bottom + $row * $row_height) * $units)}]
    $inst setPlacementStatus PLACED

    if {$kind eq "tielo"} {
      [$inst findITerm L] connect $low
    } elseif {$kind eq "tiehi"} {
      [$inst findITerm H] connect $high
    }
    set tied_high [expr {[dict exists $spare_tied_high $kind] ? [dict get $spare_tied_high $kind] : {}}]
    if {[dict exists $spare_inputs $kind]} {
      foreach pin [dict get $spare_inputs $kind] {
        [$inst findITerm $pin] connect [expr {$pin in $tied_high ? $high : $low}]
      }
    }
    if {![string match DFF* $master_name]} {
      $inst setDoNotTouch 1
    }
  }
  incr index
}

global_connect
puts "Spares: $index clusters of [llength $spare_cells] cells"
