# the routed database's last timing fixes by threshold voltage alone. An ASAP7 cell's R, L and SL
# flavours have the same outline, pins and obstructions (the three cell LEFs differ only in the
# implant layers), so a swap needs no placement and no routing, and the ECO stage's route stays as
# it is. Each step runs in a session of its own (flow/lib/vt_sessions.tcl, flow/lib/vt_mode.tcl).
source flow/lib/flow.tcl
source flow/lib/vt_sessions.tcl

set start [clock seconds]
vt_sessions::run 5_5_vt $::env(FLOW_PREVIOUS) 5_5_vt $flow::build/5_5_vt_routed.spef
utl::info FLW 97 "threshold-voltage stage: [expr {[clock seconds] - $start}] s"
