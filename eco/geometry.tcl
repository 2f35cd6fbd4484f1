# Outline, rows, pins, macros and the supply grid must come out as they
# went in, so their shapes are listed before and after.
proc fixed_geometry {} {
  set block [ord::get_db_block]
  set lines {}
  set die [$block getDieArea]
  set core [$block getCoreArea]
  lappend lines "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  lappend lines "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend lines "row [$row getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]"
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend lines "pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend lines "macro [$inst getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          set layer [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]
          lappend lines "grid [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
  }
  return $lines
}
