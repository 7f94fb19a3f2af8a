set input_db build/rdb/2_floorplan.odb
source flow/common.tcl

# A constraint that matches nothing stops the flow.
with_output_to_variable sdc_log {
  read_sdc constraints/rdb.sdc
}
puts -nonewline $sdc_log
if {[regexp -line {^\[WARNING STA-\d+\] .*not found} $sdc_log match]} {
  error "constraint matches nothing: $match"
}

set db [ord::get_db]
set block [ord::get_db_block]

# SLVT is left for timing repair after placement.
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells

# Synthesis buffers are taken out so that timing-driven placement buffers afresh, which is also
# several times faster than reworking them.
remove_buffers

set_global_routing_layer_adjustment M2-M7 0.25
global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1

source flow/scan_stitch.tcl
global_connect

# illegal macros
# Each macro lies inside the die outline, on the manufacturing grid, fixed, and overlaps no other.
proc inside_outline {points x y} {
  set inside 0
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x0 y0
    lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
    if {$x0 == $x1 && $x0 > $x && $y >= min($y0, $y1) && $y < max($y0, $y1)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}
set outline {}
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend outline [list [$point getX] [$point getY]]
}
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getPlacementStatus]]
  }
}
set illegal {}
foreach macro $macros {
  lassign $macro name x0 y0 x1 y1 status
  foreach {x y} [list [expr {$x0 + 1}] [expr {$y0 + 1}] [expr {$x1 - 1}] [expr {$y0 + 1}] \
                     [expr {$x1 - 1}] [expr {$y1 - 1}] [expr {$x0 + 1}] [expr {$y1 - 1}]] {
    if {![inside_outline $outline $x $y]} {
      lappend illegal "$name leaves the die"
      break
    }
  }
  if {$x0 % $grid || $y0 % $grid} {
    lappend illegal "$name is off the manufacturing grid"
  }
  if {$status ni {FIRM LOCKED COVER}} {
    lappend illegal "$name is not fixed"
  }
  foreach other $macros {
    lassign $other other_name u0 v0 u1 v1
    if {$other_name ne $name && $x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      lappend illegal "$name overlaps $other_name"
    }
  }
}

# unconnected supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# unconstrained endpoints
# An endpoint that the timer lists as unconstrained but that a set_max_delay bounds (the reset
# synchronizers' first stages) is timed, as sign-off takes it.
with_output_to_variable unconstrained_log {
  check_setup -verbose -unconstrained_endpoints
}
set unconstrained {}
foreach line [split $unconstrained_log \n] {
  if {[regexp {^  (\S+)$} $line -> pin] && [llength [find_timing_paths -to [get_pins $pin] -path_delay max]] == 0} {
    lappend unconstrained $pin
  }
}

puts [format "global placement checks: %d macro faults, %d open supply pins, %d unconstrained endpoints" \
        [llength $illegal] $open_supplies [llength $unconstrained]]

# A database that fails these checks is kept under another name, so that make does not go on from it.
if {[llength $illegal] > 0 || $open_supplies > 0 || [llength $unconstrained] > 0} {
  puts [join [concat $illegal $unconstrained] \n]
  write_db $build_dir/3_3_place_gp-failed.odb
  error "global placement checks failed"
}
write_db $build_dir/3_3_place_gp.odb
