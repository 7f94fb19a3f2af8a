set macro_halo 2.0

set bank_names {}
set miss_rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend bank_names [$inst getName] }
    fakeregfile_128x64 { lappend miss_rams $inst }
  }
}
if {[llength $bank_names] != 8 || [llength $miss_rams] != 1} {
  error "expected 8 fakeram_256x64 and 1 fakeregfile_128x64, found [llength $bank_names] and [llength $miss_rams]"
}
set banks {}
foreach name [lsort -dictionary $bank_names] {
  lappend banks [$block findInst $name]
}
set miss_ram [lindex $miss_rams 0]

proc micron {length} {
  return [[ord::get_db_block] dbuToMicrons $length]
}
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
proc input_count {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

set bank_master [[lindex $banks 0] getMaster]
set bank_width [micron [$bank_master getWidth]]
set bank_height [micron [$bank_master getHeight]]
set miss_master [$miss_ram getMaster]
set miss_height [micron [$miss_master getHeight]]
set buffer_area [expr {[micron [[$db findMaster BUFx2_ASAP7_75t_L] getWidth]] * $row_height}]
set flop_area [expr {[micron [[$db findMaster SDFHx1_ASAP7_75t_L] getWidth]] * $row_height}]

# channel widths
# A channel serves the inputs of the two banks that face it, each with room for five hold buffers and
# one register at half density, inside the halos on both sides.
set channel_width [snap_up [expr {2 * $macro_halo
  + 2 * [input_count $bank_master] * (5 * $buffer_area + $flop_area) / (0.5 * $bank_height)}] $site_width]
set miss_channel_width [snap_up [expr {2 * $macro_halo
  + [input_count $miss_master] * (5 * $buffer_area + $flop_area) / (0.5 * $miss_height)}] $site_width]

# bank rows
# The two rows of four banks divide the west arm's height into three equal bands: the raster and
# command ingress to the south, the write bus between the rows, and the fabric strip to the north.
set band [expr {floor(($core_top - $core_bottom - 2 * $bank_height) / 3 / $row_height) * $row_height}]
set row_y [list [expr {$core_bottom + $band}] [expr {$core_bottom + 2 * $band + $bank_height}]]

# launch column
# The launch register stands west of the banks along the west edge, one register and its lane select
# per port bit at 60% density over the height of both bank rows.
set launch_bits [llength [get_ports launch_*]]
set launch_width [snap_up [expr {$macro_halo
  + $launch_bits * 2 * $flop_area / (0.6 * (2 * $bank_height + $band))}] $site_width]

# Each row is two facing pairs standing back to back. The fakeram pins are on its west edge, so the
# west bank of a pair is mirrored (MY) to face the east bank across their channel. The north row is
# also flipped about x, which puts the address, control and clock pins of both rows next to the
# write bus between them.
set column_x {}
set x [expr {$core_left + $launch_width}]
foreach gap [list $channel_width 0 $channel_width 0] {
  lappend column_x $x
  set x [expr {$x + $bank_width + $gap}]
}
set orientations {{MY R0 MY R0} {R180 MX R180 MX}}

set bank_index 0
foreach y $row_y row_orientations $orientations {
  foreach x $column_x orientation $row_orientations {
    set bank [lindex $banks $bank_index]
    place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orientation
    $bank setPlacementStatus FIRM
    incr bank_index
  }
}

# miss queue
# The miss queue sits in the south arm a band below the inside corner of the notch, where the binner
# and both ingress units are, with its pins facing west towards them.
set miss_x [expr {$inner_x + $miss_channel_width}]
set miss_y [expr {floor(($inner_y - $band - $miss_height) / $row_height) * $row_height}]
place_macro -macro_name [$miss_ram getName] -location [list $miss_x $miss_y] -orientation R0
$miss_ram setPlacementStatus FIRM

# channel mouths
# Soft blockages keep global placement out of both ends of each bank channel, so that the wires
# leaving the banks' pins can reach the bands. Hold buffers may still be legalized there.
set mouth_depth [snap_up [expr {$channel_width / 2}] $row_height]
foreach y $row_y {
  foreach pair {0 2} {
    set x0 [expr {[lindex $column_x $pair] + $bank_width}]
    set x1 [lindex $column_x [expr {$pair + 1}]]
    create_blockage -soft -region [list $x0 $y $x1 [expr {$y + $mouth_depth}]]
    create_blockage -soft -region [list $x0 [expr {$y + $bank_height - $mouth_depth}] $x1 [expr {$y + $bank_height}]]
  }
}

foreach inst [concat $banks $miss_ram] {
  set box [$inst getBBox]
  puts [format "macro %s %s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
          [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
}
puts [format "bands %.2f um, launch column %.3f um, bank channels %.3f um, miss queue channel %.3f um" \
        $band $launch_width $channel_width $miss_channel_width]
