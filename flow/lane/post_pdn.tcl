# ==============================================================================
# post_pdn.tcl   No supply via beside a macro's signal pins
# ==============================================================================
# The M5 straps cross the banks' M4 supply stripes, which start 24 nm from
# the signal pins on the banks' pin edge. Where a strap runs over that edge
# (data bank 3's west edge lies under one), its M4-M5 vias land 37 nm from
# the signal pins, under the kit's 40 nm M4 spacing (rule M4.S.2, found by
# the top's sign-off DRC). Such vias are taken out; each supply stripe keeps
# its vias to the other straps that cross it. A via goes when its box meets
# a macro signal pin's shape on the via's bottom layer grown by
# LANE_PIN_VIA_KEEPOUT (um).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keep [expr {round($::env(LANE_PIN_VIA_KEEPOUT) * $dbu)}]

# Signal pin shapes of every macro, in the die's coordinates, grown by the
# keep-out
set zones {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set transform [$inst getTransform]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        lappend zones [list [$layer getName] [expr {[$rect xMin] - $keep}] [expr {[$rect yMin] - $keep}] \
          [expr {[$rect xMax] + $keep}] [expr {[$rect yMax] + $keep}]]
      }
    }
  }
}
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      if {$via eq "NULL"} {
        continue
      }
      set bottom [[$via getBottomLayer] getName]
      set x1 [$sbox xMin]; set y1 [$sbox yMin]; set x2 [$sbox xMax]; set y2 [$sbox yMax]
      foreach zone $zones {
        lassign $zone layer zx1 zy1 zx2 zy2
        if {$layer ne $bottom} continue
        if {$x1 < $zx2 && $x2 > $zx1 && $y1 < $zy2 && $y2 > $zy1} {
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
}
utl::info FLW 925 "post pdn: $removed supply vias taken out beside [llength $zones] macro signal pin shapes"
