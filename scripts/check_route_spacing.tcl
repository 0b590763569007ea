# The flow's spacing measure of routed-again nets against wide rule wires (nets::wide_spacing_misses
# in flow/lib/reroute.tcl) on drawn cases (tests/cases/route_spacing.txt): each case is built in a
# database of its own on the kit's technology view, and the places found must be those expected.
# openroad -no_init -no_splash -exit scripts/check_route_spacing.tcl
set platform [expr {[info exists ::env(FLOW_HOME)] ? "$::env(FLOW_HOME)/platforms/asap7" : "/opt/orfs/flow/platforms/asap7"}]
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
if {![file exists $tech_lef]} {
  puts "ROUTE SPACING FAIL: no technology view at $tech_lef"
  exit 1
}
source flow/lib/reroute.tcl
read_lef $tech_lef
set db [ord::get_db]
set tech [$db getTech]
set chip [odb::dbChip_create $db $tech]
set cases_file [expr {[info exists ::env(ROUTE_SPACING_CASES)] ? $::env(ROUTE_SPACING_CASES) : "tests/cases/route_spacing.txt"}]
set handle [open $cases_file]
set lines [split [read $handle] "\n"]
close $handle

set failed 0
set count 0
set index 0
foreach line $lines {
  if {[string trim $line] eq "" || [string match "#*" $line]} continue
  set fields [split $line "\t"]
  if {[llength $fields] != 5} {
    puts "ROUTE SPACING FAIL: unparsed line: $line"
    exit 1
  }
  lassign $fields name trunk_width shape rule expected
  if {![string is double -strict $trunk_width] || ![string is integer -strict $expected]} {
    puts "ROUTE SPACING FAIL: unparsed line: $line"
    exit 1
  }
  incr index
  set block [odb::dbBlock_create $chip case_$index]
  set dbu [$block getDbUnitsPerMicron]
  $block setDieArea [odb::Rect x 0 0 [expr {40 * $dbu}] [expr {40 * $dbu}]]
  set m6 [$tech findLayer M6]
  set trunk_rule [odb::dbTechNonDefaultRule_create $block trunk_$index]
  set layer_rule [odb::dbTechLayerRule_create $trunk_rule $m6]
  $layer_rule setWidth [expr {round($trunk_width * $dbu)}]
  $layer_rule setSpacing [expr {round(0.072 * $dbu)}]
  set um [list apply {{dbu value} { expr {round($value * $dbu)} }} $dbu]
  set trunk [odb::dbNet_create $block trunk]
  $trunk setNonDefaultRule $trunk_rule
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $trunk]
  $encoder newPath $m6 ROUTED $layer_rule
  $encoder addPoint [{*}$um 1] [{*}$um 10]
  $encoder addPoint [{*}$um 20] [{*}$um 10]
  $encoder end

  set new [odb::dbNet_create $block new]
  switch -- $rule {
    "default" {}
    "narrow" {
      set narrow [odb::dbTechNonDefaultRule_create $block reroute_spacing]
      set narrow_layer [odb::dbTechLayerRule_create $narrow $m6]
      $narrow_layer setWidth [$m6 getWidth]
      $narrow_layer setSpacing [expr {round(0.072 * $dbu)}]
      $new setNonDefaultRule $narrow
    }
    default {
      puts "ROUTE SPACING FAIL: unknown rule $rule in case $name"
      exit 1
    }
  }
  $encoder begin [odb::dbWire_create $new]
  set words [split $shape " "]
  switch -- [lindex $words 0] {
    path {
      lassign $words - layer x0 y0 x1 y1
      set path_layer [$tech findLayer $layer]
      if {$path_layer eq "NULL"} {
        puts "ROUTE SPACING FAIL: unknown layer $layer in case $name"
        exit 1
      }
      $encoder newPath $path_layer ROUTED
      $encoder addPoint [{*}$um $x0] [{*}$um $y0]
      $encoder addPoint [{*}$um $x1] [{*}$um $y1]
    }
    via {
      lassign $words - via_name x y
      set via [$tech findVia $via_name]
      if {$via eq "NULL"} {
        puts "ROUTE SPACING FAIL: unknown via $via_name in case $name"
        exit 1
      }
      $encoder newPath [[lindex [$via getBoxes] 0] getTechLayer] ROUTED
      $encoder addPoint [{*}$um $x] [{*}$um $y]
      $encoder addTechVia $via
    }
    default {
      puts "ROUTE SPACING FAIL: unparsed shape in case $name: $shape"
      exit 1
    }
  }
  $encoder end

  set misses [nets::wide_spacing_misses {new} $block]
  set found [expr {[dict exists $misses new] ? [llength [dict get $misses new]] : 0}]
  set detail [expr {$found ? [lindex [dict get $misses new] 0] : ""}]
  if {$found == $expected} {
    puts [format "pass %-14s %d place(s) %s" $name $found $detail]
  } else {
    puts [format "FAIL %-14s %d place(s) found, %d expected %s" $name $found $expected $detail]
    incr failed
  }
  incr count
  odb::dbBlock_destroy $block
}
if {$count == 0} {
  puts "ROUTE SPACING FAIL: no case in $cases_file"
  exit 1
}
if {$failed} {
  puts "ROUTE SPACING FAIL: $failed of $count cases"
  exit 1
}
puts "ROUTE SPACING PASS: $count cases"
