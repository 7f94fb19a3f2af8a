# The north edge raised by 2.160 um, one step of the inner corner up, outline and core alike, with
# every cell left in place. The notch grows by the same height.
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set rise [$block micronsToDbu 2.160]

proc raise {polygon edge rise} {
  set points [$polygon getPoints]
  set moved [odb::new_Points]
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    set y [$point getY]
    if {$y == $edge} {
      set y [expr {$y + $rise}]
    }
    odb::Points_push $moved [odb::new_Point [$point getX] $y]
  }
  return [odb::new_Polygon $moved]
}

set top [[$block getDieArea] yMax]
set core_top [[$block getCoreArea] yMax]
$block setDieArea [raise [$block getDieAreaPolygon] $top $rise]
$block setCoreArea [raise [$block getCoreAreaPolygon] $core_top $rise]
puts "north edge raised by [$block dbuToMicrons $rise] um"
write_db $::env(BAD_DB)
