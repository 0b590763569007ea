# clk trunk from the southwest pin: up the west strip to the spine's middle line, east to the
# die's centre, then an H over the four bank columns. Each column tap drives its two bank pins
# through a buffer of their own, and the top's registers of that column through a delay chain,
# since a bank's flops are clocked its own insertion delay after its pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_buffer [[ord::get_db] findMaster $flow::clock_root_buffer]
set trunk_delay [[ord::get_db] findMaster $flow::trunk_delay_cell]

proc trunk_stage {name x y driver_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $::trunk_buffer clktrunk_$name]
  set net [odb::dbNet_create $block clktrunk_net_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $driver_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $net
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
  lset column_sinks $column [concat [lindex $column_sinks $column] [list $iterm]]
}
if {[dict size $bank_pins] != 8} {
  utl::error FLW 40 "clock trunk: found [dict size $bank_pins] bank clock pins on $flow::clock_pin"
}

# trunk, in steps of about 150 um
set net [trunk_stage pin [expr {max(2.0, $pin_x)}] 2.0 $clk_net]
set net [trunk_stage corner 6.0 $middle $net]
set net [trunk_stage spine [expr {(6.0 + $centre) / 2.0}] $middle $net]
set root [trunk_stage root $centre $middle $net]
set halves [list [trunk_stage west $west_half $middle $root] [trunk_stage east $east_half $middle $root]]

set leaf_nets {}
for {set column 0} {$column < 4} {incr column} {
  set x [lindex $columns $column]
  set tap [trunk_stage tap$column $x $middle [lindex $halves [expr {$column / 2}]]]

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
  foreach iterm [lindex $column_sinks $column] {
    $iterm disconnect
    $iterm connect $registers
  }
  lappend leaf_nets [$registers getName]
  utl::info FLW 41 "clock trunk column $column at x $x um: [llength [lindex $column_sinks $column]] sinks"
}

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
