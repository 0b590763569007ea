# the top's own settings and edits in the net ECO stage (flow/lib/net_eco.tcl)

# The top keeps the slew splits and the bank-input step off. With them (run top_nets, second
# attempt: 364 nets split, 236 drivers of bank inputs made stronger, 1,648 nets routed again), the
# incremental route laid the new pieces of the spine's long nets round the congestion: a 66 um
# piece from place21080 to its split buffer came out at 43.2 fF where the 66 um after the buffer
# had 18.2 fF, the buffer took 226.7 ps, and l2_0_req_data[58] went to -88.0 ps in func (-94.1 ps
# in fold) after the threshold-voltage stage, against setup met without the stage (top_vt_range);
# 41 slew pins were left. The clock moves and the hold repair stay.
set nets::block_inputs 0
set nets::split_nets 0

# The ECO stage's far-sink clock buffers (flow::eco_far_clock_sinks in flow/babax_hn/eco.tcl) sat
# beside the leaf buffer that fed them and drove the long wire to their registers in the edge
# strips: port 15's barrier registers had 88.7 ps of clock slew at SS and came last among the top's
# registers (574.1 ps late, 503.4 ps early), which set the port-register skew (74.0 ps at SS on
# top_vt_range). Each such buffer moves to its loads' centroid and takes its input from the net
# that feeds its former driver, one tree level up, so that the long wire is driven by a buffer
# stage that is not added to the path. In the trial on top_vt_range's database: port 15's barrier
# registers 543.9 ps late and 476.8 ps early, clock slew 10.3 ps; port 13's 570.5 -> 551.2 ps.
proc flow::nets_level_edits {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clock_sink_buffer_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set x 0
    set y 0
    set n 0
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      set box [[$iterm getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr n
    }
    if {$n == 0} {
      utl::error FLW 111 "[$inst getName] drives no load"
    }
    lassign [$inst getLocation] ox oy
    $inst setLocation [expr {$x / $n}] [expr {$y / $n}]
    set input [$inst findITerm A]
    set parent ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set parent [[$iterm getInst] findITerm A] }
    }
    if {$parent eq "" || $parent eq "NULL"} {
      utl::error FLW 112 "[$inst getName]: its driver has no input A"
    }
    $input disconnect
    $input connect [$parent getNet]
    utl::info FLW 113 [format "%s moved from (%.1f, %.1f) to its %d loads at (%.1f, %.1f) um, fed from %s" \
      [$inst getName] [expr {$ox / double($dbu)}] [expr {$oy / double($dbu)}] $n \
      [expr {$x / $n / double($dbu)}] [expr {$y / $n / double($dbu)}] [[$parent getNet] getName]]
    incr moved
  }
  if {$moved == 0} {
    utl::error FLW 114 "no far-sink clock buffer in the database"
  }
}
