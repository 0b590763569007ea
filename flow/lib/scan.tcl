source flow/lib/flow.tcl
flow::load 3_3_detail_place
source flow/$flow::level/place.tcl

# DFFHQN to SDFH of the same drive and threshold, in place and under the same name:
# SE on the buffered scan enable, SI left open for stitching by location
set block [ord::get_db_block]
set db [ord::get_db]
set scan_net [[$block findBTerm scan_en] getNet]
set sinks [$scan_net getITerms]
if {[llength $sinks] == 1 && [string match BUF* [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
  set scan_net [[[[lindex $sinks 0] getInst] findITerm Y] getNet]
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} continue
  set name [$inst getName]
  set excluded 0
  foreach pattern $flow::scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_net
  $scan_inst setOrient $orient
  $scan_inst setLocation [lindex $location 0] [lindex $location 1]
  $scan_inst setPlacementStatus PLACED
  incr swapped
}

# clock gates from synthesis have SE tied low: in shift they must pass the clock
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq "NULL" || $net eq $scan_net} continue
  set tied 0
  foreach iterm [$net getITerms] {
    if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {$tied} {
    $enable disconnect
    $enable connect $scan_net
    incr gates
  }
}
utl::info FLW 20 "scan: $swapped flops swapped to SDFH, $kept kept, $gates clock gates on scan_en"

# the tie cells that fed only clock gates
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}

# func holds scan_en by case analysis, so repair never buffers it; it still switches in shift
set tree [flow::buffer_tree [$scan_net getName] scan_enable]
utl::info FLW 22 "scan: $tree buffers on [$scan_net getName]"

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
flow::save 3_4_scan
flow::report 3_4_scan
