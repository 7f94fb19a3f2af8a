# The first bank of the south row turned to R0, so that its pins face away from its channel.
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend banks [list [$inst getName] [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
  }
}
set first [lindex [lsort -integer -index 1 [lsort -integer -index 2 $banks]] 0]
set bank [$block findInst [lindex $first 0]]
set box [$bank getBBox]
set x [$box xMin]
set y [$box yMin]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setLocation $x $y
$bank setPlacementStatus FIRM
puts "[$bank getName] turned to [$bank getOrient]"
write_db $::env(BAD_DB)
