set pin_length 0.192
set corner_keepout 2.0

proc port_names {args} {
  set names {}
  foreach pattern $args {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Spreads the ports evenly over one straight stretch of an edge, in the order given, each on a track of
# its layer. Side names the direction in which the die lies from the edge.
proc place_pin_row {names layer side edge start end} {
  global pin_length
  set block [ord::get_db_block]
  set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$side eq "up" || $side eq "down"} {
    set grid [$tracks getGridX]
  } else {
    set grid [$tracks getGridY]
  }
  set origin [$block dbuToMicrons [lindex $grid 0]]
  set step [$block dbuToMicrons [expr {[lindex $grid 1] - [lindex $grid 0]}]]
  set pitch [expr {($end - $start) / [llength $names]}]
  if {$pitch < 2 * $step} {
    error "[llength $names] pins do not fit on $layer between $start and $end"
  }
  switch $side {
    up    { set across [expr {$edge + $pin_length / 2}]; set size [list 0.024 $pin_length] }
    down  { set across [expr {$edge - $pin_length / 2}]; set size [list 0.024 $pin_length] }
    right { set across [expr {$edge + $pin_length / 2}]; set size [list $pin_length 0.024] }
    left  { set across [expr {$edge - $pin_length / 2}]; set size [list $pin_length 0.024] }
  }
  set index 0
  foreach name $names {
    set along [expr {$start + ($index + 0.5) * $pitch}]
    set along [expr {$origin + round(($along - $origin) / $step) * $step}]
    if {$side eq "up" || $side eq "down"} {
      set location [list $along $across]
    } else {
      set location [list $across $along]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

# traversal ports on the notch's inner edges
place_pin_row [port_names trv0_*] M5 down $notch_y \
  [expr {$notch_x + $corner_keepout}] [expr {$width - $corner_keepout}]
place_pin_row [port_names trv1_*] M4 left $notch_x \
  [expr {$notch_y + $corner_keepout}] [expr {$height - $corner_keepout}]

# launch port and credits on the west edge, beside the launch column
set data [port_names launch_data\[*\]]
set half [expr {[llength $data] / 2}]
set launch [concat [lrange $data 0 $half-1] \
  [port_names launch_valid launch_beat* launch_last launch_class* launch_cu* launch_group* launch_lanes* launch_credit*] \
  [lrange $data $half end]]
place_pin_row $launch M4 right 0 [lindex $row_y 0] [expr {[lindex $row_y 1] + $bank_height}]

# south edge
# The core clock enters below the west arm's centre, where its tree is rooted, with the core reset
# and the test controls beside it.
set arm_centre [expr {$notch_x / 2}]
place_pin_row [port_names core_clk core_rst_n test_mode scan_en] M5 up 0 \
  [expr {$arm_centre - 0.2}] [expr {$arm_centre + 0.6}]
place_pin_row [port_names raster_*] M5 up 0 $corner_keepout [expr {$arm_centre - $corner_keepout}]
place_pin_row [port_names scan_in* scan_out*] M5 up 0 \
  [expr {$arm_centre + $corner_keepout}] [expr {$notch_x - $corner_keepout}]
place_pin_row [port_names cmd_* rsp_*] M5 up 0 $notch_x [expr {$width - $corner_keepout}]

# spill and fill port on the north edge of the west arm, fabric clock and reset at its centre
place_pin_row [port_names fab_clk fab_rst_n] M5 down $height [expr {$arm_centre - 0.2}] [expr {$arm_centre + 0.2}]
place_pin_row [port_names fab_req_*] M5 down $height $corner_keepout [expr {$arm_centre - $corner_keepout}]
place_pin_row [port_names fab_fill_*] M5 down $height \
  [expr {$arm_centre + $corner_keepout}] [expr {$notch_x - $corner_keepout}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports on no edge: $unplaced"
}
