# Standard-cell area in square tiles of a database, the fullest tiles first.
#
# TILE_DB    database to read (required)
# TILE_SIZE  tile edge in um (default 10)
# TILE_TOP   number of tiles printed (default 12)
#
# Each cell's area is clipped to the tiles it overlaps; macros are left out, and a tile's share is
# taken of its area inside the core, less any macro that covers it. A reading aid for the clock tree
# and global route stages (the spill directory's tiles in the east arm), not a check.

if {![info exists ::env(TILE_DB)]} { error "tile_density: TILE_DB is not set" }
read_db $::env(TILE_DB)
set size_um [expr {[info exists ::env(TILE_SIZE)] ? $::env(TILE_SIZE) : 10}]
set top [expr {[info exists ::env(TILE_TOP)] ? $::env(TILE_TOP) : 12}]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set size [expr {int(round($size_um * $dbu))}]
set core [$block getCoreArea]
set cx0 [$core xMin]; set cy0 [$core yMin]; set cx1 [$core xMax]; set cy1 [$core yMax]
set nx [expr {($cx1 - $cx0 + $size - 1) / $size}]
set ny [expr {($cy1 - $cy0 + $size - 1) / $size}]

proc tile_add {array_name x0 y0 x1 y1 weight} {
  upvar $array_name area
  upvar cx0 cx0 cy0 cy0 size size nx nx ny ny
  set i0 [expr {max(0, ($x0 - $cx0) / $size)}]
  set i1 [expr {min($nx - 1, ($x1 - 1 - $cx0) / $size)}]
  set j0 [expr {max(0, ($y0 - $cy0) / $size)}]
  set j1 [expr {min($ny - 1, ($y1 - 1 - $cy0) / $size)}]
  for {set i $i0} {$i <= $i1} {incr i} {
    set tx0 [expr {$cx0 + $i * $size}]
    set ox [expr {min($x1, $tx0 + $size) - max($x0, $tx0)}]
    if {$ox <= 0} continue
    for {set j $j0} {$j <= $j1} {incr j} {
      set ty0 [expr {$cy0 + $j * $size}]
      set oy [expr {min($y1, $ty0 + $size) - max($y0, $ty0)}]
      if {$oy <= 0} continue
      set key "$i,$j"
      if {![info exists area($key)]} { set area($key) 0.0 }
      set area($key) [expr {$area($key) + $weight * double($ox) * $oy}]
    }
  }
}

array set cells {}
array set blocked {}
array set count {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    tile_add blocked [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1.0
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  tile_add cells [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1.0
  set key "[expr {([$box xMin] - $cx0) / $size}],[expr {([$box yMin] - $cy0) / $size}]"
  incr count($key)
}

# free area of each tile: the part inside the core box, less macros
set rows {}
foreach key [array names cells] {
  lassign [split $key ,] i j
  set tx0 [expr {$cx0 + $i * $size}]; set ty0 [expr {$cy0 + $j * $size}]
  set free [expr {double(min($cx1, $tx0 + $size) - $tx0) * (min($cy1, $ty0 + $size) - $ty0)}]
  if {[info exists blocked($key)]} { set free [expr {$free - $blocked($key)}] }
  if {$free <= 0.1 * $size * $size} continue
  set n [expr {[info exists count($key)] ? $count($key) : 0}]
  lappend rows [list [expr {100.0 * $cells($key) / $free}] $tx0 $ty0 $n]
}
set rows [lsort -real -decreasing -index 0 $rows]
puts [format "tile_density: %s, %g um tiles, %d tiles with cells" $::env(TILE_DB) $size_um [llength $rows]]
puts [format "%-18s %9s %7s" "tile x, y (um)" "cells %" "cells"]
foreach row [lrange $rows 0 [expr {$top - 1}]] {
  lassign $row share x y n
  puts [format "%7.1f, %7.1f   %8.1f%% %7d" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $share $n]
}
set over 0
foreach row $rows { if {[lindex $row 0] > 80.0} { incr over } }
puts "tiles over 80%: $over"
