# shared by every stage; settings come from flow/common.mk through the environment

namespace eval flow {
  variable level $::env(FLOW_LEVEL)
  variable build $::env(FLOW_BUILD)
  variable reports $::env(FLOW_REPORTS)
  variable platform $::env(FLOW_PLATFORM)

  # scan enable tree, which repair leaves alone while case analysis holds the net
  variable scan_enable_fanout 24
  variable scan_enable_leaf BUFx4_ASAP7_75t_R
  variable scan_enable_trunk BUFx8_ASAP7_75t_R

  # global placement
  variable place_options {}

  # global route
  variable route_options {}
  variable grt_repair 1
  variable grt_repair_setup 1
  variable route_iterations 50

  # clock tree
  variable clock_layers M4-M5
  variable clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  variable clock_root_buffer BUFx12f_ASAP7_75t_L
  variable scan_controls {scan_en}
  variable hold_margin 5
  variable repair_setup 1
  variable late_clock_masters {}
  variable late_clock_pin clk
  variable late_clock_buffer BUFx8_ASAP7_75t_L
  variable clock_cluster_size 20
  variable clock_cluster_diameter 50
  variable clock_gate_cell {}

  # physical-only cells, left out of the netlist
  variable filler_cells {}
  variable physical_cells {}
  foreach vt {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend filler_cells ${cell}_ASAP7_75t_$vt
    }
    lappend physical_cells TAPCELL_ASAP7_75t_$vt
  }
  set physical_cells [concat $physical_cells $filler_cells]

  # a second timing repair on global-route parasitics, for levels whose nets detour around macros
  variable route_repair 0

  # long control nets that get a buffer tree by location before repair; a port stands for the net
  # behind its input buffer
  variable control_nets {}

  # endpoints, by pin pattern, that setup repair leaves alone
  variable repair_setup_skip {}
}

proc flow::skip_setup_endpoints {} {
  if {$flow::repair_setup_skip eq ""} { return {} }
  set pins [get_pins -quiet $flow::repair_setup_skip]
  if {[llength $pins] > 0} {
    set_false_path -setup -to $pins
  }
  return $pins
}

proc flow::restore_setup_endpoints {pins} {
  if {[llength $pins] > 0} {
    unset_path_exceptions -setup -to $pins
  }
}

proc flow::repair_setup_paths {args} {
  set skipped [flow::skip_setup_endpoints]
  set start [clock seconds]
  repair_timing -setup -setup_margin $flow::setup_margin -max_utilization $flow::max_utilization {*}$args
  flow::restore_setup_endpoints $skipped
  utl::info FLW 50 "setup repair: [expr {[clock seconds] - $start}] s, [llength $skipped] endpoints left out"
}

proc flow::repair_hold_paths {} {
  set start [clock seconds]
  repair_timing -hold -hold_margin $flow::hold_margin -allow_setup_violations -max_utilization $flow::max_utilization
  utl::info FLW 51 "hold repair: [expr {[clock seconds] - $start}] s"
}

proc flow::read_libraries {} {
  source $flow::platform/liberty_suppressions.tcl
  # the fast and slow views of a few cells list their arcs differently
  suppress_message STA 1111
  define_corners ss ff
  foreach lib $::env(FLOW_SS_LIBS) {
    read_liberty -corner ss $lib
  }
  foreach lib $::env(FLOW_FF_LIBS) {
    read_liberty -corner ff $lib
  }
}

# a name that matches nothing is an error here, not a warning
proc flow::read_constraints {} {
  set sdc $::env(FLOW_SDC)
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    utl::error FLW 1 "$sdc: $message"
  }
  foreach line [split $log "\n"] {
    if {[regexp {not found|matches nothing|no .* match} $line]} {
      utl::error FLW 2 "$sdc: $line"
    }
  }
}

proc flow::load {stage {clocked 0}} {
  flow::read_libraries
  read_db $flow::build/$stage.odb
  set ::clock_tree_built $clocked
  flow::setup
  if {$clocked} {
    flow::clock_tree_built
  }
}

# after the tree: port budgets follow its mean arrival, and the scan enables switch, so that
# repair sees the shift paths (their hold) and the enable tree in one pass
proc flow::clock_tree_built {} {
  set ::clock_tree_built 1
  flow::read_constraints
  set_propagated_clock [all_clocks]
  foreach port $flow::scan_controls {
    unset_case_analysis [get_ports $port]
    # the enable switches only in shift, at 10 ns, whose own timing judges its setup: here it is
    # left out of setup repair, and its hold stays
    set_false_path -setup -from [get_ports $port]
  }
}

# everything a stage needs after the design is in
proc flow::setup {} {
  flow::read_constraints
  source $flow::platform/setRC.tcl
  set_dont_use $::env(FLOW_DONT_USE)
  source flow/$flow::level/setup.tcl
  lassign [split $flow::clock_layers -] low high
  set_wire_rc -clock -layers [list $low $high]
  if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    flow::set_layers
  }
}

proc flow::set_layers {} {
  set_routing_layers -signal $flow::signal_layers -clock $flow::clock_layers
}

# cells added since the last stage get their supply pins here
proc flow::save {stage} {
  global_connect
  write_db $flow::build/$stage.odb
}

proc flow::cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {$area / $dbu / $dbu}]
}

# share of each threshold voltage among standard cells
proc flow::vt_shares {} {
  array set count {R 0 L 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      incr count($vt)
      incr total
    }
  }
  return [list cells $total rvt_pct [expr {100.0 * $count(R) / $total}] \
    lvt_pct [expr {100.0 * $count(L) / $total}] slvt_pct [expr {100.0 * $count(SL) / $total}]]
}

proc flow::report {stage {paths 0}} {
  set file $flow::reports/$stage.rpt
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set area [flow::cell_area]
  utl::redirectFileBegin $file
  puts "stage $stage"
  puts [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts [format "hold_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts [format "area_um2 %.1f" $area]
  puts [format "core_um2 %.1f" $core_area]
  puts [format "utilization_pct %.1f" [expr {100.0 * $area / $core_area}]]
  foreach {key value} [flow::vt_shares] {
    puts [format "%s %s" $key [expr {[string is integer $value] ? $value : [format %.1f $value]}]]
  }
  if {$paths > 0} {
    puts ""
    report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1
  }
  utl::redirectFileEnd
  puts [exec head -12 $file]
}


# split {pin x y} loads at the median of the longer side until each group fits
proc flow::split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
  set side [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $side $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [flow::split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [flow::split_loads [lrange $sorted $half end] $limit]]
}

# a buffer tree on a net, built from the loads up, one buffer for each group of nearby loads
proc flow::buffer_tree {net_name prefix} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set limit $flow::scan_enable_fanout
  set cell $flow::scan_enable_leaf
  set level 0
  set added 0
  while {1} {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $net_name]] {
      if {[get_property $pin direction] ne "input"} continue
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      lappend loads [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $loads] <= $limit} break
    set index 0
    foreach group [flow::split_loads $loads $limit] {
      set x 0.0
      set y 0.0
      foreach load $group {
        set x [expr {$x + [lindex $load 1]}]
        set y [expr {$y + [lindex $load 2]}]
      }
      set count [llength $group]
      set name ${prefix}_${level}_$index
      insert_buffer -buffer_cell $cell -net $net_name -load_pins [lmap load $group {lindex $load 0}] \
        -location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]] \
        -buffer_name $name -net_name ${name}_net
      incr index
      incr added
    }
    utl::info FLW 21 "$net_name: level $level, [llength $loads] loads in $index groups"
    set cell $flow::scan_enable_trunk
    incr level
  }
  return $added
}

# the driver pin of a control: a port's input buffer, or an inner net's driver
proc flow::control_driver {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  set net [expr {$term eq "NULL" ? [$block findNet $name] : [$term getNet]}]
  if {$net eq "NULL"} {
    utl::error FLW 25 "no net for control $name"
  }
  set loads [$net getITerms]
  if {$term ne "NULL" && [llength $loads] == 1} {
    return [[[lindex $loads 0] getInst] findITerm Y]
  }
  foreach iterm $loads {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  utl::error FLW 26 "control $name has no driver in the design"
}

# a control's loads from the net up: the placer's buffers go, and a tree by location takes their
# place, so that repair does not leave the net as a chain of slew buffers across the die; an
# inverter on the way starts a tree of its own
proc flow::control_tree {name {driver ""}} {
  if {$driver eq ""} {
    set driver [flow::control_driver $name]
  }
  set buffers {}
  set inverters {}
  set nets [list [$driver getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst isDoNotTouch]} continue
      set master [[$inst getMaster] getName]
      if {[string match INV* $master]} {
        lappend inverters [$inst findITerm Y]
      } elseif {[string match BUF* $master]} {
        lappend buffers [get_cells [string map {\\ {}} [$inst getName]]]
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
  }
  set net [$driver getNet]
  set tree [flow::buffer_tree [$net getName] [regsub -all {[^A-Za-z0-9]} $name _]_tree]
  utl::info FLW 24 "control $name: [llength $buffers] buffers removed, $tree in a tree on [$net getName]"
  set index 0
  foreach output $inverters {
    if {[llength [[$output getNet] getITerms]] > $flow::scan_enable_fanout} {
      flow::control_tree ${name}_inverted_$index $output
      incr index
    }
  }
}
