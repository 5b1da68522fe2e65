# lane 3's SRAM slid 20 um down onto its lane and off the site grid
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_32x46" && [string first {[3]} [plain_name $inst]] >= 0} {
    lassign [$inst getOrigin] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 13}] [expr {$y - 20000}]
  }
}
