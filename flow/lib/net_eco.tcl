# the routed database's net ECO, between the ECO stage and the threshold-voltage stage: repairs that
# need new cells, made on the extracted wires, with only the nets that they touch routed again.
# An incremental route keeps every untouched net's wires as they were (top_vt_skew's trial: 34,459
# of 64,420 nets kept their capacitance exactly and 61,801 within 2%), so what the routed database
# had already closed stays closed. In this order:
# - hold at its margin;
# - the drivers of block input pins whose slack at this level does not cover what their slew costs
#   inside the block, a drive stronger, or their nets split;
# - nets over the slew limit less 10% on the extracted wires, split by buffers on the line from
#   their driver to their far loads;
# - the level's own edits (flow::nets_level_edits in flow/<level>/nets.tcl), made in the database;
# - the new and changed cells legalized with every other cell locked, the touched nets' wires
#   removed, an incremental global route and a detailed route.
# The resizer's edits come before the database edits: made after them, the repair stopped with
# EST-0104 (inconsistent parasitics state) in the trial.
source flow/lib/flow.tcl
source flow/lib/reroute.tcl

namespace eval nets {
  variable slew_margin 10
  variable hold_margin 3
  # Slew is judged on the extracted wires, not repaired by repair_design: that judges the nets by
  # the placement estimate, which reads the top's long nets 1.3 to 2.1 times faster than extraction
  # (top_route). On top_vt_range's database it left 40 pins over the limit, among them a 333 um
  # clamp output net at 710 ps, each with the same driver and loads as before; on top_clock_eco's
  # (run top_nets, first attempt) it put a BUFx16f 9.7 um from the spine buffer that drove a 150 um
  # wire to an output buffer at the north edge, which kept the slow edge and added a stage:
  # crsp_n4_data[34] went to -54.8 ps after the threshold-voltage stage. A net with a pin over the
  # limit less the margin gets buffers on the line from its driver to its far loads
  # (nets::split_net in flow/lib/reroute.tcl).
  # a level may turn the block-input step and the slew splits off (flow/<level>/nets.tcl)
  variable block_inputs 1
  variable split_nets 1
}
# A block's timing view gives its input pins scalar setup and recovery constraints, read with the
# block's own input transition (constraints/hn_bank/ports.sdc drives every input by a BUFx2), so the
# top's timing does not see what a slow transition costs in the block's first cell. Flat timing on
# top_vt_range (func at SS): the core reset reached bank 7's rst_n at 264 ps of slew and took
# 233.5 ps in the bank's first buffer, the sweep start reached bank 3 at 283 ps and took 274.1 ps,
# a request bit reached bank 3 at 163 ps and took 94.3 ps, where those cells take 20 to 45 ps at
# the block's own transition: -50.9, -32.2 and -25.2 ps flat, met at the top. The cost grows faster
# than the slew: (slew - base)^2 / scale with base 30 ps and scale 240 ps gives 74, 228 and 267 ps
# for those three, against 74, about 200 and about 230 ps measured. A block input whose top slack
# is less than that unseen cost gets its driver a drive stronger, the weakest that covers it; where
# none does, its net is split like a slew violation. An edge that costs under 10 ps is left: the
# miss is then the path's, which the threshold-voltage stage takes (a buffer added for it would only
# add delay; the first attempt of top_nets split two such nets, at 32.7 and 47.3 ps of slew).
set ::flow::nets_block_slew_base 30.0
set ::flow::nets_block_slew_scale 240.0
set ::flow::nets_block_slew_least 10.0
proc flow::nets_level_edits {} {}
if {[file exists flow/$flow::level/nets.tcl]} {
  source flow/$flow::level/nets.tcl
}

set start [clock seconds]
nets::load_extracted 5_4_nets

set long_nets [nets::slew_violations $nets::slew_margin]
utl::info FLW 117 "[dict size $long_nets] nets over the slew limit less $nets::slew_margin% on the extracted wires ([sta::max_slew_violation_count] pins over the limit)"

set block [ord::get_db_block]
nets::snapshot
set_global_routing_layer_adjustment $flow::signal_layers $flow::routing_adjustment
global_route -start_incremental {*}$flow::route_options

repair_timing -hold -hold_margin $nets::hold_margin -max_utilization $flow::max_utilization

# the stronger cells of the same function and flavour, drive 12 at most, weakest first
proc nets::stronger {master} {
  if {![regexp {^(.*)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> function drive fast flavour]} {
    return {}
  }
  set found {}
  foreach cell [get_lib_cells */${function}x*_ASAP7_75t_$flavour] {
    set name [get_name $cell]
    if {![regexp "^${function}x(\\d+)(f?)_ASAP7_75t_$flavour\$" $name -> other other_fast]} continue
    if {$other > 12 || $other < $drive || ($other == $drive && ($fast ne "" || $other_fast eq ""))} continue
    set allowed 1
    foreach pattern $::env(FLOW_DONT_USE) {
      if {[string match $pattern $name]} { set allowed 0 }
    }
    if {$allowed} {
      dict set found $name [expr {$other * 2 + ($other_fast ne "")}]
    }
  }
  set names {}
  foreach {name rank} [lsort -integer -index 1 -stride 2 $found] {
    lappend names $name
  }
  return $names
}

proc nets::unseen {slew} {
  set over [expr {max(0.0, $slew - $::flow::nets_block_slew_base)}]
  expr {$over * $over / $::flow::nets_block_slew_scale}
}
proc nets::block_input_short {pin} {
  set slew [get_property $pin slew_max]
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slew] || ![string is double -strict $slack] || $slack > 1e6} {
    return ""
  }
  set cost [nets::unseen $slew]
  if {$cost < $::flow::nets_block_slew_least || $slack >= $cost} {
    return ""
  }
  return [list $slew $slack]
}
set resized 0
set block_nets 0
if {$nets::block_inputs} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set pin [sta::find_pin [$iterm getName]]
      if {$pin eq "NULL" || $pin eq ""} {
        utl::error FLW 105 "no timing pin for [$iterm getName]"
      }
      set short [nets::block_input_short $pin]
      if {$short eq ""} continue
      lassign $short slew slack
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
      set choice ""
      if {$driver ne ""} {
        set master [[$driver getMaster] getName]
        foreach choice [nets::stronger $master] {
          replace_cell [sta::find_instance [$driver getName]] $choice
          if {[nets::block_input_short $pin] eq ""} break
        }
      }
      set after [nets::block_input_short $pin]
      if {$choice ne ""} {
        incr resized
        utl::info FLW 107 [format "%s: %.1f ps of slew, slack %.1f ps; driver %s %s -> %s, now %.1f ps, slack %.1f ps" \
          [$iterm getName] $slew $slack [$driver getName] $master $choice [get_property $pin slew_max] [get_property $pin slack_max]]
      }
      if {$after ne ""} {
        # no stronger driver covers it: the net is split
        set name [$net getName]
        set worst [lindex $after 0]
        if {![dict exists $long_nets $name] || [dict get $long_nets $name] < $worst} {
          dict set long_nets $name $worst
        }
        incr block_nets
        utl::info FLW 122 [format "%s: %.1f ps of slew, slack %.1f ps; its net %s is split" [$iterm getName] {*}$after $name]
      }
    }
  }
}
utl::info FLW 123 "$block_nets block inputs' nets to split"
utl::info FLW 108 "$resized drivers of block inputs made stronger"

# a net that the repair left over the limit: buffers on the line from its driver to its far loads
# (nets::split_net)
set split 0
if {$nets::split_nets} {
  dict for {name slew} $long_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![nets::unchanged $net]} continue
    if {[$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
      utl::warn FLW 120 [format "%s: %.1f ps, left (dont_touch or not a signal net)" $name $slew]
      continue
    }
    nets::split_net $net $slew
    incr split
  }
}
utl::info FLW 121 "$split nets split by buffers"

flow::nets_level_edits

# new and changed cells legalized beside the rest, which stay where they are, and the nets that
# they touch routed again
nets::route_changes 5_4_nets $start
utl::info FLW 110 "net ECO stage: [expr {[clock seconds] - $start}] s"
flow::save 5_4_nets
