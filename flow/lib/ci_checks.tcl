# constraint and supply checks on a placed database, one mode's SDC a session
source flow/lib/flow.tcl
flow::load $::env(FLOW_CHECK_STAGE)

utl::redirectStringBegin
check_setup -no_clock -multiple_clock -loops -generated_clocks
set problems [string trim [utl::redirectStringEnd]]
if {$problems ne ""} {
  puts $problems
  utl::error FLW 30 "$::env(FLOW_SDC): timing setup is not clean"
}

# scan inputs wait open for stitching, and a clock gate whose test enable is held at 1
# passes no edge in this timer (sign-off times those registers); any other
# unconstrained endpoint is an error
set open_inputs 0
set gated {}
foreach inst [[ord::get_db_block] getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input eq "NULL"} continue
  if {[$scan_input getNet] eq "NULL"} {
    incr open_inputs
  }
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      dict set gated [string map {\\ {}} [$inst getName]]/D 1
      # an output port that such a register drives through buffers and inverters is untimed too
      set nets [list [[$inst findITerm QN] getNet]]
      while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach term [$net getBTerms] {
          dict set gated [$term getName] 1
        }
        foreach sink [$net getITerms] {
          set master [[$sink getInst] getMaster]
          if {[$sink isInputSignal] && [regexp {^(BUF|INV)} [$master getName]]} {
            lappend nets [[[$sink getInst] findITerm Y] getNet]
          }
        }
      }
    }
  }
}
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set listed [utl::redirectStringEnd]
set endpoints 0
foreach line [split $listed "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> pin] || [dict exists $gated $pin]} continue
  incr endpoints
  if {![string match */SI $pin]} {
    puts $listed
    utl::error FLW 32 "$::env(FLOW_SDC): $pin is unconstrained"
  }
}
if {$endpoints > $open_inputs} {
  utl::error FLW 33 "$::env(FLOW_SDC): $endpoints unconstrained scan inputs, $open_inputs of them open"
}

check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
utl::info FLW 31 "$::env(FLOW_SDC): constraints, placement and supply clean, $open_inputs scan inputs open for stitching"
