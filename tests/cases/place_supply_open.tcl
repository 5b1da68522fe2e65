# one register loses its supply, and one tap is tied to the wrong rail
set block [ord::get_db_block]
set open_done 0
set swap_done 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {!$open_done && [string match SDF* $master]} {
    [$inst findITerm VDD] disconnect
    set open_done 1
  }
  if {!$swap_done && [string match TAPCELL* $master]} {
    [$inst findITerm VDD] connect [$block findNet VSS]
    set swap_done 1
  }
}
