# supplies: banks 4 to 7 on the switched rail; global_connect skips dont_touch cells such as the clamps
set held [get_cells -quiet {*u_clamp*.u_and *u_clamp*.u_or u_power.u_fold_hold u_power.u_isolation_hold}]
if {[llength $held] > 0} {
  unset_dont_touch $held
}
add_global_connection -net VDD_SW -inst_pattern {g_bank\\\[[4-7]\\\]\.u_bank} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
if {[llength $held] > 0} {
  set_dont_touch $held
}

set switched_banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "hn_bank"} continue
  set pin [$inst findITerm VDD]
  if {[[$pin getNet] getName] eq "VDD_SW"} { lappend switched_banks [$inst getName] }
}
if {[llength $switched_banks] != 4} {
  error "expected four banks on VDD_SW, found $switched_banks"
}

set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name SW -region SW -power VDD_SW -ground VSS

# strap sets: layer width spacing pitch offset, offsets from the core's lower left corner
set straps {
  M6 0.288 0.096 8.64 1.5
  M7 0.544 5.856 12.8 2.0
  M8 1.6 4.65 12.5 2.0
  M9 1.6 4.65 12.5 2.0
}

# always-on grid: rails, M5 to M7 straps where the top's cells are, M8 and M9 mesh
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
foreach {layer width spacing pitch offset} $straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# cut pitches: the default via arrays break V6 and V8 spacing in the deck
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# switched grid over the south row; its straps continue the always-on tracks, so VSS joins in metal
set core_box [[ord::get_db_block] getCoreArea]
set region_box [lindex [[[ord::get_db_block] findRegion SW] getBoundaries] 0]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
define_pdn_grid -name switched -voltage_domains SW -starts_with POWER -pins M9
foreach {layer width spacing pitch offset} $straps {
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
    set shift [expr {([$region_box xMin] - [$core_box xMin]) / double($dbu)}]
  } else {
    set shift [expr {([$region_box yMin] - [$core_box yMin]) / double($dbu)}]
  }
  set aligned [expr {fmod($offset - $shift, $pitch)}]
  if {$aligned < 0} { set aligned [expr {$aligned + $pitch}] }
  add_pdn_stripe -grid switched -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $aligned
}
add_pdn_connect -grid switched -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid switched -layers {M7 M8}
add_pdn_connect -grid switched -layers {M8 M9} -cut_pitch 0.114

# banks: their M5 straps take vias from the M6 straps above, each row from its own domain
define_pdn_grid -macro -name always_on_banks -cells hn_bank -orient R0 -voltage_domains CORE \
  -grid_over_boundary -halo {2 2 2 2}
add_pdn_connect -grid always_on_banks -layers {M5 M6}
define_pdn_grid -macro -name switched_banks -cells hn_bank -orient MX -voltage_domains SW \
  -grid_over_boundary -halo {2 2 2 2}
add_pdn_connect -grid switched_banks -layers {M5 M6}

pdngen

# pdngen stops each grid 1 um short of the domain edge: close those gaps on the shared VSS mesh
proc join_straps {net_name layer_names max_gap} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set gap_dbu [expr {round($max_gap * [$block getDbUnitsPerMicron])}]
  set bridges {}
  foreach layer_name $layer_names {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set lines {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {$vertical} {
          dict lappend lines [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
        } else {
          dict lappend lines [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
        }
      }
    }
    dict for {across spans} $lines {
      set spans [lsort -integer -index 0 $spans]
      for {set i 1} {$i < [llength $spans]} {incr i} {
        set low [lindex $spans [expr {$i - 1}] 1]
        set high [lindex $spans $i 0]
        if {$high > $low && $high - $low <= $gap_dbu} {
          lappend bridges [list $layer $vertical {*}$across $low $high]
        }
      }
    }
  }
  if {$bridges eq ""} { return 0 }
  set wire [odb::dbSWire_create $net ROUTED]
  foreach bridge $bridges {
    lassign $bridge layer vertical side_low side_high low high
    if {$vertical} {
      odb::dbSBox_create $wire $layer $side_low $low $side_high $high STRIPE
    } else {
      odb::dbSBox_create $wire $layer $low $side_low $high $side_high STRIPE
    }
  }
  return [llength $bridges]
}

puts "babax_hn: [join_straps VSS {M8 M9} 1.5] VSS strap gaps closed at the VDD_SW edge"

# the domain region has served the grid; left in, the placer divides by its empty area (GPL-0304)
set block [ord::get_db_block]
set group [$block findGroup SW]
if {$group ne "NULL"} {
  odb::dbGroup_destroy $group
}
set region [$block findRegion SW]
if {$region ne "NULL"} {
  odb::dbRegion_destroy $region
}
