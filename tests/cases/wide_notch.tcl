# The notch widened by 20 um to the west, outline and core alike, with every cell left in place.
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set shift [$block micronsToDbu 20]

proc widen {polygon wall shift} {
  set points [$polygon getPoints]
  set moved [odb::new_Points]
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    set x [$point getX]
    if {$x == $wall} {
      set x [expr {$x - $shift}]
    }
    odb::Points_push $moved [odb::new_Point $x [$point getY]]
  }
  return [odb::new_Polygon $moved]
}

# The notch's inside corner is the one outline vertex off the box's edges.
set die [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  if {[$point getX] > [$die xMin] && [$point getX] < [$die xMax] && [$point getY] > [$die yMin] && [$point getY] < [$die yMax]} {
    set notch_x [$point getX]
  }
}
set margin [[$block getCoreArea] xMin]

$block setDieArea [widen [$block getDieAreaPolygon] $notch_x $shift]
$block setCoreArea [widen [$block getCoreAreaPolygon] [expr {$notch_x - $margin}] $shift]
puts "notch widened by [$block dbuToMicrons $shift] um"
write_db $::env(BAD_DB)
