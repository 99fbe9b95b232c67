# Bad case for the Vt mix: every LVT and RVT cell of a master that the kit also has in SLVT
# becomes its SLVT twin, which takes the share far above 35%
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} twin] && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    set master [$db findMaster $twin]
    if {$master ne "NULL" && $master ne ""} {
      $inst swapMaster $master
      incr swapped
    }
  }
}
puts "case: $swapped cells swapped to their SLVT twins"
