# one session of the threshold-voltage swaps (flow/lib/vt_sessions.tcl): FLOW_VT_STEP is "extract",
# or a mode whose constraints (FLOW_SDC) the swaps are judged by, from FLOW_VT_FROM to FLOW_VT_TO,
# on the parasitics in FLOW_VT_SPEF
source flow/lib/flow.tcl

namespace eval vt {
  variable step $::env(FLOW_VT_STEP)
  variable spef $::env(FLOW_VT_SPEF)
  # setup is judged at SS and hold at both corners, each against the stage's margins
  variable setup_margin 3.0
  variable hold_margin 3.0
  # a swap for setup may take a pin's hold slack down to this floor, and no further if it was above;
  # a swap for hold may take a pin's setup slack down to its floor
  variable hold_floor 3.0
  variable setup_floor 3.0
  variable passes 12
}
# a level's own modes, margins and clock cells
set vt_modes {}
set vt_clock_cells {}
set vt_clock_mode func
source flow/$flow::level/vt.tcl

# the flavour of a cell name: its base and its threshold voltage (R, L or SL)
proc vt::flavour {master} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base flavour]} {
    return [list $base $flavour]
  }
  return {}
}

proc vt::allowed {master} {
  foreach pattern $::env(FLOW_DONT_USE) {
    if {[string match $pattern $master]} { return 0 }
  }
  return [expr {[llength [get_lib_cells -quiet */$master]] > 0}]
}

# the next flavour a step faster ("max") or slower ("min"), or "" at the end of the range
proc vt::next {master side} {
  set parts [vt::flavour $master]
  if {$parts eq ""} { return "" }
  lassign $parts base flavour
  set order {R L SL}
  set index [lsearch $order $flavour]
  set index [expr {$side eq "max" ? $index + 1 : $index - 1}]
  if {$index < 0 || $index >= [llength $order]} { return "" }
  set next $base[lindex $order $index]
  if {![vt::allowed $next]} { return "" }
  return $next
}

# the cells on a path's data part whose output drives it: the path's pins run from the endpoint
# back to the clock's source, so the data part ends at the launching register's clock pin (or at
# the input port); standard cells that the database lets the flow change, and never a cell that
# drives a clock net
proc vt::data_cells {end} {
  set pins [[$end path] pins]
  set to [expr {[llength $pins] - 1}]
  for {set index 0} {$index < [llength $pins]} {incr index} {
    if {[get_property [lindex $pins $index] is_register_clock]} {
      set to $index
      break
    }
  }
  set cells {}
  foreach pin [lrange $pins 0 $to] {
    if {[sta::pin_direction $pin] ne "output"} continue
    # a port is no cell's pin
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set inst [$pin instance]
    set db [$iterm getInst]
    if {[$db isDoNotTouch] || [[$db getMaster] isBlock]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    lappend cells [list [get_full_name $inst] [get_full_name $pin]]
  }
  return $cells
}

# a pin's worst slack on one side over the scenes, in ps (the libraries' time unit)
proc vt::slack {pin side} {
  set found [get_property [get_pins $pin] [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
  if {![string is double -strict $found]} { return 1e9 }
  return $found
}

# swaps each cell of {name {pin master}} and takes back each swap whose output pin's slack on the
# other side ends below the floor, or below where it was if it was under the floor already; a cell
# taken back is not tried again. Returns the number kept.
proc vt::swap {cells other floor} {
  variable frozen
  set before {}
  dict for {name entry} $cells {
    dict set before $name [vt::slack [lindex $entry 0] $other]
  }
  set was {}
  dict for {name entry} $cells {
    dict set was $name [get_property [get_cells $name] ref_name]
    replace_cell [get_cells $name] [lindex $entry 1]
  }
  # the incremental update after replace_cell read slacks over a nanosecond off (setup -1,497.9 ps
  # where a new session on the saved database read -55.7 ps, in a trial that swapped clock buffers
  # too), so every swap is judged on a full one
  vt::full_update
  set kept 0
  dict for {name entry} $cells {
    set after [vt::slack [lindex $entry 0] $other]
    if {$after < min([dict get $before $name], $floor)} {
      replace_cell [get_cells $name] [dict get $was $name]
      dict set frozen $name [format "%s %s %s slack %.1f -> %.1f ps" [dict get $was $name] [lindex $entry 1] \
        $other [dict get $before $name] $after]
      set undone 1
    } else {
      incr kept
    }
  }
  if {[info exists undone]} { vt::full_update }
  return $kept
}

proc vt::full_update {} {
  sta::delays_invalid
  sta::find_timing_cmd 1
}

# swaps a step at a time on the cells of every path under the margin on one side, and takes back
# each swap that costs the other side more than its floor allows
proc vt::repair {side} {
  variable frozen
  set other [expr {$side eq "max" ? "min" : "max"}]
  set margin [expr {$side eq "max" ? $vt::setup_margin : $vt::hold_margin}]
  set floor [expr {$side eq "max" ? $vt::hold_floor : $vt::setup_floor}]
  set scenes [expr {$side eq "max" ? "ss" : "ss ff"}]
  set total 0
  for {set pass 0} {$pass < $vt::passes} {incr pass} {
    # names first: a timing query invalidates the paths that find_timing_paths returned
    set cells {}
    set ends [find_timing_paths -path_delay $side -scenes $scenes -slack_max $margin \
                -group_path_count 100000 -endpoint_path_count 1]
    set count [llength $ends]
    foreach end $ends {
      foreach cell [vt::data_cells $end] {
        lassign $cell name pin
        if {[dict exists $cells $name] || [dict exists $frozen $name]} continue
        set next [vt::next [get_property [get_cells $name] ref_name] $side]
        if {$next ne ""} {
          dict set cells $name [list $pin $next]
        }
      }
    }
    if {$count == 0 || [dict size $cells] == 0} break
    set kept [vt::swap $cells $other $floor]
    set undone [expr {[dict size $cells] - $kept}]
    incr total $kept
    utl::info FLW 93 [format "%s pass %d: %d endpoints under %.1f ps, %d cells swapped, %d taken back; worst %.1f ps" \
      [expr {$side eq "max" ? "setup" : "hold"}] $pass $count $margin [dict size $cells] $undone \
      [expr {[sta::worst_slack_cmd $side] * 1e12}]]
    if {$kept == 0} break
  }
  return $total
}

# the design's worst slacks: setup at SS, hold over both corners, in ps
proc vt::worst {} {
  set setup [expr {[sta::worst_slack_scene [sta::find_scene ss] max] * 1e12}]
  set hold [expr {min([sta::worst_slack_scene [sta::find_scene ss] min], [sta::worst_slack_scene [sta::find_scene ff] min]) * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e12}]
  return [list $setup $hold $tns $hold_tns]
}

# the clock driver of a register's clock pin: the cell that drives the pin's net, if it is a
# standard cell that the flow may change
proc vt::clock_driver {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return ""
  }
  foreach other [[$iterm getNet] getITerms] {
    if {![$other isOutputSignal]} continue
    set inst [$other getInst]
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} { return "" }
    return [$inst getName]
  }
  return ""
}

# a clock pin's arrival as the home's skew limit reads it: the mean of its early and late rising
# arrival at SS, in ps (a pin's arrival properties take every scene, and FF's early arrival is not
# the one that the limit reads); "" if the pin has no clock arrival at SS
proc vt::ss_mean {pin} {
  get_property $pin slack_max
  set vertex [lindex [$pin vertices] 0]
  set early ""
  set late ""
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] ne "ss"} continue
      set arrival [expr {[$path arrival] * 1e12}]
      if {$side eq "min" && ($early eq "" || $arrival < $early)} { set early $arrival }
      if {$side eq "max" && ($late eq "" || $arrival > $late)} { set late $arrival }
    }
    $paths finish
  }
  if {$early eq "" || $late eq ""} { return "" }
  return [expr {($early + $late) / 2.0}]
}

# the range of clock arrivals that the top's registers span (vt::ss_mean), banks left out
proc vt::clock_range {} {
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set arrival [vt::ss_mean $pin]
    if {$arrival ne ""} { lappend arrivals $arrival }
  }
  if {[llength $arrivals] == 0} {
    utl::error FLW 100 "no register clock arrival at SS"
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# whether every register behind a clock cell has its clock within a range
proc vt::inside {cell earliest latest} {
  foreach sink [vt::clock_sinks $cell] {
    set arrival [vt::ss_mean $sink]
    if {$arrival ne "" && ($arrival < $earliest || $arrival > $latest)} { return 0 }
  }
  return 1
}

# the register clock pins behind a clock cell, through the clock buffers, inverters and gates
# after it; the banks' pins are left out, since their registers sit a bank's insertion later
proc vt::clock_sinks {cell} {
  set sinks {}
  set nets [list [[[sta::sta_to_db_inst [get_cells $cell]] getFirstOutput] getNet]]
  for {set depth 0} {$depth < 10 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        set master [[$inst getMaster] getName]
        set pin [get_pins -quiet [$iterm getName]]
        if {$pin ne "" && [get_property $pin is_register_clock] && ![string match ICG* $master]} {
          lappend sinks $pin
        } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
          set output [$inst getFirstOutput]
          if {$output ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set nets $next
  }
  return $sinks
}

# the registers that the port budgets are set against (at_mean_arrival in the constraints: the
# register nearest the mean clock arrival, chosen when the constraints are read). A clock move that
# shifts one of them shifts every port budget with it in this session, though sign-off chooses the
# register nearest the mean again on the saved layout, where a move of a few registers hardly
# shifts the mean. In top_start_order's first func session the SLVT tail gates and clock drivers
# brought the reference 19.1 ps earlier than the register that the next session chose: port 15's
# head and tail valid registers read +0.5 ps in the session and -18.6 ps in the next, and no step
# after the stage repaired the difference. Such a move is left out.
proc vt::references {} {
  set names {}
  foreach key [array names ::clock_arrival::chosen] {
    lappend names [get_full_name $::clock_arrival::chosen($key)]
  }
  if {[llength $names] == 0} {
    utl::error FLW 124 "the constraints chose no register for the port budgets"
  }
  return $names
}

proc vt::feeds_reference {cell} {
  set references [vt::references]
  foreach sink [vt::clock_sinks $cell] {
    if {[get_full_name $sink] in $references} { return 1 }
  }
  return 0
}

# useful skew by flavour, for the misses that the data paths cannot close: the clock driver of a
# setup miss's launching register goes a step faster (its registers launch earlier) or that of its
# capturing register a step slower; the clock driver of a hold miss's capturing register a step
# faster. Every sink of the driver moves, so each swap is judged on the whole design: it stays only
# if the slack that it aims at improves and neither side's worst slack ends below where it was or
# below its floor.
proc vt::repair_clock {} {
  variable frozen
  set kept 0
  # the home's insertion limits hold flat over every register, so no move may take a register's
  # clock outside the range that the top's registers span now (the range at SS, late arrival)
  lassign [vt::clock_range] earliest latest
  foreach side {max min} {
    set margin [expr {$side eq "max" ? $vt::setup_margin : $vt::hold_margin}]
    set scenes [expr {$side eq "max" ? "ss" : "ss ff"}]
    set moves {}
    foreach end [find_timing_paths -path_delay $side -scenes $scenes -slack_max $margin \
                   -group_path_count 50 -endpoint_path_count 1] {
      set pins [[$end path] pins]
      set launch ""
      foreach pin $pins {
        if {[get_property $pin is_register_clock]} { set launch $pin; break }
      }
      set capture [get_pins -quiet [get_full_name [lindex $pins 0]]]
      set capture_clock ""
      if {$capture ne "" && [sta::sta_to_db_pin $capture] ne "NULL"} {
        set inst [[sta::sta_to_db_pin $capture] getInst]
        foreach iterm [$inst getITerms] {
          set clock_pin [get_pins -quiet [$iterm getName]]
          if {$clock_pin ne "" && [get_property $clock_pin is_register_clock]} { set capture_clock $clock_pin }
        }
      }
      if {$side eq "max" && $capture ne "" && [sta::sta_to_db_pin $capture] ne "NULL"
          && [string match ICG* [[[[sta::sta_to_db_pin $capture] getInst] getMaster] getName]]} {
        # a clock gate's enable: the gate itself a step faster shortens its setup time and brings
        # its group earlier
        lappend moves [list [[[sta::sta_to_db_pin $capture] getInst] getName] max]
      }
      if {$side eq "max"} {
        if {$launch ne ""} { lappend moves [list [vt::clock_driver $launch] max] }
        if {$capture_clock ne ""} { lappend moves [list [vt::clock_driver $capture_clock] min] }
      } elseif {$capture_clock ne ""} {
        lappend moves [list [vt::clock_driver $capture_clock] max]
      }
    }
    foreach move [lsort -unique $moves] {
      lassign $move cell step
      if {$cell eq "" || [dict exists $frozen $cell]} continue
      if {[vt::feeds_reference $cell]} {
        dict set frozen $cell "clock driver of a port budget's reference register"
        continue
      }
      set was [get_property [get_cells $cell] ref_name]
      set next [vt::next $was $step]
      if {$next eq ""} continue
      lassign [vt::worst] setup hold tns hold_tns
      replace_cell [get_cells $cell] $next
      vt::full_update
      lassign [vt::worst] setup2 hold2 tns2 hold_tns2
      set better [expr {$side eq "max" ? $tns2 > $tns : $hold_tns2 > $hold_tns}]
      set inside [vt::inside $cell $earliest $latest]
      if {!$better || !$inside || $setup2 < min($setup, $vt::setup_floor) || $hold2 < min($hold, $vt::hold_floor)} {
        replace_cell [get_cells $cell] $was
        vt::full_update
        dict set frozen $cell [format "%s %s clock: setup %.1f -> %.1f, hold %.1f -> %.1f ps" $was $next $setup $setup2 $hold $hold2]
      } else {
        incr kept
        utl::info FLW 91 [format "clock driver %s %s -> %s: setup %.1f -> %.1f ps (TNS %.1f -> %.1f), hold %.1f -> %.1f ps" \
          $cell $was $next $setup $setup2 $tns $tns2 $hold $hold2]
      }
    }
  }
  return $kept
}

# pins over their slew limit, from the checker's own list
proc vt::slew_violators {} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set text [utl::redirectStringEnd]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+.*\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# the driver of each such pin's net goes a step faster, a stronger output into the same wire,
# where its hold allows
proc vt::repair_slew {} {
  variable frozen
  set total 0
  for {set pass 0} {$pass < $vt::passes} {incr pass} {
    set violators [vt::slew_violators]
    set cells {}
    foreach name $violators {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      } else {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      }
      if {[llength $driver] != 1} continue
      set iterm [sta::sta_to_db_pin $driver]
      if {$iterm eq "NULL"} continue
      set inst [get_cells -of_objects $driver]
      set cell [get_full_name $inst]
      if {[dict exists $cells $cell] || [dict exists $frozen $cell]} continue
      set db [$iterm getInst]
      if {[$db isDoNotTouch] || [[$db getMaster] isBlock]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      set next [vt::next [get_property $inst ref_name] max]
      if {$next ne ""} {
        dict set cells $cell [list [get_full_name $driver] $next]
      }
    }
    if {[dict size $cells] == 0} break
    set kept [vt::swap $cells min $vt::hold_floor]
    incr total $kept
    utl::info FLW 99 [format "slew pass %d: %d pins over their limit, %d drivers swapped, %d kept" \
      $pass [llength $violators] [dict size $cells] $kept]
    if {$kept == 0} break
  }
  return $total
}

# clock cells that the level names (flow/<level>/vt.tcl) go to SLVT before the repairs; their
# sinks come earlier together
proc vt::clock_cells {patterns} {
  variable frozen
  lassign [vt::clock_range] earliest latest
  set was {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {[dict exists $frozen $name]} continue
      if {[regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} faster] && [vt::allowed $faster]} {
        replace_cell $cell $faster
        dict set was $name $master
      }
    }
  }
  vt::full_update
  # as for the clock drivers' moves, no register may leave the range that the top's registers
  # spanned before the step (top_vt_skew: port 15's SLVT tail gate brought its registers to
  # 401.9 ps, the home's earliest, and the flat skew to 104.2 ps)
  set undone 0
  dict for {name master} $was {
    if {![vt::inside $name $earliest $latest]} {
      replace_cell [get_cells $name] $master
      dict set frozen $name "$master SLVT clock gate: its registers would leave the clock range"
      incr undone
    } elseif {[vt::feeds_reference $name]} {
      replace_cell [get_cells $name] $master
      dict set frozen $name "$master SLVT clock gate: it drives a port budget's reference register"
      incr undone
    }
  }
  if {$undone > 0} { vt::full_update }
  set count [expr {[dict size $was] - $undone}]
  utl::info FLW 92 "$count clock cells made SLVT, $undone left as they were to keep the clock range or a port budget's reference"
  return $count
}

proc vt::report {name} {
  set file $flow::reports/$name.rpt
  # the checker's list is read through a redirect of its own, which cannot sit inside the file's
  set slews [llength [vt::slew_violators]]
  utl::redirectFileBegin $file
  puts "stage $name, mode [file rootname [file tail $::env(FLOW_SDC)]]"
  foreach scene {ss ff} {
    foreach {side label} {max setup min hold} {
      puts [format "%s_%s_ps %.1f" $label $scene [expr {[sta::worst_slack_scene [sta::find_scene $scene] $side] * 1e12}]]
    }
  }
  puts [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  puts "slew_violations $slews"
  foreach {key value} [flow::vt_shares] {
    puts [format "%s %s" $key [expr {[string is integer $value] ? $value : [format %.1f $value]}]]
  }
  puts ""
  puts "cells taken back: [dict size $vt::frozen]"
  dict for {cell why} $vt::frozen {
    puts "  $cell $why"
  }
  puts ""
  report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay min -scenes {ss ff} -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay max -scenes ss -group_path_count 2 -endpoint_path_count 1 -digits 1
  report_checks -path_delay min -scenes {ss ff} -group_path_count 2 -endpoint_path_count 1 -digits 1
  utl::redirectFileEnd
  puts [exec head -12 $file]
}

if {$vt::step eq "extract"} {
  # extraction drops the router's patches from the database in memory, so this session saves
  # nothing but the parasitics
  flow::load $::env(FLOW_VT_FROM) 1
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $flow::platform/rcx_patterns.rules
  write_spef $vt::spef
} else {
  # the mode's constraints as sign-off reads them: after the parasitics, with clocks propagated
  flow::load $::env(FLOW_VT_FROM) 0
  foreach corner {ss ff} {
    read_spef -corner $corner $vt::spef
  }
  set ::clock_tree_built 1
  flow::read_constraints
  set_propagated_clock [all_clocks]

  set vt::frozen {}
  set name $::env(FLOW_VT_TO)
  vt::report ${name}_before
  set start [clock seconds]
  # clock moves only by the mode whose clock the home's insertion and skew limits read: in shift
  # the gates pass the clock through, and the range of arrivals is another (top_vt_skew's guard,
  # taken in its shift session, let port 15's tail gate go SLVT)
  set mode [file rootname [file tail $::env(FLOW_SDC)]]
  set clock_moves [expr {$mode eq $vt_clock_mode}]
  if {$clock_moves} {
    vt::clock_cells $vt_clock_cells
  }
  set stronger [vt::repair_slew]
  set faster [vt::repair max]
  set slower [vt::repair min]
  # hold swaps may leave setup under its margin again where the floor allowed it
  set faster [expr {$faster + [vt::repair max]}]
  set clocks [expr {$clock_moves ? [vt::repair_clock] : 0}]
  utl::info FLW 94 "[file rootname [file tail $::env(FLOW_SDC)]]: $stronger slew drivers and $faster cells a step faster, $slower a step slower, $clocks clock drivers, [dict size $vt::frozen] left as they were, [expr {[clock seconds] - $start}] s"
  vt::report $name
  flow::save $name
}
