# the closing stage, the last on the routed database before the final one: what the earlier ECO
# stages left under the sign-off's limits, repaired by new cells on the extracted wires of the
# threshold-voltage stage's result, since that stage swaps flavours only and no stage after it
# added a buffer (top_start_order: hold -4.0 ps at FF and setup -11.0 ps at SS reached sign-off).
# In this order, in one session on the extraction of the previous stage's database:
# - hold at the stage's margin, by the resizer's delay buffers;
# - setup: on each path under the stage's margin at SS, a net whose wire takes more than the
#   stage's wire delay gets a buffer on the line from its driver to its far loads;
# - slew: nets with a pin over its library's limit, with timing room on their driver, split the
#   same way;
# - the new cells legalized with every other cell locked and only the nets that they touch routed
#   again (flow/lib/reroute.tcl);
# then the threshold-voltage sessions (flow/lib/vt_sessions.tcl) on the new route's own extraction,
# each mode with its own constraints, for what the new wires moved.
# The resizer's edits come before the database edits, as in the net ECO stage (flow/lib/net_eco.tcl).
source flow/lib/flow.tcl
source flow/lib/reroute.tcl
source flow/lib/vt_sessions.tcl

namespace eval close {
  # the margins against the sign-off's zero: the new wires and the threshold-voltage sessions
  # move a few picoseconds (the net ECO stage's hold repair at 3 ps left -4.7 ps at FF for the
  # threshold-voltage stage on top_start_order)
  variable hold_margin 6
  variable setup_margin 5
  # a wire on a setup path under the margin that takes more than this, in ps at SS, is split: on
  # top_start_order, port 15's head and tail valid registers (-11.0 ps) lay behind two wires of
  # about 105 um that took 110 to 125 ps each
  variable wire_delay 40.0
  # a slew net is split only where its driver's slack leaves room for a new piece routed round
  # the congestion (top_nets, second attempt: a split piece laid round the spine took an output
  # from met to -88.0 ps), in ps at SS for setup and at FF for hold
  variable slew_setup_room 60.0
  variable slew_hold_room 30.0
}
if {[file exists flow/$flow::level/close.tcl]} {
  source flow/$flow::level/close.tcl
}

set start [clock seconds]
nets::load_extracted 5_6_close
# the last threshold-voltage session writes a report of this name before its swaps
file rename -force $flow::reports/5_6_close_before.rpt $flow::reports/5_6_close_input.rpt
proc close::worst {} {
  format "setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" \
    [expr {[sta::worst_slack_scene [sta::find_scene ss] max] * 1e12}] \
    [expr {[sta::worst_slack_scene [sta::find_scene ss] min] * 1e12}] \
    [expr {[sta::worst_slack_scene [sta::find_scene ff] min] * 1e12}]
}
utl::info FLW 128 "before the repairs: [close::worst]"

set block [ord::get_db_block]
nets::snapshot
set_global_routing_layer_adjustment $flow::signal_layers $flow::routing_adjustment
global_route -start_incremental {*}$flow::route_options

repair_timing -hold -hold_margin $close::hold_margin -max_utilization $flow::max_utilization
utl::info FLW 129 "after the hold repair: [close::worst]"

# the wires of a path: each input pin of a cell on it with the delay from its net's driver, read
# from the path report with its input pins
proc close::long_wires {end} {
  utl::redirectStringBegin
  report_checks -path_delay max -scenes ss -to $end -fields {input_pins} -digits 2
  set text [utl::redirectStringEnd]
  set wires {}
  set data 0
  foreach line [split $text "\n"] {
    if {[string match "*data arrival time*" $line]} break
    if {[regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+[v^]\s+(\S+)\s+\(} $line -> delay time name]} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq "" || [sta::pin_direction $pin] ne "input"} continue
      if {$delay > $close::wire_delay} {
        lappend wires [list $name $delay]
      }
    }
  }
  return $wires
}
set ends [find_timing_paths -path_delay max -scenes ss -slack_max $close::setup_margin \
            -group_path_count 1000 -endpoint_path_count 1]
# the endpoints' pins first: a timing query invalidates the paths that find_timing_paths returned
set endpoints [lmap end $ends { lindex [[$end path] pins] 0 }]
set setup_nets {}
foreach endpoint $endpoints {
  foreach wire [close::long_wires $endpoint] {
    lassign $wire name delay
    set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set net [$iterm getNet]
    if {[$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
    if {![dict exists $setup_nets [$net getName]]} {
      dict set setup_nets [$net getName] [list $name $delay [get_full_name $endpoint]]
    }
  }
}
set split 0
dict for {name entry} $setup_nets {
  set net [$block findNet $name]
  if {![nets::unchanged $net]} continue
  lassign $entry pin delay endpoint
  utl::info FLW 130 [format "%s: %.1f ps of wire to %s on the path to %s" $name $delay $pin $endpoint]
  # two segments: one buffer halfway
  nets::split_net $net $nets::split_slew close_setup
  incr split
}
utl::info FLW 131 "[llength $endpoints] endpoints under $close::setup_margin ps at SS, $split of their wires split"

# slew: every net over the libraries' limit whose driver has the room
proc close::driver_slack {net side} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [sta::find_pin [$iterm getName]]
      return [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [get_property [get_ports [$bterm getName]] [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    }
  }
  utl::error FLW 132 "[$net getName] has no driver"
}
# the libraries' limits, as sign-off reads them
set long_nets [nets::slew_violations ""]
set slew_split 0
set slew_left 0
dict for {name slew} $long_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![nets::unchanged $net]} continue
  if {[$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
    utl::warn FLW 120 [format "%s: %.1f ps, left (dont_touch or not a signal net)" $name $slew]
    incr slew_left
    continue
  }
  set setup [close::driver_slack $net max]
  set hold [close::driver_slack $net min]
  if {$setup < $close::slew_setup_room || $hold < $close::slew_hold_room} {
    utl::info FLW 133 [format "%s: %.1f ps of slew, left: setup %.1f ps, hold %.1f ps at its driver" $name $slew $setup $hold]
    incr slew_left
    continue
  }
  nets::split_net $net $slew close_slew
  incr slew_split
}
utl::info FLW 134 "[dict size $long_nets] nets over the slew limit, $slew_split split, $slew_left left"

nets::route_changes 5_6_close $start
utl::info FLW 135 "closing stage's repairs and route: [expr {[clock seconds] - $start}] s"
flow::save 5_6_close_routed

vt_sessions::run 5_6_close 5_6_close_routed 5_6_close $flow::build/5_6_close_routed.spef
utl::info FLW 136 "closing stage: [expr {[clock seconds] - $start}] s"
