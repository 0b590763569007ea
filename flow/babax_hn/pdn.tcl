# supplies: banks 4 to 7 on the switched rail; global_connect skips dont_touch cells such as the clamps
set held [get_cells -quiet {*u_clamp*.u_and *u_clamp*.u_or *u_fold_hold u_power.u_isolation_hold}]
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

# M8 pairs, VDD under and VSS over, across the middle of each bank row, so that the bank's current
# comes down the M7 straps over it from about 1.3 um away; the pitch is the nearest to 6.25 um that
# fits a whole number of pitches between the rows' middles. The rails spread on M8 from the bump
# columns, 50 um apart, and at 12.5 um this took 0.5% of VDD_SW's 1.93% (top_fold_copies). M8
# carries no signals, and 2 um is its widest strap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_low [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set middles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hn_bank"} continue
  set box [$inst getBBox]
  lappend middles [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set middles [lsort -real -unique $middles]
if {[llength $middles] != 2} {
  error "expected two bank rows, found middles at $middles"
}
lassign $middles low_middle high_middle
set mesh_width 1.6
set mesh_gap 1.0
set mesh_pitch [expr {round(($high_middle - $low_middle) / round(($high_middle - $low_middle) / 6.25) / 0.004) * 0.004}]
set mesh_offset [expr {fmod($low_middle - $mesh_gap / 2.0 - $mesh_width - $core_low, $mesh_pitch)}]

# strap sets: layer width spacing pitch offset, offsets from the core's lower left corner
set straps [list \
  M6 0.288 0.096 8.64 1.5 \
  M7 0.544 5.856 12.8 2.0 \
  M8 $mesh_width $mesh_gap $mesh_pitch $mesh_offset \
  M9 1.6 4.65 12.5 2.0]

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

# bank strap pattern, a VDD and VSS pair across the bank's middle
set bank_master [[ord::get_db] findMaster hn_bank]
set bank_height [expr {[$bank_master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set bank_pitch 5.4
set bank_strap 0.288
set bank_gap 0.096
set pair_low [expr {$bank_height / 2.0 - $bank_strap - $bank_gap / 2.0}]
set bank_offset [expr {fmod($pair_low, $bank_pitch)}]

# switched grid over the south row; its straps continue the always-on tracks, so VSS joins in
# metal, except M6, which takes the bank pattern since the region holds only the banks
set core_box [[ord::get_db_block] getCoreArea]
set region_box [lindex [[[ord::get_db_block] findRegion SW] getBoundaries] 0]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
define_pdn_grid -name switched -voltage_domains SW -starts_with POWER -pins M9
foreach {layer width spacing pitch offset} $straps {
  if {$layer eq "M6"} {
    add_pdn_stripe -grid switched -layer M6 -width $bank_strap -spacing $bank_gap -pitch $bank_pitch \
      -offset $bank_offset
    continue
  }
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

# banks: M6 straps at the bank's own strap pitch, a VDD and VSS pair across the bank's middle, so
# that each of its M5 pin straps takes vias every 5.4 um and is fed from its middle outward. The
# core grid's 8.64 um pitch left up to 5.3 um of 0.12 um M5 between the middle of a bank strap and
# the nearest via, most of the drop from the bumps to the bank
define_pdn_grid -macro -name always_on_banks -cells hn_bank -orient R0 -voltage_domains CORE \
  -grid_over_boundary -halo {2 2 2 2}
add_pdn_stripe -grid always_on_banks -layer M6 -width $bank_strap -spacing $bank_gap -pitch $bank_pitch \
  -offset $bank_offset
add_pdn_connect -grid always_on_banks -layers {M5 M6}
add_pdn_connect -grid always_on_banks -layers {M6 M7} -cut_pitch 0.078

# the south banks take the switched grid's M6: straps of their own left the channels between
# them without M6 (PDN-0179)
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
