# core and register port clocks, core period from the mode file
create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 33 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# an SRAM with only a typical view takes twice the margin; the bank's own model already carries it
set typical_only [get_lib_cells -quiet */fakeram_256x64]
if {[llength $typical_only] > 0} {
  set_timing_derate -early -cell_delay 0.90 $typical_only
  set_timing_derate -late -cell_delay 1.10 $typical_only
}

# clk to reg_clk: ack and read data pass a synchronizer or are held by the handshake, so only the wire is bounded
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] 1111
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# reg_clk to clk: request, index and write data are synchronized or held until ack, so only the wire is bounded
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] 1111
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# asynchronous inputs each enter a two-stage synchronizer; a bound of one clk period keeps the first stage close
set_max_delay -ignore_clock_latency -from [get_ports {rst_n pwr_sw_good}] 1111
# asynchronous inputs have no hold relation to any clock
set_false_path -hold -from [get_ports {rst_n pwr_sw_good}]
# the register port reset is synchronized in reg_clk, bounded by one reg_clk period
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] 10000
# asynchronous input, no hold relation to reg_clk
set_false_path -hold -from [get_ports reg_rst_n]
