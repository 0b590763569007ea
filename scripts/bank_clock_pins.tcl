# run from the project's root: sta -no_init -no_splash -exit scripts/bank_clock_pins.tcl
# with the inputs of scripts/flat_timing.tcl; arrival at SS of the clock at each bank's first
# clock cells, flat and extracted, against the root-to-bank-pin budget (BANK_PIN_MAX_PS)

set ::env(FLAT_MODE) func
set ::env(FLAT_CORNER) SS
set ::env(FLAT_CLOCKS) propagated
set flat_load_only 1
source [file dirname [info script]]/flat_timing.tcl

set budget [setting BANK_PIN_MAX_PS 350]
set late 0
set count 0
for {set index 0} {$index < 8} {incr index} {
  set net [get_nets -quiet "g_bank\\\[$index\\\].u_bank/clk"]
  if {$net eq ""} {
    error "bank $index has no clk net"
  }
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "[get_full_name $pin] has no arrival"
    }
    puts [format "bank %d %-40s %6.1f ps" $index [get_full_name $pin] $arrival]
    incr count
    if {$arrival > $budget} { incr late }
  }
}
if {$count == 0} {
  error "no clock cell found in any bank"
}
if {$late > 0} {
  puts "bank clock pins: FAIL ($late of $count clock cells after $budget ps)"
  exit 1
}
puts "bank clock pins: PASS ($count clock cells within $budget ps)"
