source flow/lib/flow.tcl
flow::load 3_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set port_buffer BUFx2_ASAP7_75t_R
set sync_pattern {*u_*sync*.*}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# clock root of a flop, back through buffers and clock gates to an input port
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [$term getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set cell [[$driver getInst] getMaster]
    if {[string match BUF* [$cell getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match ICG* [$cell getName]]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } else {
      break
    }
  }
  return ""
}

# domains of every flop
set domain {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} continue
  set root [clock_root $inst]
  if {![dict exists $flow::scan_chains $root]} {
    utl::error FLW 40 "[plain_name $inst]: clock not traced to a clock port with chains (reached '$root')"
  }
  dict set domain [$inst getName] $root
}
dict for {clock chains} $flow::scan_chains {
  set sources [lmap pin [get_property [get_clocks $clock] sources] {get_full_name $pin}]
  if {$clock ni $sources} {
    utl::error FLW 41 "$clock: no clock is defined on this port"
  }
}

# a synchronizer's first stage takes its D from a port or from another domain
proc first_stage {inst} {
  global domain
  set own [dict get $domain [$inst getName]]
  set nets [list [[$inst findITerm D] getNet]]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    if {[is_flop $source]} {
      if {[dict get $domain [$source getName]] ne $own} {
        return 1
      }
      continue
    }
    if {[[$source getMaster] isBlock]} continue
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return 0
}

set first_stages {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [string match $sync_pattern [plain_name $inst]]
      && [first_stage $inst]} {
    dict set first_stages [$inst getName] 1
  }
}
utl::info FLW 55 "synchronizer first stages on chains: [llength [dict keys $first_stages]] [lsort [lmap name [dict keys $first_stages] {string map {\\ {}} $name}]]"

# polar coordinates about the scan_out ports of a domain, on the die edge that holds them:
# the angle runs from 0 along the edge one way to pi along it the other way
set die [$block getDieArea]
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc edge_of {points} {
  global die
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]
  set gaps [list south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
  return [list [lindex [lsort -real -stride 2 -index 1 $gaps] 0] $x $y]
}
proc polar {pivot point} {
  global die
  lassign $pivot edge pivot_x pivot_y
  lassign $point x y
  switch $edge {
    south {set along [expr {$x - $pivot_x}]; set depth [expr {$y - [$die yMin]}]}
    north {set along [expr {$pivot_x - $x}]; set depth [expr {[$die yMax] - $y}]}
    west {set along [expr {$pivot_y - $y}]; set depth [expr {$x - [$die xMin]}]}
    east {set along [expr {$y - $pivot_y}]; set depth [expr {[$die xMax] - $x}]}
  }
  return [list [expr {atan2(max(0.0, $depth), $along)}] [expr {hypot($along, $depth)}]]
}

# serpentine of {name angle radius} items in rings outward, starting on the side nearest the
# start angle; the ring width minimises the wire for evenly spread flops
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc serpentine {items start} {
  global row_height
  if {[llength $items] < 2} {
    return $items
  }
  set angles [lsort -real [lmap item $items {lindex $item 1}]]
  set radii [lsort -real [lmap item $items {lindex $item 2}]]
  set inner [lindex $radii 0]
  set area [expr {([lindex $angles end] - [lindex $angles 0]) * ([lindex $radii end] ** 2 - $inner ** 2) / 2}]
  set ring [expr {max($row_height, sqrt(3.0 * $area / [llength $items]))}]
  set ascending [expr {abs($start - [lindex $angles 0]) <= abs($start - [lindex $angles end])}]
  set rings {}
  foreach item $items {
    dict lappend rings [expr {int(([lindex $item 2] - $inner) / $ring)}] $item
  }
  set order {}
  set turn 0
  foreach index [lsort -integer [dict keys $rings]] {
    set direction [expr {($turn % 2 == 0) == $ascending ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -real $direction -index 1 [dict get $rings $index]]
    incr turn
  }
  return $order
}

proc port_point {name} {
  global block
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    utl::error FLW 42 "port $name not found"
  }
  return [centre [$term getBBox]]
}

# sectors of equal count about the domain's scan_out ports, one per chain, taken in the order of
# those ports along the edge; a chain goes out in the half of its sector nearer its scan_in and
# comes back in the other half, so that it starts and ends at the ports
set chain_flops {}
dict for {clock chains} $flow::scan_chains {
  set pivot [edge_of [lmap chain $chains {port_point scan_out\[$chain\]}]]
  set items {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [dict get $domain [$inst getName]] ne $clock} continue
    lappend items [list [$inst getName] {*}[polar $pivot [centre [$inst getBBox]]]]
  }
  set count [llength $chains]
  if {[llength $items] < 2 * $count} {
    utl::error FLW 43 "$clock: [llength $items] scan flops for $count chains"
  }
  set ranked {}
  foreach chain $chains {
    set in [lindex [polar $pivot [port_point scan_in\[$chain\]]] 0]
    set out [lindex [polar $pivot [port_point scan_out\[$chain\]]] 0]
    lappend ranked [list $chain $in $out]
  }
  set ranked [lsort -real -index 2 $ranked]
  set items [lsort -real -index 1 $items]
  set total [llength $items]
  for {set sector 0} {$sector < $count} {incr sector} {
    lassign [lindex $ranked $sector] chain in out
    set members [lrange $items [expr {$sector * $total / $count}] [expr {($sector + 1) * $total / $count - 1}]]
    set half [expr {[llength $members] / 2}]
    set low [lrange $members 0 [expr {$half - 1}]]
    set high [lrange $members $half end]
    set middle [lindex $members $half 1]
    if {$in <= $middle} {
      set outward $low
      set back $high
    } else {
      set outward $high
      set back $low
    }
    set order [concat [serpentine $outward $in] [lreverse [serpentine $back $out]]]
    set order [lmap item $order {$block findInst [lindex $item 0]}]

    # never end on a synchronizer's first stage: the latest flop that is not one goes last
    set last [expr {[llength $order] - 1}]
    set keep $last
    while {$keep >= 0 && [dict exists $first_stages [[lindex $order $keep] getName]]} {
      incr keep -1
    }
    if {$keep < 0} {
      utl::error FLW 44 "chain $chain holds only synchronizer first stages"
    }
    if {$keep != $last} {
      set moved [lindex $order $keep]
      set order [linsert [lreplace $order $keep $keep] end $moved]
      utl::info FLW 45 "chain $chain: [plain_name $moved] moved to the end, after [expr {$last - $keep}] synchronizer first stage(s)"
    }
    dict set chain_flops $chain $order
    dict set chain_clock $chain $clock
  }
}

# the RTL ties scan_out low and leaves scan_in open: those buffers and ties go
proc remove_dangling_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      utl::error FLW 46 "[$net getName] already drives [plain_name $inst]"
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      remove_dangling_input $output
      if {[llength [$output getBTerms]] > 0} {
        utl::error FLW 46 "[$output getName] reaches a port"
      }
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
  }
}

proc remove_constant_driver {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} return
  set inst [$driver getInst]
  set cell [[$inst getMaster] getName]
  if {[string match TIE* $cell]} {
    $driver disconnect
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  } elseif {[string match BUF* $cell]} {
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$input ne "NULL" && [llength [$input getITerms]] <= 1 && [llength [$input getBTerms]] == 0} {
      remove_constant_driver $input
      odb::dbNet_destroy $input
    }
  } else {
    utl::error FLW 47 "[$net getName] is driven by [plain_name $inst] ($cell), not by a constant"
  }
}

# new buffers start at a point inside the core; legalization moves them onto rows
set core [$block getCoreArea]
proc add_buffer {name point} {
  global block db port_buffer core
  set inst [odb::dbInst_create $block [$db findMaster $port_buffer] $name]
  lassign $point x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc distance {from to} {
  lassign [centre [$from getBBox]] from_x from_y
  lassign [centre [$to getBBox]] to_x to_y
  return [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    regsub -all {[^A-Za-z0-9_]} [plain_name $inst] _ base
    set net [odb::dbNet_create $block ${base}_$pin]
    $iterm connect $net
  }
  return $net
}

# a hop longer than hop_limit gets a buffer beside the flop that drives it, so that the
# functional net of that flop carries one pin more and not the long wire
set hop_limit [expr {20 * $dbu}]
set hop_buffers 0
set stitch_buffers {}
set ties_before [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] TIE*]]
dict for {chain order} $chain_flops {
  set in_net [[$block findBTerm scan_in\[$chain\]] getNet]
  set out_net [[$block findBTerm scan_out\[$chain\]] getNet]
  remove_dangling_input $in_net
  remove_constant_driver $out_net

  set previous [add_buffer scan_in_${chain}_buffer [port_point scan_in\[$chain\]]]
  lappend stitch_buffers $previous
  [$previous findITerm A] connect $in_net
  set net [output_net $previous Y]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      utl::error FLW 48 "[plain_name $inst]: SI already connected, flop on two chains"
    }
    if {[is_flop $previous] && [distance $previous $inst] > $hop_limit} {
      set buffer [add_buffer scan_hop_${chain}_$hop_buffers [centre [$previous getBBox]]]
      lappend stitch_buffers $buffer
      [$buffer findITerm A] connect $net
      set net [output_net $buffer Y]
      incr hop_buffers
    }
    $scan_input connect $net
    set net [output_net $inst QN]
    set previous $inst
  }
  set buffer [add_buffer scan_out_${chain}_buffer [port_point scan_out\[$chain\]]]
  lappend stitch_buffers $buffer
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
}
set ties_after [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] TIE*]]

# the SI pin and its wire on every QN cost the port registers their few ps of margin, which
# repair wins back; the stitch buffers are held while it runs
source flow/$flow::level/place.tcl
foreach inst $stitch_buffers {
  $inst setDoNotTouch 1
}
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $flow::setup_margin -max_utilization $flow::max_utilization
foreach inst $stitch_buffers {
  $inst setDoNotTouch 0
}
detailed_placement
check_placement -verbose

# chains as the database now holds them: from each flop's QN (and from the scan_in port)
# through buffers and inverters to exactly one SI pin or the chain's scan_out port
proc next_stage {net chain} {
  set found {}
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending] > 0} {
    lassign [lindex $pending end] net inversions
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach term [$net getBTerms] {
      if {[$term getName] eq "scan_out\[$chain\]"} {
        lappend found [list port $term $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[regexp {^(BUF|INV)} $cell kind]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {$inversions + ($kind eq "INV")}]]
      }
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 52 "chain $chain: [llength $found] scan stages follow net [$net getName]"
  }
  return [lindex $found 0]
}

set placed {}
set traced {}
foreach chain [lsort -integer [dict keys $chain_flops]] {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set flops {}
  set inversions 0
  while {1} {
    lassign [next_stage $net $chain] kind stage path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} break
    if {[dict exists $placed [$stage getName]]} {
      utl::error FLW 48 "[plain_name $stage] is on chains [dict get $placed [$stage getName]] and $chain"
    }
    dict set placed [$stage getName] $chain
    lappend flops $stage
    incr inversions
    set net [[$stage findITerm QN] getNet]
  }
  if {$flops ne [dict get $chain_flops $chain]} {
    utl::error FLW 53 "chain $chain: the stitched order differs from the planned one"
  }
  dict set traced $chain [list $flops $inversions]
}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] eq "NULL" || ![dict exists $placed [$inst getName]]} {
    utl::error FLW 49 "[plain_name $inst]: SI left unconnected"
  }
}
foreach inst $stitch_buffers {
  if {[[$inst getMaster] getName] ne $port_buffer} {
    utl::error FLW 54 "[plain_name $inst] was resized"
  }
}

# chain report; the wire is the manhattan length from port to port through the flops
proc chain_wire {chain flops} {
  global block dbu
  set points [list [port_point scan_in\[$chain\]]]
  foreach inst $flops {
    lappend points [centre [$inst getBBox]]
  }
  lappend points [port_point scan_out\[$chain\]]
  set wire 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set wire [expr {$wire + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return [expr {double($wire) / $dbu}]
}

set file [open $flow::reports/scan_chains.rpt w]
puts $file [format "%-6s %-8s %-12s %-13s %7s %10s %9s %8s" chain clock scan_in scan_out length qn_stages inverted wire_um]
dict for {chain result} $traced {
  lassign $result flops inversions
  set length [llength $flops]
  set inverted [expr {$inversions % 2 ? "yes" : "no"}]
  set wire [chain_wire $chain $flops]
  puts $file [format "%-6s %-8s %-12s %-13s %7d %10d %9s %8.0f" $chain [dict get $chain_clock $chain] \
    scan_in\[$chain\] scan_out\[$chain\] $length $length $inverted $wire]
  utl::info FLW 50 [format "chain %d: %s, %d flops, inverted %s, %.0f um, first %s, last %s" $chain \
    [dict get $chain_clock $chain] $length $inverted $wire [plain_name [lindex $flops 0]] [plain_name [lindex $flops end]]]
}
dict for {chain result} $traced {
  puts $file ""
  puts $file "chain $chain"
  foreach inst [lindex $result 0] {
    puts $file "  [plain_name $inst]"
  }
}
close $file
utl::info FLW 51 "stitch: [dict size $traced] chains, [dict size $placed] flops, $hop_buffers hop buffers, [expr {$ties_before - $ties_after}] tie cells removed"

estimate_parasitics -placement
flow::save 4_1_stitch
flow::report 4_1_stitch
