# clk trunk from the southwest pin: up the west strip to the spine's middle line, east to the
# die's centre, then an H over the four bank columns. Each column tap drives its two bank pins
# through a buffer of their own, and the top's registers of that column through a delay chain,
# since a bank's flops are clocked its own insertion delay after its pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_buffer [[ord::get_db] findMaster $flow::clock_root_buffer]
set ::branch_buffer [[ord::get_db] findMaster $flow::trunk_branch_buffer]
set trunk_delay [[ord::get_db] findMaster $flow::trunk_delay_cell]
set ::trunk_nets {}

proc trunk_stage {name x y driver_net {master ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {$master eq ""} { set master $::trunk_buffer }
  set inst [odb::dbInst_create $block $master clktrunk_$name]
  set net [odb::dbNet_create $block clktrunk_net_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $driver_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::trunk_nets [$net getName]
  return $net
}

# a straight run ending in the named stage, with repeaters spread evenly so that none is more
# than the trunk spacing from the next
proc trunk_run {name x0 y0 x1 y1 driver_net {master ""}} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $flow::trunk_spacing)))}]
  set net $driver_net
  for {set step 1} {$step < $count} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($count)}]
    set y [expr {$y0 + ($y1 - $y0) * $step / double($count)}]
    set net [trunk_stage ${name}_$step $x $y $net]
  }
  return [trunk_stage $name $x1 $y1 $net $master]
}

set clk_net [$block findNet $flow::clock_pin]
set pin_box [[lindex [[$block findBTerm $flow::clock_pin] getBPins] 0] getBBox]
set pin_x [expr {[$pin_box xMin] / double($dbu)}]

# bank clock pins and the spine's middle line
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hn_bank" && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    dict set banks $index $inst
  }
}
set spine_low [[[dict get $banks 4] getBBox] yMax]
set spine_high [[[dict get $banks 0] getBBox] yMin]
set middle [expr {($spine_low + $spine_high) / 2.0 / $dbu}]
set columns {}
for {set column 0} {$column < 4} {incr column} {
  set box [[[dict get $banks $column] findITerm $flow::clock_pin] getBBox]
  lappend columns [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set centre [expr {([lindex $columns 0] + [lindex $columns 3]) / 2.0}]
set west_half [expr {([lindex $columns 0] + [lindex $columns 1]) / 2.0}]
set east_half [expr {([lindex $columns 2] + [lindex $columns 3]) / 2.0}]

# sinks by column, split halfway between the bank pins
set bank_pins {}
set column_sinks {{} {} {} {}}
set column_gates {{} {} {} {}}
set early_gates {}
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "hn_bank"} {
    dict for {index bank} $banks {
      if {$bank eq $inst} { dict set bank_pins $index $iterm }
    }
    continue
  }
  set x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
  set column 0
  while {$column < 3 && $x > ([lindex $columns $column] + [lindex $columns [expr {$column + 1}]]) / 2.0} {
    incr column
  }
  if {[string match $flow::clock_gate_masters [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL" && [llength [$gated getITerms]] > $flow::trunk_early_gate_sinks} {
      lappend early_gates $iterm
      continue
    }
    lset column_gates $column [concat [lindex $column_gates $column] [list $iterm]]
  } else {
    lset column_sinks $column [concat [lindex $column_sinks $column] [list $iterm]]
  }
}
if {[dict size $bank_pins] != 8} {
  utl::error FLW 40 "clock trunk: found [dict size $bank_pins] bank clock pins on $flow::clock_pin"
}

# trunk; the root and the two halves drive two branches each and take the stronger buffer
set pin_x [expr {max(2.0, $pin_x)}]
set net [trunk_stage pin $pin_x 2.0 $clk_net]
set net [trunk_run corner $pin_x 2.0 6.0 $middle $net]
set root [trunk_run root 6.0 $middle $centre $middle $net $::branch_buffer]
set halves [list [trunk_run west $centre $middle $west_half $middle $root $::branch_buffer] \
  [trunk_run east $centre $middle $east_half $middle $root $::branch_buffer]]

set leaf_nets {}

# a clock gate with a large subtree behind it is fed from its half's stage, ahead of the taps: its
# tree has more levels than a port's, and fed from a column's tap the epoch snapshot gate (1,056
# registers) reached them 80 ps after the mean arrival at SS on top_clamp_buffers' route, the
# latest registers of the top (the mean itself 12 ps later for them). Fed straight from the half, the
# tree put them about 45 ps before the column means (top_entry_moves' first trial, 4_cts), so a
# delay stage (31 to 34 ps at SS) sits between the half and the gate
set index 0
foreach iterm $early_gates {
  set inst [$iterm getInst]
  set x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
  set y [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
  set half [expr {$x < $centre ? 0 : 1}]
  set net [trunk_stage early_gate$index $x [expr {$y + 1.0}] [lindex $halves $half] $trunk_delay]
  set ::trunk_nets [lrange $::trunk_nets 0 end-1]
  $iterm disconnect
  $iterm connect $net
  utl::info FLW 43 "clock gate [$inst getName] fed from the [lindex {west east} $half] half of the trunk through a delay stage"
  incr index
}

for {set column 0} {$column < 4} {incr column} {
  set x [lindex $columns $column]
  set half [expr {$column / 2}]
  set tap [trunk_run tap$column [lindex [list $west_half $east_half] $half] $middle $x $middle [lindex $halves $half]]

  # bank pins, north then south
  foreach index [list $column [expr {$column + 4}]] {
    set pin [dict get $bank_pins $index]
    set box [$pin getBBox]
    set y [expr {$index < 4 ? [$box yMin] / double($dbu) - 4.0 : [$box yMax] / double($dbu) + 2.0}]
    set bank_net [trunk_stage bank$index $x $y $tap]
    $pin disconnect
    $pin connect $bank_net
  }

  # delay chain and the column's register tree
  set net $tap
  set stages [lindex $flow::trunk_delay_stages $column]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set inst [odb::dbInst_create $block $trunk_delay clktrunk_delay${column}_$stage]
    set next [odb::dbNet_create $block clktrunk_net_delay${column}_$stage]
    $next setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $next
    $inst setLocation [expr {round(($x + 1.0 + $stage) * $dbu)}] [expr {round(($middle - 1.0) * $dbu)}]
    $inst setPlacementStatus PLACED
    set net $next
  }
  set registers [trunk_stage registers$column [expr {$x + 2.0 + $stages}] [expr {$middle - 1.0}] $net]
  set ::trunk_nets [lrange $::trunk_nets 0 end-1]
  foreach iterm [lindex $column_sinks $column] {
    $iterm disconnect
    $iterm connect $registers
  }
  lappend leaf_nets [$registers getName]

  # clock gates straight from the tap: their own subtrees come after them, so fed from the
  # column's tree their registers were clocked about 170 ps after the rest
  if {[llength [lindex $column_gates $column]] > 0} {
    set gates [trunk_stage gates$column [expr {$x + 2.0}] [expr {$middle + 1.0}] $tap]
    set ::trunk_nets [lrange $::trunk_nets 0 end-1]
    foreach iterm [lindex $column_gates $column] {
      $iterm disconnect
      $iterm connect $gates
    }
    lappend leaf_nets [$gates getName]
  }
  utl::info FLW 41 "clock trunk column $column at x $x um: [llength [lindex $column_sinks $column]] sinks, [llength [lindex $column_gates $column]] clock gates"
}

# the trunk's own nets route on M6 and M7 under a wide, spaced rule; the kit's width table allows
# 0.032, 0.16 and 0.288 um there, so the wide wire is 0.16 um, and wider wires need 0.072 um spacing
create_ndr -name clock_trunk -width [list M6 $flow::trunk_wire_width M7 $flow::trunk_wire_width] \
  -spacing [list M6 $flow::trunk_wire_spacing M7 $flow::trunk_wire_spacing]
foreach name $::trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
utl::info FLW 42 "clock trunk: [llength $::trunk_nets] nets under rule clock_trunk"

# gated clocks get trees of their own, and so does reg_clk behind its port buffer
foreach inst [$block getInsts] {
  if {![string match $flow::clock_gate_masters [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} { lappend leaf_nets [$gated getName] }
}
foreach clock_port $flow::other_clock_pins {
  set port_net [$block findNet $clock_port]
  set loads [$port_net getITerms]
  set driven "NULL"
  if {[llength $loads] == 1} {
    set output [[lindex $loads 0] getInst]
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} { set driven [$iterm getNet] }
    }
  }
  lappend leaf_nets [expr {$driven ne "NULL" ? [$driven getName] : $clock_port}]
}
set flow::clock_tree_nets [lsort -unique $leaf_nets]
# the tree builder splits the list at spaces and finds each name as it is stored, escapes included
set clock_tree_options [list -clk_nets [join $flow::clock_tree_nets " "] -apply_ndr none]

# arrivals at the slow corner: bank pins, and the top's registers by column
proc clock_trunk_report {columns} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set lines {}
  foreach pin [get_pins g_bank*/clk] {
    lappend lines [format "bank pin %-24s %6.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  set arrivals {{} {} {} {}}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match g_bank* [get_full_name $pin]]} continue
    set x [expr {[lindex [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] 0] / double($dbu)}]
    set column 0
    while {$column < 3 && $x > ([lindex $columns $column] + [lindex $columns [expr {$column + 1}]]) / 2.0} {
      incr column
    }
    lset arrivals $column [concat [lindex $arrivals $column] [get_property $pin arrival_max_rise]]
  }
  for {set column 0} {$column < 4} {incr column} {
    set values [lindex $arrivals $column]
    if {[llength $values] == 0} continue
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend lines [format "registers column %d  %5d  min %6.1f  mean %6.1f  max %6.1f ps" $column [llength $values] \
      [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  }
  return [join $lines "\n"]
}
