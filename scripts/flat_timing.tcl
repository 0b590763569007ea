# run from the project's root: sta -no_init -no_splash -exit scripts/flat_timing.tcl
# sta passes no arguments, so the inputs come from the environment, as scripts/flat_timing.sh sets them:
# FLAT_MODE, FLAT_CORNER, FLAT_TOP_NETLIST, FLAT_BANK_NETLIST, FLAT_TOP_SPEF and FLAT_BANK_SPEF (a file
# or none), FLAT_OUT, and optionally FLAT_CLOCKS (propagated or ideal) and FLAT_MIN_SLACK_PS.
# With flat_load_only set, the script returns once the design is loaded and constrained.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc readable {path what} {
  if {![file isfile $path] || ![file readable $path]} {
    error "$what $path cannot be read"
  }
  return [file normalize $path]
}

proc copy_edited {from to pattern replacement} {
  set input [open $from]
  set text [read $input]
  close $input
  if {[regsub -all $pattern $text $replacement text] == 0} {
    error "$from holds nothing to edit ($pattern)"
  }
  set output [open $to.new w]
  puts -nonewline $output $text
  close $output
  file rename -force $to.new $to
  return $to
}

set root [file normalize [file dirname [info script]]/..]
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set clocks [setting FLAT_CLOCKS propagated]
set least_slack [setting FLAT_MIN_SLACK_PS 0]
set out [file normalize [setting FLAT_OUT]]
if {$mode ni {func fold shift}} {
  error "FLAT_MODE $mode is none of func, fold, shift"
}
if {$corner ni {SS FF}} {
  error "FLAT_CORNER $corner is neither SS nor FF"
}
if {$clocks ni {propagated ideal}} {
  error "FLAT_CLOCKS $clocks is neither propagated nor ideal"
}
if {![string is double -strict $least_slack]} {
  error "FLAT_MIN_SLACK_PS $least_slack is not a number"
}
set top_netlist [readable [setting FLAT_TOP_NETLIST] "top netlist"]
set bank_netlist [readable [setting FLAT_BANK_NETLIST] "bank netlist"]
set spef_files {}
foreach level {top bank} {
  set path [setting FLAT_[string toupper $level]_SPEF]
  if {$path ne "none"} {
    set path [readable $path "$level parasitics"]
  }
  dict set spef_files $level $path
}
file mkdir $out/liberty

# libraries
set kit [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set cell_groups {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
  SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib}
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group $cell_groups {
    set library [readable $kit/asap7sc7p5t_[format $group $vt $corner] "cell library"]
    # The clock gates give GCLK a falling arc with a condition. Where case analysis holds a gate open
    # (SE in shift), that condition disables the rising arc too and the registers behind it lose their
    # clock, so a copy without the condition is read.
    if {[string match *_SEQ_* $library]} {
      set library [copy_edited $library $out/liberty/[file tail $library] \
        {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} {\1}]
    }
    lappend libraries $library
  }
}

# the SRAM has a typical view only; the fast corner reads it under its own library name, as the flow does
set sram [readable $kit/fakeram_256x64.lib "SRAM library"]
if {$corner eq "FF"} {
  set sram [copy_edited $sram $out/liberty/fakeram_256x64_ff.lib \
    {(?n)^library *\( *fakeram_256x64 *\)} {library (fakeram_256x64_ff)}]
}
lappend libraries $sram

# the fast and slow views of a few cells list their arcs differently
suppress_msg 1111 1212
foreach library $libraries {
  read_liberty $library
}

# netlists
read_verilog $bank_netlist
read_verilog $top_netlist
link_design -no_black_boxes babax_hn
set banks [get_cells -quiet -filter "ref_name == hn_bank" *]
if {[llength $banks] != 8} {
  error "babax_hn holds [llength $banks] hn_bank instances, not 8"
}
foreach bank $banks {
  if {[get_property $bank is_hierarchical] != 1} {
    error "[get_full_name $bank] is not linked to the bank netlist"
  }
}

# Parasitics, the top's first. Only then does a bank's SPEF join its port nets to the top's nets
# through the bank pins, and a later read of the top's SPEF would cut them apart again. A layout
# written flat may hold slashes in its names, and its SPEF then gives another divider.
proc read_parasitics {path {instance ""}} {
  set header [open $path]
  set divider /
  while {[gets $header line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match {\*D_NET*} $line]} break
  }
  close $header
  sta::set_path_divider $divider
  if {$instance eq ""} {
    read_spef $path
  } else {
    read_spef -path $instance $path
  }
  sta::set_path_divider /
}

# A net named as an instance turns its inner nodes into pins that are not found, one warning a node.
# Those nets are counted below as partially annotated instead.
suppress_msg 1652
if {[dict get $spef_files top] ne "none"} {
  read_parasitics [dict get $spef_files top]
}
if {[dict get $spef_files bank] ne "none"} {
  foreach bank $banks {
    read_parasitics [dict get $spef_files bank] [get_full_name $bank]
  }
}

# Constraints. The port loads come ahead of the first arrival the SDC asks for, so the parasitics
# need no second read; a second read of a bank's SPEF under -path would add to the first.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
set here [pwd]
cd $root
sta::redirect_string_begin
set failed [catch {read_sdc constraints/babax_hn/$mode.sdc} message]
set sdc_log [sta::redirect_string_end]
cd $here
puts -nonewline $sdc_log
if {$failed} {
  error "constraints/babax_hn/$mode.sdc: $message"
}
if {[regexp -line {^.*(not found|matches nothing|Warning).*$} $sdc_log line]} {
  error "constraints/babax_hn/$mode.sdc: $line"
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation

if {[info exists flat_load_only]} {
  return
}

# reports
set report_file $out/flat_timing_${mode}_$corner.rpt
set report [open $report_file w]
set verdicts {}

proc line {text} {
  puts $::report $text
  puts $text
}

proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

line "flat timing of babax_hn, mode $mode, corner $corner, clocks $clocks"
line "top netlist $top_netlist"
line "bank netlist $bank_netlist"
line "top parasitics [dict get $spef_files top]"
line "bank parasitics [dict get $spef_files bank]"
line ""

# annotation: drivers left with no or part of their parasitics
set annotation [captured {report_parasitic_annotation}]
foreach kind {unannotated {partially unannotated}} {
  set count 0
  regexp "Found (\\d+) $kind drivers" $annotation -> count
  line "drivers $kind: $count"
}
line ""

# setup and hold
set worst_pins {}
foreach {side word} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e20} {
    line "$word: no path is timed"
    lappend verdicts "no $word path"
    continue
  }
  set failing [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
  line "${word}_wns_ps [ps $worst]"
  line "${word}_tns_ps [ps [sta::total_negative_slack_cmd $side]]"
  line "${word}_failing_endpoints [llength $failing]"
  # the search by group can miss the worst vertex (a port delay referenced to a register's clock pin
  # under set_max_delay -ignore_clock_latency), so its path is reported by its endpoint as well
  lappend worst_pins $side [[sta::worst_slack_vertex $side] pin]
  if {[sta::time_sta_ui $worst] < $least_slack} {
    lappend verdicts "$word WNS [ps $worst] ps is below $least_slack ps"
  }
}
line ""
line [captured {report_checks -path_delay min_max -format slack_only}]

# paths that cross a bank's boundary, the clock pin aside
set boundary {}
foreach bank $banks {
  foreach pin [get_pins -of_objects $bank] {
    if {![string match */clk [get_full_name $pin]]} {
      lappend boundary $pin
    }
  }
}
set fields {-fields {capacitance slew fanout} -digits 1}
foreach {side word} {max setup min hold} {
  # path ends last only until the next search, so keep their pins and slacks
  set ends {}
  foreach end [find_timing_paths -path_delay $side -through $boundary -group_path_count 5 -endpoint_path_count 1] {
    lappend ends [list [sta::time_sta_ui [$end slack]] [$end pin]]
  }
  set ends [lrange [lsort -real -index 0 $ends] 0 4]
  line "worst $word paths across a bank boundary"
  if {![llength $ends]} {
    line "none timed"
    lappend verdicts "no $word path crosses a bank boundary"
    continue
  }
  foreach item $ends {
    line [format "  %8.1f ps  %s" {*}[lreplace $item 1 1 [get_full_name [lindex $item 1]]]]
  }
  foreach item $ends {
    line [captured [list report_checks -path_delay $side -through $boundary -to [lindex $item 1] {*}$fields]]
  }
}

# worst path of each group, and to the worst endpoint
line "worst paths"
line [captured [list report_checks -path_delay min_max {*}$fields]]
foreach {side pin} $worst_pins {
  line "worst $side path by endpoint"
  line [captured [list report_checks -path_delay $side -to $pin {*}$fields]]
}

if {[llength $verdicts]} {
  line "flat_timing $mode $corner: FAIL ([join $verdicts {; }])"
  close $report
  exit 1
}
line "flat_timing $mode $corner: PASS"
close $report
