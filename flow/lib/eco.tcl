source flow/lib/flow.tcl
flow::load 5_2_route 1

# cells standing against their row's orientation have their supply pins on the other rail's
# followpins; the floorplan fixed the top's clamps in R0 on flipped rows. They are flipped in
# place, and the nets on their pins are routed again.
set block [ord::get_db_block]
set orients {}
foreach row [$block getRows] {
  dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
}
set mirrored {R0 MX MX R0 MY R180 R180 MY}
set flipped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set y [lindex [$inst getLocation] 1]
  if {![dict exists $orients $y]} continue
  set row [dict get $orients $y]
  set orient [$inst getOrient]
  if {$orient eq $row || $orient eq [dict get {R0 MY MX R180} $row]} continue
  lappend flipped $inst
}
utl::info FLW 70 "[llength $flipped] cells against their row's orientation"

set nets {}
foreach inst $flipped {
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  set before [list [$box xMin] [$box yMin]]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setOrient [dict get $mirrored [$inst getOrient]]
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  set box [$inst getBBox]
  if {[list [$box xMin] [$box yMin]] ne $before} {
    utl::error FLW 72 "[$inst getName] moved when flipped"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
check_placement -verbose

if {[llength $flipped] > 0} {
  global_route -start_incremental
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $flow::reports/5_3_eco_congestion.rpt
  utl::info FLW 71 "[dict size $nets] nets routed again"
  detailed_route -output_drc $flow::reports/5_3_eco_drc.rpt -verbose 1 -droute_end_iter 64
}

# a level with margins in flow/<level>/eco.tcl also gets a timing round
if {[file exists flow/$flow::level/eco.tcl]} {
  source flow/$flow::level/eco.tcl
  source flow/lib/eco_timing.tcl
}
flow::save 5_3_eco
