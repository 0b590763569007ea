# the epoch counters and arbiters packed into the spine's western half at 0.55 and overflowed
# horizontally there at global route; spread over the whole spine, with congestion-driven inflation
set ::flow::place_density 0.40
set ::flow::place_options {-routability_driven}
set ::flow::port_buffer BUFx4_ASAP7_75t_R
set ::flow::output_buffer BUFx4_ASAP7_75t_R
set ::flow::tie_low {TIELOx1_ASAP7_75t_L L}
set ::flow::tie_high {TIEHIx1_ASAP7_75t_L H}
# the global route read the crossbar and the register port's crossings 100 to 250 ps worse than the
# placement estimate after the tree (top_fold_copies), and setup is not repaired on the route
set ::flow::setup_margin 100
set ::flow::max_utilization 70
# M2 to M5 keep 20% of their tracks for the detailed router: with 30% the first route left its
# overflow on M6 and M7 (33 of 36) while M3 and M5 were under a third used, and the router
# itself proposed 18% (GRT-0704, spread_trial)
set ::flow::routing_adjustment 0.2

# crossbar: the fan-in cone of each bank's request pins, back to the registers, is moved into the
# half of the spine beside that bank once global placement is done; cells that several cones share
# stay free. The global placer diverged with the cones as regions (GPL-0305), and the detailed
# placer took over ten minutes with them as groups, so the cone's spread is scaled into the area
# under the bank and the legalizer keeps it there.
proc request_cone {bank} {
  set pending {}
  foreach iterm [$bank getITerms] {
    if {[regexp {^req_(valid|data)} [[$iterm getMTerm] getName]]} {
      lappend pending [$iterm getNet]
    }
  }
  set seen {}
  set cone {}
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      # the power controller's copy of hold for this arbiter goes with it
      if {[string match *hold_copy* [$inst getName]]} {
        lappend cone $inst
        continue
      }
      if {[$inst isFixed] || [$master isBlock] || [regexp {^(DFF|SDF|ICG|TIE)} [$master getName]]} continue
      lappend cone $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return $cone
}

proc keep_crossbar_under_banks {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "hn_bank" && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      dict set banks $index $inst
    }
  }
  set owners {}
  set cells {}
  dict for {index inst} $banks {
    foreach cell [request_cone $inst] {
      dict lappend owners [$cell getName] $index
      dict set cells [$cell getName] $cell
    }
  }
  set spine_low [[[dict get $banks 4] getBBox] yMax]
  set spine_high [[[dict get $banks 0] getBBox] yMin]
  set spine_split [expr {($spine_low + $spine_high) / 2}]
  set margin [expr {round(2.0 * $dbu)}]
  dict for {index inst} $banks {
    set members {}
    dict for {name banks_of_cell} $owners {
      if {[lsort -unique $banks_of_cell] eq $index} {
        lappend members [dict get $cells $name]
      }
    }
    if {[llength $members] == 0} {
      error "no crossbar cells found for bank $index"
    }
    set box [$inst getBBox]
    set x_low [expr {[$box xMin] + $margin}]
    set x_high [expr {[$box xMax] - $margin}]
    if {$index < 4} {
      set y_low [expr {$spine_split + $margin}]
      set y_high [expr {$spine_high - $margin}]
    } else {
      set y_low [expr {$spine_low + 3 * $margin}]
      set y_high [expr {$spine_split - $margin}]
    }
    set xs [lmap cell $members {lindex [$cell getLocation] 0}]
    set ys [lmap cell $members {lindex [$cell getLocation] 1}]
    set from_x [tcl::mathfunc::min {*}$xs]
    set from_y [tcl::mathfunc::min {*}$ys]
    set span_x [expr {max(1, [tcl::mathfunc::max {*}$xs] - $from_x)}]
    set span_y [expr {max(1, [tcl::mathfunc::max {*}$ys] - $from_y)}]
    set scale_x [expr {min(1.0, double($x_high - $x_low) / $span_x)}]
    set scale_y [expr {min(1.0, double($y_high - $y_low) / $span_y)}]
    set centre_x [expr {($x_low + $x_high) / 2}]
    set centre_y [expr {($y_low + $y_high) / 2}]
    foreach cell $members {
      lassign [$cell getLocation] x y
      set new_x [expr {round($centre_x + ($x - $from_x - $span_x / 2.0) * $scale_x)}]
      set new_y [expr {round($centre_y + ($y - $from_y - $span_y / 2.0) * $scale_y)}]
      $cell setLocation $new_x $new_y
    }
    puts [format "babax_hn: crossbar %d, %d cells moved under the bank from a spread of %.0f x %.0f um" \
      $index [llength $members] [expr {$span_x / double($dbu)}] [expr {$span_y / double($dbu)}]]
  }
  odb::dbBoolProperty_create $block crossbar_under_banks 1
}

# port buffer entries: each buffer's head and tail registers and their clock gates stay in the
# spine. The placer put one port's tail beside its pins in the south strip, 100 um from its gate
# and the trunk's gate tap, which put 785 ps of insertion on those registers (port_trial)
proc keep_port_entries_in_spine {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lows {}
  set highs {}
  set wests {}
  set easts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "hn_bank"} continue
    lappend lows [[$inst getBBox] yMax]
    lappend highs [[$inst getBBox] yMin]
    lappend wests [[$inst getBBox] xMin]
    lappend easts [[$inst getBBox] xMax]
  }
  set spine_low [tcl::mathfunc::min {*}$lows]
  set spine_high [tcl::mathfunc::max {*}$highs]
  set spine_west [tcl::mathfunc::min {*}$wests]
  set spine_east [tcl::mathfunc::max {*}$easts]
  set margin [expr {round(2.0 * $dbu)}]

  # eight ports' entries piled up within 70 um of the die's centre and the global route
  # overflowed at that pile's west edge (spine_route: 85, all in one band); each port gets a slice
  # of the spine's length of its own, in the order of the entries' mean x (spread_trial: 36)
  set entries {}
  foreach inst [$block getInsts] {
    if {![regexp {^g_port\\?\[(\d+)\\?\]\.u_buffer\.(head_data|tail_data|u_head_gate|u_tail_gate)} [$inst getName] -> port]} continue
    dict lappend entries $port $inst
  }
  set means {}
  dict for {port insts} $entries {
    set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
    lappend means [list $port [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]]
  }
  set order [lsort -real -index 1 $means]
  set slice [expr {double($spine_east - $spine_west - 2 * $margin) / [llength $order]}]
  set moved 0
  set rank 0
  set drivers 0
  foreach pair $order {
    lassign $pair port mean
    set insts [dict get $entries $port]
    set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
    set span [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set scale [expr {min(1.0, 0.9 * $slice / $span)}]
    set centre [expr {$spine_west + $margin + ($rank + 0.5) * $slice}]
    foreach inst $insts {
      lassign [$inst getLocation] x y
      set new_x [expr {round($centre + ($x - $mean) * $scale)}]
      set new_y [expr {min(max($y, $spine_low + $margin), $spine_high - $margin)}]
      $inst setLocation $new_x $new_y
      incr moved
      # the gate that alone feeds a register's data pin (the entry's input select) goes beside it, and
      # the buffers between them, which global placement's repair laid out for their old places,
      # go: left behind, port 15's head select sat 153 um from its register, and port 1's head
      # register's input ran 170 um east through such buffers and back (top_clamp_buffers, -170 and
      # -116 ps at the route)
      set data [$inst findITerm D]
      if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
      set net [$data getNet]
      set chain {}
      set driver ""
      while {[llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
        set source ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
        }
        if {$source eq ""} break
        if {[removable_buffer $source]} {
          lappend chain $source
          set net [[$source findITerm A] getNet]
          if {$net eq "NULL"} break
          continue
        }
        set driver $source
        break
      }
      if {$driver eq ""} continue
      set master [$driver getMaster]
      if {[$driver isFixed] || [$master isBlock] || [regexp {^(DFF|SDF|ICG|TIE|BUF)} [$master getName]]} continue
      $driver setLocation $new_x $new_y
      foreach buffer $chain { lappend ::entry_chain_buffers [$buffer getName] }
      incr drivers
    }
    incr rank
  }
  puts "babax_hn: $moved port buffer entry cells moved into the spine, [llength $order] slices of [format %.1f [expr {$slice / $dbu}]] um, $drivers input selects beside their registers"
}

# a buffer that may go: not the clamps' own, not on a held net, a port's net or a clock, not dont_touch.
# Only the chains between an entry register and its input select go, and remove_buffers takes them
# as separate arguments: given one list, it removed all 10,943 buffers of the design (RSZ-0026), and
# repair rebuilt the 990-load tree of an epoch control as a 13-stage chain of slew buffers (-32 ps
# at placement and -40 ps after the tree, against +11.5 and -1.8 ps; top_entry_moves' trials)
proc removable_buffer {inst} {
  if {$inst eq "NULL" || ![regexp {^BUF} [[$inst getMaster] getName]]} { return 0 }
  if {[string match clamp_net_buffer_* [$inst getName]] || [$inst isFixed] || [$inst isDoNotTouch]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net isDoNotTouch] || [llength [$net getBTerms]] > 0 || [$net getSigType] ne "SIGNAL"} { return 0 }
  }
  return 1
}

proc remove_entry_chain_buffers {} {
  set buffers [get_cells -quiet [lsort -unique $::entry_chain_buffers]]
  if {[llength $buffers] != [llength [lsort -unique $::entry_chain_buffers]]} {
    error "remove_entry_chain_buffers: [llength [lsort -unique $::entry_chain_buffers]] buffers listed, [llength $buffers] found by name"
  }
  if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
  }
  puts "babax_hn: [llength $buffers] buffers between entry registers and their input selects removed"
}

set sample [lindex [get_cells -quiet *hold_copy*] 0]
if {$sample ne "" && [[sta::sta_to_db_inst $sample] getPlacementStatus] eq "PLACED"
    && [odb::dbBoolProperty_find [ord::get_db_block] crossbar_under_banks] eq "NULL"} {
  keep_crossbar_under_banks
  set ::entry_chain_buffers {}
  keep_port_entries_in_spine
  remove_entry_chain_buffers
  # the clamps' own buffers held their places beside the clamps through global placement
  # (flow/babax_hn/floorplan.tcl); from here repair may size them and the legalizer move them
  set freed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clamp_net_buffer_* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      incr freed
    }
  }
  puts "babax_hn: $freed clamp net buffers freed for repair"
}

# the clamp enables are buffered by hand at the floorplan, and repair stops (ODB-0370) when it tries
# to rebuffer a net whose loads are dont_touch
set clamp_enables [get_nets -quiet -of_objects [get_pins -quiet -of_objects [get_cells -quiet {*u_clamp*.u_and *u_clamp*.u_or}] -filter "name == B"]]
if {[llength $clamp_enables] > 0} {
  set_dont_touch $clamp_enables
}
