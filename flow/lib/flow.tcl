# shared by every stage; settings come from flow/common.mk through the environment

namespace eval flow {
  variable level $::env(FLOW_LEVEL)
  variable build $::env(FLOW_BUILD)
  variable reports $::env(FLOW_REPORTS)
  variable platform $::env(FLOW_PLATFORM)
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

proc flow::load {stage} {
  flow::read_libraries
  read_db $flow::build/$stage.odb
  flow::setup
}

# everything a stage needs after the design is in
proc flow::setup {} {
  flow::read_constraints
  source $flow::platform/setRC.tcl
  set_dont_use $::env(FLOW_DONT_USE)
  source flow/$flow::level/setup.tcl
  if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    flow::set_layers
  }
}

proc flow::set_layers {} {
  set_routing_layers -signal $flow::signal_layers -clock $flow::signal_layers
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

