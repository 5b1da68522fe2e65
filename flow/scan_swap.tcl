set block [ord::get_db_block]
set db [ord::get_db]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF(H|L)QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive flavour]} {
    continue
  }
  set name [$inst getName]

  # a synchronizer's first stage stays off the chains, so that shift never lands on it
  if {[string match $sync_first_stage [plain_name $inst]]} {
    lappend kept $name
    continue
  }

  set twin [$db findMaster SDF${edge}x${drive}_$flavour]
  if {$twin eq "NULL"} {
    error "no scan twin for $master_name"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  incr swapped
}

puts "scan swap: $swapped flops swapped, [llength $kept] synchronizer first stages kept"
