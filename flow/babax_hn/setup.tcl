# top settings shared by every stage

set ::flow::signal_layers M2-M7
set ::flow::clock_pin clk

# the power controller's registers and its copies of isolation at the clamps are not on scan chains
set ::flow::scan_exclude {u_power.* *u_clamp_high.isolation_reg}

# M8 and M9 carry only the supply mesh; the platform gives them no resistance
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# signal wires are estimated with the platform's average (32.3 ohm/um), not the M4 to M7 average
# that the top used before: the first global route laid the long runs on M2 (spine_route, a
# 281 um net with 148 um of M2 at 397 ps), and on the platform's figure placement buffers them
# (spread_rc_trial)

# clamp gates and the case-analysis buffers of fold and isolation are instantiated and stay as they are
set held [get_cells -quiet {*u_clamp*.u_and *u_clamp*.u_or *u_fold_hold u_power.u_isolation_hold}]
if {[llength $held] > 0} {
  set_dont_touch $held
}

# a switched bank's output goes straight into its clamp: a buffer between them would take a
# floating input while the rail is off
set clamped [get_nets -quiet -of_objects [get_pins -quiet {*u_clamp*.u_and/A *u_clamp*.u_or/A}]]
if {[llength $clamped] > 0} {
  set_dont_touch $clamped
}

# scan chains by clock port: chain N runs from scan_in[N] to scan_out[N]; the banks' chains 0 to 31 are in the RTL
set ::flow::scan_chains {clk {32 33 34 35 36 37 38 39} reg_clk {40}}

# the clock trunk and its branches run on M6 and M7, above the banks' M5 straps
set ::flow::clock_layers M6-M7

# clock trunk: delay buffers (31 to 34 ps each at SS) ahead of a column's register tree bring
# it level with the gated port-buffer subtrees (487 to 544 ps at SS). On top_route's layout the
# column trees reached their registers at 473 ps (column 0, 1,072 registers), 519 ps (column 1),
# 444 ps (column 2, 82 registers) and 556 ps (column 3, behind two delay buffers) on average,
# which put port registers 84 ps from their mean arrival
set ::flow::trunk_delay_cell BUFx4_ASAP7_75t_L
set ::flow::trunk_delay_stages {1 0 2 1}
set ::flow::clock_gate_masters {ICG*}
# clock gates with more registers than this behind them take the trunk's half stage (clock_trunk.tcl)
set ::flow::trunk_early_gate_sinks 256
set ::flow::other_clock_pins {reg_clk}

# trunk repeaters at most 150 um apart on the wide rule, the H's own segment length, which keeps
# edges near 40 ps at SS; the stronger buffer where a stage drives two branches
set ::flow::trunk_spacing 150.0
set ::flow::trunk_branch_buffer BUFx16f_ASAP7_75t_L
set ::flow::trunk_wire_width 0.16
set ::flow::trunk_wire_spacing 0.072

# the first full pass goes on to detailed routing with whatever overflow ten rounds of global
# routing leave: each round took over two minutes
set ::flow::route_options {-allow_congestion}
set ::flow::route_iterations 10

# M6 and M7 keep their whole capacity, as in the placed route that converged: their wide pitch
# leaves the detailed router room, and the 30% reserve there left 11,036 of overflow
set ::flow::upper_routing_adjustment {M6-M7 0}

# setup repair on the global route's parasitics reroutes every net it touches, and on the top
# it made no step in 11 minutes on 1,329 endpoints (top_fold_copies); setup is repaired after the
# tree with margin, and the top's global-route stage (stage_grt.tcl) repairs slew, capacitance
# and hold

# scan_mode is held at 0 by the functional constraints, so that repair left its buffered net to
# hundreds of loads untouched (2.7 ns of slew at sign-off); after the tree it is freed like scan_en
set ::flow::scan_controls {scan_en scan_mode}

# the core reset, fold and scan_mode reach registers across the whole spine and every bank; each
# gets a tree by location like scan_en: left to repair, fold became a chain of 30 slew buffers
set ::flow::control_nets {scan_mode core_rst_n fold}
