read_db $::env(UTILIZATION_DB)
set limit $::env(UTILIZATION_LIMIT)

set block [ord::get_db_block]

proc micron {length} {
  return [[ord::get_db_block] dbuToMicrons $length]
}

proc polygon_area {polygon} {
  set points [$polygon getPoints]
  set count [$points size]
  set twice 0.0
  for {set i 0} {$i < $count} {incr i} {
    set this [$points get $i]
    set next [$points get [expr {($i + 1) % $count}]]
    set twice [expr {$twice + double([$this getX]) * [$next getY] - double([$next getX]) * [$this getY]}]
  }
  return [expr {abs($twice) / 2.0 * [micron 1] * [micron 1]}]
}

# outline and core
set die [$block getDieArea]
set width [micron [$die dx]]
set height [micron [$die dy]]
set box_area [expr {$width * $height}]
set outline_area [polygon_area [$block getDieAreaPolygon]]
set notch_area [expr {$box_area - $outline_area}]
set core_area [polygon_area [$block getCoreAreaPolygon]]

# used area
# Taps, fillers and decaps (welltap and spacer classes) carry no function and are left out.
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} {
    incr left_out
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts [format "box %.3f x %.3f um, %.1f um2" $width $height $box_area]
puts [format "notch %.1f um2, outline %.1f um2" $notch_area $outline_area]
puts [format "core %.1f um2 inside the core polygon" $core_area]
puts [format "cells %.1f um2 (%d), macros %.1f um2 (%d), taps and fill left out (%d)" \
        $cell_area $cells $macro_area $macros $left_out]
if {$utilization > $limit} {
  puts [format "FAIL  utilization %.2f%%, above the limit of %s%%" $utilization $limit]
  exit 1
}
puts [format "ok    utilization %.2f%%, limit %s%%" $utilization $limit]
