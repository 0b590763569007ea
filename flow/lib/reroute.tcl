# shared by the routed database's ECO stages that add cells (flow/lib/net_eco.tcl,
# flow/lib/close_eco.tcl): the list of nets over the slew limit on the extracted wires, buffers on
# the line from a net's driver to its far loads, and the new and changed cells legalized beside
# the rest with only the nets that they touch routed again. An incremental route keeps every
# untouched net's wires as they were (top_vt_skew's trial: 34,459 of 64,420 nets kept their
# capacitance exactly and 61,801 within 2%), so what the routed database had closed stays closed.

namespace eval nets {
  # the libraries' limit is 320 ps on every pin and the constraints set none
  variable slew_limit 320.0
  variable split_slew 250.0
  variable split_buffer BUFx8_ASAP7_75t_L
}

# nets with a pin over the slew limit less a margin (in %) on the wires as they are read now, and
# their worst slew; the design's limit is set to the margin's for the report and back to the
# libraries' after it. With no margin ("") the libraries' own limits alone are read, as sign-off
# reads them: a design limit also covers the banks' input pins, whose view sets none.
proc nets::slew_violations {margin} {
  set block [ord::get_db_block]
  if {$margin ne ""} {
    set_max_transition [expr {$nets::slew_limit * (100 - $margin) / 100.0}] [current_design]
  }
  utl::redirectStringBegin
  report_check_types -max_slew -violators -digits 1
  set text [utl::redirectStringEnd]
  set nets {}
  set pins 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \(VIOLATED\)} $line -> name limit slew slack]} continue
    incr pins
    # an instance's pin, or else a port
    set iterm NULL
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && $pin ne ""} {
      set iterm [sta::sta_to_db_pin $pin]
    }
    if {$iterm ne "NULL" && $iterm ne ""} {
      set net [$iterm getNet]
    } else {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        utl::error FLW 115 "slew report line names no pin or port: $line"
      }
      set net [$bterm getNet]
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] < $slew} {
      dict set nets $name $slew
    }
  }
  if {$pins != [sta::max_slew_violation_count]} {
    utl::error FLW 116 "$pins slew violations read from the report, [sta::max_slew_violation_count] counted"
  }
  if {$margin ne ""} {
    set_max_transition $nets::slew_limit [current_design]
  }
  return $nets
}

# the previous stage's database extracted in a session of its own (extraction drops the router's
# patches from the database in memory), then loaded without its fillers, with the placement
# estimate for the nets that the repairs make or change and the extracted wires for the rest; the
# constraints read again after the parasitics, as sign-off reads them
proc nets::load_extracted {stage} {
  set openroad [auto_execok openroad]
  if {$openroad eq ""} {
    utl::error FLW 101 "openroad is not on PATH for the stage's extraction"
  }
  file mkdir $flow::build/logs
  set start [clock seconds]
  set spef $flow::build/${stage}_input.spef
  set ::env(FLOW_EXTRACT_FROM) $::env(FLOW_PREVIOUS)
  set ::env(FLOW_EXTRACT_SPEF) $spef
  set log $flow::build/logs/${stage}_extract.log
  if {[catch {exec {*}$openroad -no_init -no_splash -threads $::env(FLOW_THREADS) -exit flow/lib/extract.tcl > $log 2>@1} message]} {
    utl::error FLW 102 "extraction failed ($message), log in $log"
  }
  utl::info FLW 103 "extraction: [expr {[clock seconds] - $start}] s"

  flow::load $::env(FLOW_PREVIOUS) 1
  # the level's placement settings and procedures, at global level as in every other stage
  uplevel #0 [list source flow/$flow::level/place.tcl]
  remove_fillers
  estimate_parasitics -placement
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
  flow::clock_tree_built
  flow::report ${stage}_before
}

proc nets::pins {net} {
  lsort [concat [lmap iterm [$net getITerms] { $iterm getName }] [lmap bterm [$net getBTerms] { $bterm getName }]]
}

# every cell's master, location and orientation, and every signal net's pins, before the edits
proc nets::snapshot {} {
  variable placed {}
  variable connections {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set connections [$net getName] [nets::pins $net]
  }
}

# whether a net still has the pins that the snapshot saw
proc nets::unchanged {net} {
  variable connections
  expr {[dict exists $connections [$net getName]] && [dict get $connections [$net getName]] eq [nets::pins $net]}
}

proc nets::point {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# buffers on the line from a net's driver to the centroid of its loads beyond the first segment;
# the loads within the first segment stay on the driver. Wire slew grows with the square of the
# length, so k segments for a slew s take k = ceil(sqrt(s / split_slew)), two at least.
proc nets::split_net {net slew {prefix split}} {
  variable split_slew
  variable split_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $split_buffer]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set driver $bterm } else { lappend loads $bterm }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    utl::error FLW 118 "[$net getName]: no driver or no load"
  }
  lassign [nets::point $driver] dx dy
  set reach 0
  foreach load $loads {
    lassign [nets::point $load] x y
    set reach [expr {max($reach, abs($x - $dx) + abs($y - $dy))}]
  }
  set segments [expr {max(2, int(ceil(sqrt($slew / $split_slew))))}]
  set far {}
  set cx 0
  set cy 0
  foreach load $loads {
    lassign [nets::point $load] x y
    if {abs($x - $dx) + abs($y - $dy) > $reach / double($segments)} {
      lappend far $load
      incr cx $x
      incr cy $y
    }
  }
  set cx [expr {$cx / [llength $far]}]
  set cy [expr {$cy / [llength $far]}]
  set from $net
  for {set index 1} {$index < $segments} {incr index} {
    set name [$net getName]
    regsub -all {[^A-Za-z0-9_]} $name _ stem
    set buffer [odb::dbInst_create $block $master ${prefix}_${stem}_$index]
    set next [odb::dbNet_create $block ${prefix}_${stem}_net_$index]
    [$buffer findITerm A] connect $from
    [$buffer findITerm Y] connect $next
    $buffer setLocation [expr {$dx + ($cx - $dx) * $index / $segments}] [expr {$dy + ($cy - $dy) * $index / $segments}]
    $buffer setPlacementStatus PLACED
    set from $next
  }
  foreach load $far {
    $load disconnect
    $load connect $from
  }
  set dbu [$block getDbUnitsPerMicron]
  utl::info FLW 119 [format "%s: %.1f ps over %.1f um, %d of %d loads behind %d buffers" [$net getName] $slew \
    [expr {$reach / double($dbu)}] [llength $far] [llength $loads] [expr {$segments - 1}]]
}

# the new and changed cells legalized with every other cell locked, the wires of each net whose
# pins changed or one of whose cells moved or changed removed, an incremental global route (its
# start called before the edits) and a detailed route; fillers back and the stage saved
proc nets::route_changes {stage start} {
  variable placed
  variable connections
  set block [ord::get_db_block]
  set statuses {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      dict set statuses $name [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    } else {
      incr changed
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} { $inst setPlacementStatus [dict get $statuses $name] }
  }
  check_placement -verbose

  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set touched [expr {![nets::unchanged $net]}]
    foreach iterm [$net getITerms] {
      if {$touched} break
      set inst [$iterm getInst]
      set touched [expr {![dict exists $placed [$inst getName]] \
        || [dict get $placed [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]}]
    }
    if {$touched} {
      incr rerouted
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
  utl::info FLW 109 "$changed cells new or changed, $rerouted nets to route again, [expr {[clock seconds] - $start}] s"
  global_route -end_incremental {*}$flow::route_options -congestion_report_file $flow::reports/${stage}_congestion.rpt
  detailed_route -output_drc $flow::reports/${stage}_drc.rpt -verbose 1 -droute_end_iter 64
  check_antennas -report_file $flow::reports/${stage}_antennas.rpt
  filler_placement $flow::filler_cells
  check_placement -verbose
  return $changed
}
