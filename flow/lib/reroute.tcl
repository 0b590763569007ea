# shared by the routed database's ECO stages that add cells (flow/lib/net_eco.tcl,
# flow/lib/close_eco.tcl): the list of nets over the slew limit on the extracted wires, buffers on
# the line from a net's driver to its far loads, and the new and changed cells legalized beside
# the rest with only the nets that they touch routed again, kept at the spacing that the wide wires
# of the non-default rules ask (nets::keep_rule_spacing). An incremental route keeps every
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
  # A split that moves an output port behind its buffer leaves the driver's net under the port's
  # name, and the netlist writer then names the port for that net as well: in top_close's first
  # call six bank-response outputs split for slew came out driven by their clamp buffer and by the
  # split buffer at once, each in a loop through itself. The driver's net is renamed, so that each
  # net keeps one driver.
  set name [$net getName]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    regsub -all {[^A-Za-z0-9_]} $name _ stem
    $net rename ${prefix}_${stem}_net_0
    utl::info FLW 137 "$name: the port moved behind the split, its driver's net renamed ${prefix}_${stem}_net_0"
  }
  set dbu [$block getDbUnitsPerMicron]
  utl::info FLW 119 [format "%s: %.1f ps over %.1f um, %d of %d loads behind %d buffers" $name $slew \
    [expr {$reach / double($dbu)}] [llength $far] [llength $loads] [expr {$segments - 1}]]
}

# A net's routed shapes by layer, each {xl yl xh yh}: its wire's segments (with their extensions)
# and the layer boxes of its vias. The router's patches (RECT entries of the wire) are not read:
# the database's Tcl interface has no iterator that returns them.
proc nets::layer_rects {net} {
  set rects {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $rects }
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        if {$via eq "NULL"} {
          utl::error FLW 140 "[$net getName]: a via of its wire has no definition"
        }
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getType] ne "ROUTING"} continue
          dict lappend rects [$layer getName] \
            [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
      } else {
        dict lappend rects [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $rects
}

# whether a non-default rule sets a wire wider than its layer's default on some layer; the rules
# that keep the default widths (those made by nets::keep_rule_spacing) need only the kit's least
# spacing from a default wire
proc nets::wide_rule {rule} {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL" && [$layer_rule getWidth] > [$layer getWidth]} { return 1 }
  }
  return 0
}

# The detailed router keeps a new wire only at the default spacing from a wire of a net with a
# non-default rule that it does not route again: in top_close's first call two rerouted wires ran
# 0.032 um from the clock trunk's 0.16 um wires on M6, where the kit's spacing table asks 0.072 um
# of a wire over 0.033 um wide (sign-off's routing check, 2 places; the router reported none), and
# in top_nets the net ECO stage left three such wires. Each shape of the named nets is measured
# against each shape of every net with a wide non-default rule on the same layer: the gap (the corner
# distance where the two do not face each other) must be at least the layer's spacing for the
# wider of the two shapes and their parallel run, and at least the rule's own spacing on that
# layer. Returns a dict: net name -> list of misses, each {other layer gap required x y} in um;
# the block is the design's unless named.
proc nets::wide_spacing_misses {names {block ""}} {
  if {$block eq ""} { set block [ord::get_db_block] }
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {10 * $dbu}]
  # every shape of a rule net, binned by layer and 10 um square
  set rule_rects {}
  set reach {}
  set rule_spacing {}
  set rule_nets 0
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || ![nets::wide_rule $rule]} continue
    incr rule_nets
    dict for {layer_name rects} [nets::layer_rects $net] {
      set layer [$tech findLayer $layer_name]
      set layer_rule [$rule getLayerRule $layer]
      set own [expr {$layer_rule eq "NULL" ? 0 : [$layer_rule getSpacing]}]
      dict set rule_spacing [$net getName] $layer_name $own
      foreach rect $rects {
        lassign $rect xl yl xh yh
        set width [expr {min($xh - $xl, $yh - $yl)}]
        # the farthest that this shape asks any other shape to keep away
        set far [expr {max($own, [$layer getSpacing $width [expr {max($xh - $xl, $yh - $yl)}]])}]
        if {![dict exists $reach $layer_name] || [dict get $reach $layer_name] < $far} {
          dict set reach $layer_name $far
        }
        for {set bx [expr {($xl - $far) / $bin}]} {$bx <= ($xh + $far) / $bin} {incr bx} {
          for {set by [expr {($yl - $far) / $bin}]} {$by <= ($yh + $far) / $bin} {incr by} {
            dict lappend rule_rects $layer_name,$bx,$by [list [$net getName] $xl $yl $xh $yh]
          }
        }
      }
    }
  }
  set misses {}
  if {$rule_nets == 0} { return $misses }
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 141 "net $name to measure is not in the database"
    }
    dict for {layer_name rects} [nets::layer_rects $net] {
      if {![dict exists $reach $layer_name]} continue
      set layer [$tech findLayer $layer_name]
      foreach rect $rects {
        lassign $rect xl yl xh yh
        set seen {}
        for {set bx [expr {$xl / $bin}]} {$bx <= $xh / $bin} {incr bx} {
          for {set by [expr {$yl / $bin}]} {$by <= $yh / $bin} {incr by} {
            if {![dict exists $rule_rects $layer_name,$bx,$by]} continue
            foreach other [dict get $rule_rects $layer_name,$bx,$by] {
              lassign $other other_name oxl oyl oxh oyh
              if {$other_name eq $name || [dict exists $seen $other]} continue
              dict set seen $other 1
              set dx [expr {max(0, max($oxl - $xh, $xl - $oxh))}]
              set dy [expr {max(0, max($oyl - $yh, $yl - $oyh))}]
              # parallel run: the overlap of the two shapes' projections, across the gap
              if {$dx > 0 && $dy == 0} {
                set run [expr {min($yh, $oyh) - max($yl, $oyl)}]
              } elseif {$dy > 0 && $dx == 0} {
                set run [expr {min($xh, $oxh) - max($xl, $oxl)}]
              } else {
                set run 0
              }
              set width [expr {max(min($xh - $xl, $yh - $yl), min($oxh - $oxl, $oyh - $oyl))}]
              set required [expr {max([$layer getSpacing $width [expr {max(0, $run)}]], \
                [dict get $rule_spacing $other_name $layer_name])}]
              set gap [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
              if {$gap >= $required} continue
              dict lappend misses $name [list $other_name $layer_name [expr {$gap / $dbu}] [expr {$required / double($dbu)}] \
                [expr {($xl + $xh) / 2.0 / $dbu}] [expr {($yl + $yh) / 2.0 / $dbu}]]
            }
          }
        }
      }
    }
  }
  return $misses
}

# A rule for nets routed again beside the wide wires: the default widths, with the spacing that
# the misses asked on their layers (0.072 um on M6 at the top), each layer at least its default
# spacing; made once for each stage and round, over every layer that a miss of the stage named. Given only to the nets that came too close: on every
# net routed again (the closing stage's third call on top_start_order) a rule of 0.072 um on M6 and
# M7 sent the split pieces off those layers or round, and setup went from met to -146.1 ps at SS.
# The layers are a dict: layer name -> spacing asked, in um.
proc nets::spacing_rule {name layers} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  if {[$block findNonDefaultRule $name] ne "NULL"} {
    utl::error FLW 142 "a rule named $name is already in the database"
  }
  set widths {}
  set spacings {}
  dict for {layer required} $layers {
    set tech_layer [$tech findLayer $layer]
    lappend widths $layer [expr {[$tech_layer getWidth] / double($dbu)}]
    lappend spacings $layer [expr {max($required, [$tech_layer getSpacing] / double($dbu))}]
  }
  create_ndr -name $name -width $widths -spacing $spacings
  utl::info FLW 138 "rule $name for nets routed again beside wide wires: widths $widths, spacing $spacings um"
  return [$block findNonDefaultRule $name]
}

# After an incremental detailed route: each routed-again net that came closer to a rule net's
# wire than the spacing asks takes the spacing rule and is routed again, at most three times;
# a miss left after that stops the stage.
proc nets::keep_rule_spacing {stage names} {
  set block [ord::get_db_block]
  set asked {}
  for {set round 1} {1} {incr round} {
    set misses [nets::wide_spacing_misses $names]
    set count 0
    dict for {name list} $misses {
      foreach miss $list {
        lassign $miss other layer gap required x y
        if {![dict exists $asked $layer] || [dict get $asked $layer] < $required} {
          dict set asked $layer $required
        }
        utl::info FLW 143 [format "%s: %.3f um from %s on %s at (%.2f, %.2f) um, %.3f um asked" \
          $name $gap $other $layer $x $y $required]
        incr count
      }
    }
    utl::info FLW 144 "$stage: [llength $names] nets routed again, [dict size $misses] of them closer to a rule net's wire than asked ($count places), round $round"
    if {[dict size $misses] == 0} { return }
    if {$round > 3} {
      utl::error FLW 145 "$stage: [dict size $misses] nets still too close to a rule net's wire after three routes with the spacing rule"
    }
    set rule [nets::spacing_rule ${stage}_spacing_$round $asked]
    dict for {name list} $misses {
      set net [$block findNet $name]
      set own [$net getNonDefaultRule]
      if {$own ne "NULL" && [nets::wide_rule $own]} {
        utl::error FLW 146 "$name has a wide rule of its own and came too close to another rule net's wire"
      }
      if {[llength [$net getGuides]] == 0} {
        utl::error FLW 147 "$name has no route guides to be routed again from"
      }
      $net setNonDefaultRule $rule
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    detailed_route -output_drc $flow::reports/${stage}_drc.rpt -verbose 1 -droute_end_iter 64
  }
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

  set rerouted {}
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
      lappend rerouted $name
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
  utl::info FLW 109 "$changed cells new or changed, [llength $rerouted] nets to route again, [expr {[clock seconds] - $start}] s"
  global_route -end_incremental {*}$flow::route_options -congestion_report_file $flow::reports/${stage}_congestion.rpt
  detailed_route -output_drc $flow::reports/${stage}_drc.rpt -verbose 1 -droute_end_iter 64
  nets::keep_rule_spacing $stage $rerouted
  check_antennas -report_file $flow::reports/${stage}_antennas.rpt
  filler_placement $flow::filler_cells
  check_placement -verbose
  return $changed
}
