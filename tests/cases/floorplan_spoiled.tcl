# Damages a placed database so that the floorplan check must fail: a way
# turned by 90 degrees, an offset bank pulled 5 um off the core edge, the
# header valid pin on the east edge, and a broken scan chain.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    break
  }
}

foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && $y == [[$block getCoreArea] yMin]} {
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 5 * $dbu}]
    break
  }
}

set die [$block getDieArea]
foreach pin [[$block findBTerm hdr_valid] getBPins] {
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set y0 [$box yMin]
  set height [expr {[$box yMax] - $y0}]
  set width [expr {[$box xMax] - [$box xMin]}]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $y0 [$die xMax] [expr {$y0 + $height}]
}

foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}
