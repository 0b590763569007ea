# top settings shared by every stage

set ::flow::signal_layers M2-M7
set ::flow::clock_pin clk

# the power controller's registers are not on scan chains
set ::flow::scan_exclude {u_power.*}

# M8 and M9 carry only the supply mesh; the platform gives them no resistance
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# clamp gates and the power controller's hold buffers are instantiated cells and stay as they are
set held [get_cells -quiet {*u_clamp* u_power.u_fold_hold u_power.u_isolation_hold}]
if {[llength $held] > 0} {
  set_dont_touch $held
}
