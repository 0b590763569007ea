# the top's timing round on its routed database, after the clamps are flipped: setup at SS and
# hold at FF on the extracted wires. The global-route stage repairs slew, capacitance and hold but
# not setup (flow/babax_hn/setup.tcl), so the route's setup misses are sized here.
# the same margins as the bank's round: the full detailed route after the round moved repaired
# bank paths by up to 8.6 ps (bank_budget)
set ::flow::eco_setup_margin 10

# flat timing reads a block's hold 4 to 6 ps worse than the block alone, and the full detailed
# route after the round moved the top's hold by 8 to 10 ps (top_route: +5.0 ps at FF after the
# round, -3.1 ps at FF and -4.2 ps at SS at sign-off)
set ::flow::eco_hold_margin 12

# the round sets its route's reserve on the level's signal layers; the top's global route kept M6
# and M7 whole (upper_routing_adjustment in flow/babax_hn/setup.tcl), so here the reserve covers
# M2 to M5 only and M6 and M7 keep their whole capacity. The layers themselves were set when the
# database was read.
set ::flow::signal_layers M2-M5

# slew and capacitance on the extracted wires: the global route's parasitics read the top's long
# nets 1.3 to 2.1 times faster than extraction did (top_route, 146 pins over 320 ps at sign-off
# against 24 on the global route), so the repair at global route left nets of 100 to 195 um behind
# BUFx2 to BUFx4 drivers and scan flops. The margin covers the reroute that ends the round.
# The repair comes before the local clock buffers: made first, with no resizer edit before them,
# the repair stopped with EST-0104 (inconsistent parasitics state) on top_entry_moves' routed
# database, where the round had removed no hold buffer; where it had, the same order ran.
proc flow::eco_level_repair {} {
  set before [sta::max_slew_violation_count]
  set start [clock seconds]
  repair_design -slew_margin 10 -cap_margin 10 -max_utilization $flow::max_utilization
  utl::info FLW 84 "design repair on the extracted wires: $before slew violations before, [sta::max_slew_violation_count] after, [expr {[clock seconds] - $start}] s"
  flow::eco_trunk_slvt
  flow::eco_far_clock_sinks
  flow::eco_top_clock_shift
  flow::eco_clock_balance
}

# clock insertion and skew, flat over both levels (scripts/flat_timing.sh on top_entry_moves'
# layout, func at SS): 413.9 to 608.4 ps against 595, skew 120.7 ps against 100. The latest sinks
# are the banks' SRAM clock pins, 261 ps after the bank pin (bank 6: pin at 347.1 ps); the earliest
# are the top's gated port-buffer registers (g_port[0]'s head registers at 455.5 ps, mean of early and
# late), whose groups' means spread from 460.1 to 507.3 ps by their distance from the tap; the top's
# own skew was 109.0 ps. Three steps on the routed database:
# - the trunk stages that every sink shares (pin to taps) become SLVT, the same footprint, 6 to 8 ps
#   faster each at SS; every sink comes about 45 ps earlier and no two sinks move apart
# - the top's registers, behind the taps, get one delay stage ahead of each column tree, each tap's
#   clock-gate stage and the half-fed gate (BUFx2, about 28 ps at SS into one buffer input), which
#   brings them up towards the banks' sinks
# - each leaf driver (clock buffer or gate) whose registers' mean late arrival is more than half a
#   stage below the top registers' mean gets delay stages ahead of its input, one per stage of
#   deficit, at most two
set ::flow::eco_clock_delay_cell BUFx2_ASAP7_75t_L
set ::flow::eco_clock_delay_ps 28.0
set ::flow::eco_top_clock_stages 1

# a cell's VT is the last part of its name (_L, _R, _SL); the footprint is the same
proc flow::eco_trunk_slvt {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^clktrunk_(pin|corner|root|west|east|tap\d)(_\d+)?$} $name]} continue
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} faster]} continue
    replace_cell [get_cells $name] $faster
    incr count
  }
  utl::info FLW 87 "$count shared trunk stages made SLVT"
}

# count delay stages between an instance's input and the net that drove it, made in the database
# beside the instance; the round's detailed placement legalizes them
proc flow::eco_delay_ahead {inst input count prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::flow::eco_clock_delay_cell]
  set iterm [$inst findITerm $input]
  set net [$iterm getNet]
  lassign [$inst getLocation] x y
  for {set stage 0} {$stage < $count} {incr stage} {
    set buffer [odb::dbInst_create $block $master ${prefix}_$stage]
    set next [odb::dbNet_create $block ${prefix}_net_$stage]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    $buffer setLocation [expr {max(0, $x - ($stage + 1) * [$master getWidth])}] $y
    $buffer setPlacementStatus PLACED
    set net $next
  }
  $iterm disconnect
  $iterm connect $net
}

proc flow::eco_top_clock_shift {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^clktrunk_(registers\d|gates\d|early_gate\d+)$} $name]} continue
    flow::eco_delay_ahead $inst A $::flow::eco_top_clock_stages clock_shift_$count
    incr count
  }
  utl::info FLW 88 "$count top register paths of the trunk got $::flow::eco_top_clock_stages delay stage(s) each"
}

proc flow::eco_clock_balance {} {
  set groups {}
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set load [sta::sta_to_db_pin $pin]
    if {$load eq "NULL" || [[[$load getInst] getMaster] isBlock]} continue
    set net [$load getNet]
    if {$net eq "NULL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late]} {
      utl::error FLW 89 "[get_full_name $pin] has no clock arrival"
    }
    lappend arrivals $late
    if {$driver ne ""} { dict lappend groups $driver $late }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set step $::flow::eco_clock_delay_ps
  set delayed 0
  set registers 0
  set index 0
  dict for {driver lates} $groups {
    set group [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
    set stages [expr {min(2, int(floor(($mean - $group) / $step + 0.5)))}]
    if {$stages < 1} continue
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set input CLK
    } elseif {[string match BUF* $master]} {
      set input A
    } else {
      continue
    }
    flow::eco_delay_ahead $driver $input $stages clock_balance_$index
    incr index
    incr delayed $stages
    incr registers [llength $lates]
  }
  utl::info FLW 90 [format "top registers' mean clock arrival %.1f ps at SS; %d clock drivers of %d registers got %d delay stages" \
    $mean $index $registers $delayed]
}

# registers that the placer put beside their pins in the edge strips take their clock from a tree
# buffer in the spine, over 100 um away: g_port[10].u_barrier.ack_reg, 116 um from its leaf, had
# 138.8 ps of clock slew at TT against 60 ps, and the long wire slowed that leaf's other loads
# (top_route). Each clock buffer's loads farther than clock_sink_reach from it get a buffer of
# their own beside it, which drives the long wire alone.
set ::flow::clock_sink_reach 50.0
set ::flow::clock_sink_buffer BUFx12f_ASAP7_75t_L
proc flow::eco_far_clock_sinks {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::flow::clock_sink_reach * $dbu)}]
  set master [[ord::get_db] findMaster $::flow::clock_sink_buffer]
  set drivers {}
  foreach pin [all_registers -clock_pins] {
    set load [sta::sta_to_db_pin $pin]
    if {$load eq "NULL"} continue
    set net [$load getNet]
    if {$net eq "NULL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    # the banks' clock pins have the trunk's own buffers
    if {[[[$load getInst] getMaster] isBlock]} continue
    set from [$driver getBBox]
    set to [$load getBBox]
    if {abs([$from xMin] - [$to xMin]) + abs([$from yMin] - [$to yMin]) > $reach} {
      dict lappend drivers [$driver getInst] $load
    }
  }
  # insert_buffer with a location stopped in the legalizer here (SIGFPE in pointOffMacro), so the
  # buffer is made in the database and the round's detailed placement legalizes it
  set index 0
  set count 0
  dict for {driver loads} $drivers {
    set buffer [odb::dbInst_create $block $master clock_sink_buffer_$index]
    set net [odb::dbNet_create $block clock_sink_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[lindex $loads 0] getNet]
    foreach load $loads {
      $load disconnect
      $load connect $net
    }
    [$buffer findITerm Y] connect $net
    lassign [$driver getLocation] x y
    $buffer setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
    $buffer setPlacementStatus PLACED
    incr index
    incr count [llength $loads]
  }
  utl::info FLW 85 "$index clock buffers drive $count loads over [format %.0f $::flow::clock_sink_reach] um away; each such group now has a buffer of its own beside the clock buffer"
}

# every net's guides again, from one global route over the whole top: ended incrementally with
# congestion left, the round's route gave only the 7,565 nets that it touched new guides, in what
# capacity the others left, and along the spine's north edge those became detours on M2 and M3
# (a 104 um connection routed as 502 um); the final stage read -660.8 ps of setup against the
# round's -83.3 ps (top_clamp_buffers). Every wire is routed again in detail after this anyway.
proc flow::eco_level_reroute {} {
  set start [clock seconds]
  global_route {*}$flow::route_options -congestion_iterations $flow::route_iterations \
    -congestion_report_file $flow::reports/5_3_eco_full_congestion.rpt
  utl::info FLW 86 "whole global route after the round: [expr {[clock seconds] - $start}] s"
}
