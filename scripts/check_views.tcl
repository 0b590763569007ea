# the hand-off's LEF and Liberty read back in a session of their own, with CHECK VIEWS PASS or FAIL
# as the last line
set views $::env(VIEW_DIR)
set cell $::env(VIEW_CELL)
set corners {SS TT FF}
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "fail: $message"
}

# bus members and scalars under one name each, for short lists
proc buses {names} {
  set found {}
  foreach name $names {
    set base [regsub {\[[0-9]+\]$} $name {}]
    if {$base ni $found} { lappend found $base }
  }
  return [join [lsort -dictionary $found] " "]
}

proc bits {port} {
  if {![$port is_bus]} { return [list $port] }
  set found {}
  set members [$port member_iterator]
  while {[$members has_next]} { lappend found [$members next] }
  $members finish
  return $found
}

proc finish {} {
  if {[llength $::failures] > 0} {
    puts "CHECK VIEWS FAIL ([llength $::failures])"
    exit 1
  }
  puts "CHECK VIEWS PASS"
  exit 0
}

# LEF: outline and signal pins by the edge they sit on
read_lef $::env(FLOW_TECH_LEF)
read_lef $views/$cell.lef
set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $cell]
  if {$found ne "NULL"} { set master $found }
}
if {$master eq ""} {
  fail "$cell.lef has no macro $cell"
  finish
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts [format "outline %.3f x %.3f um, class %s" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [$master getType]]

set lef_pins {}
set supplies {}
set layer_pins {}
array set edge_pins {north {} south {} east {} west {}}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supplies [$term getName]
    continue
  }
  set box [$term getBBox]
  set distance [dict create west [$box xMin] east [expr {$width - [$box xMax]}] \
    south [$box yMin] north [expr {$height - [$box yMax]}]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $distance] 0]
  lappend edge_pins($edge) [$term getName]
  lappend lef_pins [$term getName]
  foreach pin [$term getMPins] {
    foreach shape [$pin getGeometry] {
      dict lappend layer_pins [[$shape getTechLayer] getName] [$term getName]
    }
  }
}
puts "supply pins: [lsort $supplies]"
foreach edge {north south east west} {
  puts "$edge: [llength $edge_pins($edge)] pins: [buses $edge_pins($edge)]"
}
dict for {layer names} $layer_pins {
  puts "pins on $layer: [llength [lsort -unique $names]]"
}
if {[llength $lef_pins] == 0} {
  fail "$cell.lef has no signal pin"
}

# Liberty: one corner each, and every corner with the LEF's pins and the same arcs
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views/${cell}_$corner.lib
}
set first ""
foreach corner $corners {
  set library ${cell}_$corner
  set libcell [get_lib_cells -quiet $library/$cell]
  if {[llength $libcell] != 1} {
    fail "${library}.lib has no cell $cell in a library of that name"
    continue
  }

  set directions {}
  set ports [$libcell liberty_port_iterator]
  while {[$ports has_next]} {
    foreach bit [bits [$ports next]] {
      if {![$bit is_pwr_gnd] && [$bit name] ni $supplies} {
        dict set directions [$bit name] [sta::liberty_port_direction $bit]
      }
    }
  }
  $ports finish
  set missing {}
  foreach pin $lef_pins {
    if {![dict exists $directions $pin]} { lappend missing $pin }
  }
  set extra {}
  dict for {pin direction} $directions {
    if {$pin ni $lef_pins} { lappend extra $pin }
  }
  if {[llength $missing] > 0} { fail "$corner: LEF pins not in the Liberty: [buses $missing]" }
  if {[llength $extra] > 0} { fail "$corner: Liberty pins not in the LEF: [buses $extra]" }

  set count {}
  set timed {}
  foreach set [$libcell timing_arc_sets] {
    set role [$set role]
    dict incr count $role
    if {[$set to] ne "NULL"} {
      dict set timed [[$set to] name] 1
    }
  }
  set inputs [dict size [dict filter $directions value input]]
  set outputs [dict size [dict filter $directions value output]]
  puts "$corner: $inputs inputs, $outputs outputs; arcs: [join [lmap {role number} $count {format "%s %d" $role $number}] ", "]"
  foreach role {setup hold {Reg Clk to Q}} {
    if {![dict exists $count $role]} { fail "$corner: no $role arc" }
  }
  set untimed {}
  foreach pin [lsort -dictionary [dict keys $directions]] {
    if {[dict get $directions $pin] eq "output" && ![dict exists $timed $pin]} {
      lappend untimed $pin
    }
  }
  puts "$corner: outputs with no arc: [llength $untimed] [expr {[llength $untimed] ? "([join $untimed " "])" : ""}]"

  if {$first eq ""} {
    set first [list $corner $count]
  } elseif {[lsort -stride 2 $count] ne [lsort -stride 2 [lindex $first 1]]} {
    fail "$corner arcs differ from [lindex $first 0]"
  }
}

# figures of each corner from the Liberty text, by interface (port names with their numbers as N):
# clock to output at the tables' first load, setup and hold, each the worst over the interface's pins
proc interface {pin} {
  set name [string map {l2_ L_} [regsub {\[[0-9]+\]$} $pin {}]]
  string map {L_ l2_} [regsub -all {[0-9]+} $name N]
}

# the corner's own libraries give the model its nominal voltage
set kit_voltages {SS 0.63 TT 0.70 FF 0.77}
foreach corner $corners {
  set file [open $views/${cell}_$corner.lib]
  set text [read $file]
  close $file
  set voltage ""
  set temperature ""
  regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
  regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> temperature
  if {$voltage != [dict get $kit_voltages $corner]} {
    fail "$corner: nominal voltage $voltage V, not the kit's [dict get $kit_voltages $corner] V"
  }
  set worst {}
  set pin ""
  set type ""
  set table ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\((template|scalar)} $line -> table]} {
    } elseif {$type ne "" && ![string match *transition $table] && [regexp {values\("([-0-9.]+)} $line -> value]} {
      set kind [string map {rising_edge clock_to_output setup_rising setup hold_rising hold} $type]
      set sign [expr {[string match min_* $type] ? -1 : 1}]
      set key [list [interface $pin] $kind]
      if {![dict exists $worst $key] || $sign * $value > $sign * [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $value $pin]
      }
    }
  }
  puts [format "%s: %s V, %s C, worst ps by interface" $corner $voltage $temperature]
  foreach key [lsort -dictionary [dict keys $worst]] {
    lassign [dict get $worst $key] value pin
    puts [format "  %-20s %-22s %8.1f  %s" {*}$key $value $pin]
  }
}

finish
