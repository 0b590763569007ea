# the threshold-voltage swaps of a routed database as sessions of their own (flow/lib/vt_mode.tcl),
# shared by the threshold-voltage stage (flow/lib/vt_eco.tcl) and the closing stage
# (flow/lib/close_eco.tcl):
# - extraction of the routed database, which drops the router's patches from the database in
#   memory, so that session saves only the parasitics;
# - each mode in turn, by its own constraints: setup at SS and hold at SS and FF, on the extracted
#   wires, twice round the modes so that a later mode's swaps are judged by the earlier ones too.
# A session of its own for each mode also reads the port budgets anew: they are set against the
# register nearest the mean clock arrival, which sign-off chooses again on the saved layout.

namespace eval vt_sessions {
  variable openroad [auto_execok openroad]
}
if {$vt_sessions::openroad eq ""} {
  utl::error FLW 95 "openroad is not on PATH for the stage's sessions"
}
# the level's modes, in the order of their sessions, from flow/<level>/vt.tcl
set vt_modes {}
source flow/$flow::level/vt.tcl
if {[llength $vt_modes] == 0} {
  utl::error FLW 98 "flow/$flow::level/vt.tcl names no modes"
}

proc vt_sessions::session {stage step from to sdc spef} {
  variable openroad
  set ::env(FLOW_VT_STEP) $step
  set ::env(FLOW_VT_FROM) $from
  set ::env(FLOW_VT_TO) $to
  set ::env(FLOW_VT_SPEF) $spef
  set ::env(FLOW_SDC) $sdc
  set log $flow::build/logs/${stage}_$to.log
  if {[catch {exec {*}$openroad -no_init -no_splash -threads $::env(FLOW_THREADS) -exit flow/lib/vt_mode.tcl > $log 2>@1} message]} {
    utl::error FLW 96 "session $to failed ($message), log in $log"
  }
  foreach line [split [exec cat $log] "\n"] {
    if {[regexp {FLW-009[1234]|FLW-0099|^(setup|hold)_(ss|ff)_ps} $line]} { puts $line }
  }
}

# from the database "from" to the database "to", through the level's modes twice; the databases
# between them are deleted once the next session has read them
proc vt_sessions::run {stage from to spef} {
  global vt_modes
  file mkdir $flow::build/logs
  set sdc_dir [file dirname $::env(FLOW_SDC)]
  set sdc $::env(FLOW_SDC)
  vt_sessions::session $stage extract $from extract $sdc $spef
  set first $from
  set sessions [concat $vt_modes $vt_modes]
  set index 0
  foreach mode $sessions {
    incr index
    set next [expr {$index == [llength $sessions] ? $to : "${to}_${index}_$mode"}]
    vt_sessions::session $stage $mode $from $next $sdc_dir/$mode.sdc $spef
    if {$from ne $first} {
      file delete $flow::build/$from.odb
    }
    set from $next
  }
  set ::env(FLOW_SDC) $sdc
}
