# -----------------------------------------------------------------------------
# diodes.tcl : antenna diodes at partition boundaries
# -----------------------------------------------------------------------------

# Places an sg13g2_antennanp on the net at {x y} in microns, joined to the
# supplies, and returns it. The detailed placer legalizes it later.
proc add_diode {net x y name {region NULL}} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set inst   [odb::dbInst_create $block $master $name]
  $inst setLocation [database_units $x] [database_units $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  if {$region ne "NULL"} { $region addInst $inst }
  return $inst
}
