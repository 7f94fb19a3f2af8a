set input_db $::env(PLACED_DB)
source flow/common.tcl
read_sdc constraints/rdb.sdc

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid_layers {M2 M3 M4 M5 M6 M7}

proc micron {length} {
  return [[ord::get_db_block] dbuToMicrons $length]
}

# Sums capacity and usage over the layers of each direction into totals(KIND,ITEM,DIRECTION,I,J).
proc read_grid {kind} {
  global block tech grid_layers totals
  set grid [$block getGCellGrid]
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      foreach item {capacity usage} {
        foreach direction {h v} {
          set totals($kind,$item,$direction,$i,$j) 0
        }
      }
    }
  }
  foreach name $grid_layers {
    set layer [$tech findLayer $name]
    set direction [expr {[$layer getDirection] eq "HORIZONTAL" ? "h" : "v"}]
    for {set i 0} {$i < $columns} {incr i} {
      for {set j 0} {$j < $rows} {incr j} {
        incr totals($kind,capacity,$direction,$i,$j) [expr {int([$grid getCapacity $layer $i $j])}]
        incr totals($kind,usage,$direction,$i,$j) [expr {int([$grid getUsage $layer $i $j])}]
      }
    }
  }
}

# global route
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 30 -verbose
read_grid routed

# The router stores obstructions, grid straps and the layer adjustment as usage in every gcell. The
# signal and clock nets are marked special, which the router skips, so a second route leaves that
# share alone in the grid and the wire usage is the difference.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
    $net setSpecial
  }
}
global_route -congestion_iterations 30
read_grid blocked

# gcell table
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set columns [expr {[llength $grid_x] - 1}]
set rows [expr {[llength $grid_y] - 1}]

set file [open $::env(CONGESTION_DATA) w]
puts $file "# written by scripts/congestion_map.tcl from [file tail $input_db]"
puts $file "# gcell i j x0 y0 x1 y1 then capacity, routed usage and blocked usage for h and v (tracks)"
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set k 0} {$k < [$points size]} {incr k} {
  lappend outline [micron [[$points get $k] getX]] [micron [[$points get $k] getY]]
}
puts $file "die $outline"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $file [format "macro %s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
                  [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
  }
}
puts $file "grid $columns $rows"
for {set j 0} {$j < $rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set line [format "gcell %d %d %.3f %.3f %.3f %.3f" $i $j \
                [micron [lindex $grid_x $i]] [micron [lindex $grid_y $j]] \
                [micron [lindex $grid_x [expr {$i + 1}]]] [micron [lindex $grid_y [expr {$j + 1}]]]]
    foreach direction {h v} {
      append line [format " %d %d %d" $totals(routed,capacity,$direction,$i,$j) \
                     $totals(routed,usage,$direction,$i,$j) $totals(blocked,usage,$direction,$i,$j)]
    }
    puts $file $line
  }
}
close $file
puts "gcells: $columns x $rows written to $::env(CONGESTION_DATA)"
