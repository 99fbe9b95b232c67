# Bad case for the M7 share: the bands of release 1.0, 38 of 50 tracks (3.2 um) every
# 9.6 um from x = 3.696 um, in place of the layout's own bands

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]

foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    odb::dbObstruction_destroy $obstruction
  }
}

for {set band 0} {$band < 38} {incr band} {
  set x [expr {3.696 + 9.6 * $band}]
  odb::dbObstruction_create $block $m7 [expr {round($x * $dbu)}] [$die yMin] \
    [expr {round(($x + 3.2) * $dbu)}] [$die yMax]
}
