# the routed database's last timing fixes by threshold voltage alone. An ASAP7 cell's R, L and SL
# flavours have the same outline, pins and obstructions (the three cell LEFs differ only in the
# implant layers), so a swap needs no placement and no routing, and the ECO stage's route stays as
# it is. Each step runs in a session of its own (flow/lib/vt_mode.tcl):
# - extraction of the routed database, which drops the router's patches from the database in
#   memory, so that session saves only the parasitics;
# - each mode in turn, by its own constraints: setup at SS and hold at SS and FF, on the extracted
#   wires, twice round the modes so that a later mode's swaps are judged by the earlier ones too.
source flow/lib/flow.tcl

set openroad [auto_execok openroad]
if {$openroad eq ""} {
  utl::error FLW 95 "openroad is not on PATH for the stage's sessions"
}
# the level's modes, in the order of their sessions, from flow/<level>/vt.tcl
set vt_modes {}
source flow/$flow::level/vt.tcl
if {[llength $vt_modes] == 0} {
  utl::error FLW 98 "flow/$flow::level/vt.tcl names no modes"
}
set sdc_dir [file dirname $::env(FLOW_SDC)]

proc vt_session {step from to sdc} {
  global openroad
  set ::env(FLOW_VT_STEP) $step
  set ::env(FLOW_VT_FROM) $from
  set ::env(FLOW_VT_TO) $to
  set ::env(FLOW_SDC) $sdc
  set log $flow::build/logs/5_5_vt_$to.log
  if {[catch {exec {*}$openroad -no_init -no_splash -threads $::env(FLOW_THREADS) -exit flow/lib/vt_mode.tcl > $log 2>@1} message]} {
    utl::error FLW 96 "session $to failed ($message), log in $log"
  }
  foreach line [split [exec cat $log] "\n"] {
    if {[regexp {FLW-009[34]|^(setup|hold)_(ss|ff)_ps} $line]} { puts $line }
  }
}

file mkdir $flow::build/logs
set start [clock seconds]
vt_session extract $::env(FLOW_PREVIOUS) extract $::env(FLOW_SDC)
set from $::env(FLOW_PREVIOUS)
set sessions [concat $vt_modes $vt_modes]
set index 0
foreach mode $sessions {
  incr index
  set to [expr {$index == [llength $sessions] ? "5_5_vt" : "5_5_vt_${index}_$mode"}]
  vt_session $mode $from $to $sdc_dir/$mode.sdc
  if {$from ne $::env(FLOW_PREVIOUS)} {
    file delete $flow::build/$from.odb
  }
  set from $to
}
utl::info FLW 97 "threshold-voltage stage: [expr {[clock seconds] - $start}] s"
