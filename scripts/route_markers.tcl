set block_db $::env(MARKER_DB)
set report_file $::env(MARKER_REPORT)
set tile [expr {[info exists ::env(MARKER_TILE)] ? $::env(MARKER_TILE) : 10.0}]

read_db $block_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# markers
# Each marker is a type line, a sources line and a box line. A line of none of these kinds stops the
# script, so that a changed report format cannot pass as an empty one.
set markers {}
set type ""
set sources ""
set stream [open $report_file]
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string match "DRC - iter*" $line]} {
    continue
  }
  if {[regexp {^violation type: (.*)$} $line -> type]} {
    set sources ""
    continue
  }
  if {[regexp {^srcs: ?(.*)$} $line -> sources]} {
    continue
  }
  if {[regexp {^bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)} \
         $line -> x1 y1 x2 y2 layer]} {
    lappend markers [list $type $layer [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}] $sources]
    continue
  }
  if {[regexp {^(congestion information|comment):} $line]} {
    continue
  }
  error "route_markers: unparsed line in $report_file: $line"
}
close $stream
if {[llength $markers] == 0} {
  error "route_markers: no marker in $report_file"
}
puts [format "markers: %d in %s" [llength $markers] $report_file]

# by layer and type
set by_layer [dict create]
set by_type [dict create]
foreach marker $markers {
  dict incr by_layer [lindex $marker 1]
  dict incr by_type [lindex $marker 0]
}
foreach {name counts} [list layer $by_layer type $by_type] {
  foreach {key count} [lsort -decreasing -integer -stride 2 -index 1 $counts] {
    puts [format "  %-6s %-24s %7d  %5.1f%%" $name $key $count [expr {100.0 * $count / [llength $markers]}]]
  }
}

# macro edges
# A marker within two microns of a macro's outline counts at the macro.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                           [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set at_macro 0
foreach marker $markers {
  lassign $marker type layer x y
  foreach box $macro_boxes {
    lassign $box name x1 y1 x2 y2
    if {$x > $x1 - 2 && $x < $x2 + 2 && $y > $y1 - 2 && $y < $y2 + 2} {
      incr at_macro
      break
    }
  }
}
puts [format "  within 2 um of a macro: %d (%.1f%%)" $at_macro [expr {100.0 * $at_macro / [llength $markers]}]]

# nets named in the sources
set by_net_kind [dict create clock 0 scan_enable 0 power 0 signal 0]
set by_master [dict create]
foreach marker $markers {
  set kinds {}
  foreach source [lindex $marker 4] {
    if {[regexp {^net:(.*)$} $source -> name]} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        lappend kinds signal
      } elseif {[$net getSigType] eq "CLOCK"} {
        lappend kinds clock
      } elseif {[lsearch {POWER GROUND} [$net getSigType]] >= 0} {
        lappend kinds power
      } elseif {[string match "*scan_en*" $name]} {
        lappend kinds scan_enable
      } else {
        lappend kinds signal
      }
    } elseif {[regexp {^inst:(.*)$} $source -> name]} {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        dict incr by_master [[$inst getMaster] getName]
      }
    }
  }
  foreach kind {clock scan_enable power signal} {
    if {[lsearch $kinds $kind] >= 0} {
      dict incr by_net_kind $kind
      break
    }
  }
}
foreach {kind count} $by_net_kind {
  puts [format "  net kind %-12s %7d" $kind $count]
}

# masters named in the sources, against their share of the instances
set instance_count [dict create]
set total_instances 0
foreach inst [$block getInsts] {
  dict incr instance_count [[$inst getMaster] getName]
  incr total_instances
}
set named 0
foreach {master count} $by_master {
  incr named $count
}
if {$named > 0} {
  puts "  masters named in markers (share of named, share of instances):"
  foreach {master count} [lrange [lsort -decreasing -integer -stride 2 -index 1 $by_master] 0 39] {
    puts [format "    %-28s %7d  %5.1f%%  %5.1f%%" $master $count [expr {100.0 * $count / $named}] \
            [expr {100.0 * [dict get $instance_count $master] / $total_instances}]]
  }
}

# tiles
# Markers against standard-cell pins and cell area in each tile.
set die [$block getDieArea]
set columns [expr {int(ceil([$die xMax] / double($dbu) / $tile))}]
set rows [expr {int(ceil([$die yMax] / double($dbu) / $tile))}]
set tile_markers [dict create]
set tile_pins [dict create]
set tile_area [dict create]
foreach marker $markers {
  lassign $marker type layer x y
  dict incr tile_markers [expr {int($x / $tile)}],[expr {int($y / $tile)}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set key [expr {int(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $tile)}],[expr {int(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $tile)}]
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [lsearch {POWER GROUND} [[$iterm getNet] getSigType]] < 0} {
      incr pins
    }
  }
  dict incr tile_pins $key $pins
  dict incr tile_area $key [expr {[$master getWidth] * [$master getHeight]}]
}
set tile_um2 [expr {$tile * $tile}]
puts [format "  tiles of %.0f um, %d by %d; the 40 with most markers:" $tile $columns $rows]
puts "    tile (x, y um)       markers   pins   cell area"
set ordered [lsort -decreasing -integer -stride 2 -index 1 $tile_markers]
foreach {key count} [lrange $ordered 0 39] {
  lassign [split $key ,] column row
  set pins [expr {[dict exists $tile_pins $key] ? [dict get $tile_pins $key] : 0}]
  set area [expr {[dict exists $tile_area $key] ? [dict get $tile_area $key] / double($dbu) / $dbu : 0}]
  puts [format "    %6.0f %6.0f       %7d  %5d   %5.1f%%" [expr {$column * $tile}] [expr {$row * $tile}] \
          $count $pins [expr {100.0 * $area / $tile_um2}]]
}

# markers by pin density, over the tiles that hold cells
set classes {0 600 900 1200 1500 1800 1e9}
set class_tiles [dict create]
set class_markers [dict create]
foreach {key pins} $tile_pins {
  for {set i 0} {$i < [llength $classes] - 1} {incr i} {
    if {$pins >= [lindex $classes $i] && $pins < [lindex $classes [expr {$i + 1}]]} {
      dict incr class_tiles $i
      dict incr class_markers $i [expr {[dict exists $tile_markers $key] ? [dict get $tile_markers $key] : 0}]
    }
  }
}
puts "  pins in a tile    tiles   markers per tile"
for {set i 0} {$i < [llength $classes] - 1} {incr i} {
  if {[dict exists $class_tiles $i]} {
    puts [format "    %5s to %-5s %7d   %8.1f" [lindex $classes $i] \
            [expr {[lindex $classes [expr {$i + 1}]] > 1e8 ? "more" : [lindex $classes [expr {$i + 1}]]}] \
            [dict get $class_tiles $i] [expr {double([dict get $class_markers $i]) / [dict get $class_tiles $i]}]]
  }
}
