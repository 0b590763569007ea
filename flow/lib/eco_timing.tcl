# a timing round on the routed database; the margins come from flow/<level>/eco.tcl

proc flow::eco_slacks {stage} {
  set file $flow::reports/$stage.rpt
  utl::redirectFileBegin $file
  puts "stage $stage"
  foreach scene {ss ff} {
    foreach {side name} {max setup min hold} {
      set found [sta::worst_slack_scene [sta::find_scene $scene] $side]
      puts [format "%s_%s_ps %.1f" $name $scene [expr {$found * 1e12}]]
    }
  }
  puts [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  puts "cells [llength [[ord::get_db_block] getInsts]]"
  puts ""
  report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay min -scenes ff -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay max -scenes ss -group_path_count 3 -endpoint_path_count 1 -digits 1
  report_checks -path_delay min -scenes ff -group_path_count 3 -endpoint_path_count 1 -digits 1
  utl::redirectFileEnd
  puts [exec head -8 $file]
}

# each scene's least hold slack and earliest arrival at a pin; the pin's own slack query first
# gives its paths their required times
proc flow::eco_min_paths {pin} {
  get_property $pin slack_min
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge min]
    while {[$paths has_next]} {
      set path [$paths next]
      set scene [lindex [$path tag] 1]
      set slack [$path slack]
      set arrival [$path arrival]
      if {[dict exists $found $scene]} {
        lassign [dict get $found $scene] least earliest
        set slack [expr {min($slack, $least)}]
        set arrival [expr {min($arrival, $earliest)}]
      }
      dict set found $scene [list $slack $arrival]
    }
    $paths finish
  }
  return $found
}

# hold slack that a buffer's paths keep in each scene without it: at SS none may go negative, at
# FF down to the hold margin below zero, which the hold repair then restores on the loads that
# need it
proc flow::eco_hold_left {name} {
  set output [flow::eco_min_paths [get_pins $name/Y]]
  set input [flow::eco_min_paths [get_pins $name/A]]
  set worst ""
  foreach {scene floor} [list ss 0 ff [expr {-$flow::eco_hold_margin}]] {
    if {![dict exists $output $scene] || ![dict exists $input $scene]} { return "" }
    lassign [dict get $output $scene] slack arrival
    set left [expr {($slack - ($arrival - [lindex [dict get $input $scene] 1])) * 1e12}]
    if {$left < $floor} { return "" }
    if {$worst eq "" || $left < $worst} { set worst $left }
  }
  return $worst
}

# hold buffers whose delay a setup miss pays for, one a path and pass, where flow::eco_hold_left
# allows it
proc flow::eco_hold_buffers {} {
  # names first: a timing query invalidates the paths that find_timing_paths returned
  set paths {}
  foreach end [find_timing_paths -path_delay max -scenes ss -slack_max $flow::eco_setup_margin \
                 -group_path_count 5000 -endpoint_path_count 1] {
    set buffers {}
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || [sta::pin_direction $pin] ne "output"} continue
      set name [get_full_name $inst]
      if {[string match hold* $name] && [[$inst liberty_cell] is_buffer]} {
        lappend buffers $name
      }
    }
    if {[llength $buffers] > 0} {
      lappend paths $buffers
    }
  }

  set candidates {}
  set seen {}
  foreach buffers $paths {
    # one removal a path in each pass, since buffers in series take from the same hold slack
    if {[llength [lmap name $buffers { if {[dict exists $seen $name]} { set name } else continue }]] > 0} continue
    set best ""
    foreach name $buffers {
      set left [flow::eco_hold_left $name]
      if {$left ne "" && ($best eq "" || $left > [lindex $best 1])} {
        set best [list $name $left]
      }
    }
    foreach name $buffers { dict set seen $name 1 }
    if {$best ne ""} {
      lappend candidates [lindex $best 0]
    }
  }
  return $candidates
}

set start [clock seconds]
source flow/$flow::level/place.tcl
remove_fillers

# extracted wires for the nets as routed, and the placement estimate for nets that the repair makes
# or changes
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $flow::platform/rcx_patterns.rules
write_spef $flow::build/5_3_eco_routed.spef
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $flow::build/5_3_eco_routed.spef
}

# port budgets count from the mean clock arrival, which the constraints took before the clock
# nets had parasitics (about 3.5 ps early at FF, 1.7 ps at SS); read them again as sign-off does
flow::clock_tree_built
flow::eco_slacks 5_3_eco_before

# netlist and placement as routed, to find the nets that need new wires
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc flow::net_pins {net} {
  lsort [concat [lmap iterm [$net getITerms] { $iterm getName }] [lmap bterm [$net getBTerms] { $bterm getName }]]
}
set connections {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set connections [$net getName] [flow::net_pins $net]
}

# hold buffers out of setup misses first: the repair's own buffer removal stopped with a crash in
# its slew estimate (stitchTrees) on this database
set removed 0
for {set pass 0} {$pass < 10} {incr pass} {
  set buffers [flow::eco_hold_buffers]
  if {[llength $buffers] == 0} break
  remove_buffers {*}[get_cells $buffers]
  incr removed [llength $buffers]
}
utl::info FLW 80 "$removed hold buffers removed from setup misses in $pass passes"

# the router's incremental mode from here: with it on, buffer removal stopped (GRT-0703), and
# without it a pin swap crashed in its net tracking. A full route for the repair replaced the
# first route's guides of every net, and detailed routing then lost hundreds of nets.
set_global_routing_layer_adjustment $flow::signal_layers $flow::routing_adjustment
# with the level's route options: the top's incremental route ended with GRT-0232 here
# (top_clamp_buffers), since congestion is allowed only when the incremental mode starts with it
global_route -start_incremental {*}$flow::route_options

# a level's own repair on the extracted wires, if its flow/<level>/eco.tcl defines one
if {[info procs flow::eco_level_repair] ne ""} {
  flow::eco_level_repair
}

# sizing only: buffering takes its trees from the router's first route, which misses pins on
# this database (RSZ-0074)
repair_timing -setup -setup_margin $flow::eco_setup_margin -skip_buffer_removal -skip_buffering \
  -max_utilization $flow::max_utilization
repair_timing -hold -hold_margin $flow::eco_hold_margin -max_utilization $flow::max_utilization

# input paths into the ungated registers need hold delay at FF and have little setup slack to pay
# for it at SS; the repair's own buffer (RVT) costs them more at SS than an SLVT one for the same
# delay at FF, so the paths that it left get SLVT buffers
set swaps {}
foreach end [find_timing_paths -path_delay min -scenes ff -slack_max $flow::eco_hold_margin \
               -group_path_count 5000 -endpoint_path_count 1] {
  foreach pin [[$end path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL" || [sta::pin_direction $pin] ne "output"} continue
    set name [get_full_name $inst]
    set master [get_name [$inst liberty_cell]]
    if {[string match hold* $name] && [regexp {^(BUF.*_ASAP7_75t_)(R|L)$} $master -> base]} {
      dict set swaps $name ${base}SL
    }
  }
}
dict for {name master} $swaps {
  replace_cell $name $master
}
utl::info FLW 83 "[dict size $swaps] hold buffers on the remaining hold paths made SLVT"
set slow_buffers [get_lib_cells {*/BUF*_ASAP7_75t_R */BUF*_ASAP7_75t_L}]
set_dont_use $slow_buffers
repair_timing -hold -hold_margin $flow::eco_hold_margin -max_utilization $flow::max_utilization
unset_dont_use $slow_buffers
set_dont_use $::env(FLOW_DONT_USE)
repair_timing -setup -setup_margin $flow::eco_setup_margin -skip_buffer_removal -skip_buffering \
  -max_utilization $flow::max_utilization
flow::eco_slacks 5_3_eco_repaired

# only new and resized cells move
set changed 0
set statuses {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
    dict set statuses $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  } else {
    incr changed
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name]} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}
check_placement -verbose

# new guides for every net whose pins changed, moved or were added. Detailed routing over the
# other nets' wires lost the connection of about 6,200 of them (checkConnectivity break, pin not
# visited) and then crashed, so every wire is routed again from its guides.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set touched [expr {![dict exists $connections $name] || [dict get $connections $name] ne [flow::net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$touched} break
    set inst [$iterm getInst]
    set touched [expr {![dict exists $placed [$inst getName]] \
      || [dict get $placed [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]}]
  }
  incr rerouted $touched
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 81 "$changed cells new or resized, $rerouted nets with new guides"
# the level's route options and congestion rounds here too: started with congestion allowed, the
# top's incremental route still ended with GRT-0232 after 46 minutes of rounds (top_clamp_buffers)
global_route -end_incremental {*}$flow::route_options -congestion_iterations $flow::route_iterations \
  -congestion_report_file $flow::reports/5_3_eco_congestion.rpt
# a level's own step between the global and the detailed route, if its flow/<level>/eco.tcl has one
if {[info procs flow::eco_level_reroute] ne ""} {
  flow::eco_level_reroute
}
detailed_route -output_drc $flow::reports/5_3_eco_drc.rpt -verbose 1 -droute_end_iter 64
check_antennas -report_file $flow::reports/5_3_eco_antennas.rpt
filler_placement $flow::filler_cells
check_placement -verbose

# no extraction after the route: it drops the router's patches from the database that the stage
# saves, which left about 4,700 corner-spacing and 8,900 minimum-area misses at sign-off; 6_final
# extracts after its own save
utl::info FLW 82 "timing round: [expr {[clock seconds] - $start}] s"
