set input_db $::env(PLACED_DB)
source flow/common.tcl
read_sdc constraints/rdb.sdc

set block [ord::get_db_block]
set failures 0
set open 0

# own keys listed in signoff/pending
# A bad input is checked against an empty list (PENDING_FILE=/dev/null), so that a listed miss fails there.
set pending_file signoff/pending
if {[info exists ::env(PENDING_FILE)]} {
  set pending_file $::env(PENDING_FILE)
}
set pending {}
if {[file exists $pending_file]} {
  set file [open $pending_file]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s} $line -> key]} {
      lappend pending $key
    }
  }
  close $file
}

# A miss whose key stands in signoff/pending is printed as open and does not fail the check.
proc check {condition message {key ""}} {
  global failures open pending
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok    $message"
  } elseif {$key ne "" && [lsearch -exact $pending $key] >= 0} {
    puts "OPEN  $message ($key in signoff/pending)"
    incr open
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc micron {length} {
  return [[ord::get_db_block] dbuToMicrons $length]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# outline
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [list [micron [[$points get $i] getX]] [micron [[$points get $i] getY]]]
  if {[lsearch -exact $outline $point] < 0} {
    lappend outline $point
  }
}
set die [$block getDieArea]
set width [micron [$die dx]]
set height [micron [$die dy]]
set inner {}
foreach point $outline {
  lassign $point x y
  if {$x > 0 && $x < $width && $y > 0 && $y < $height} {
    lappend inner $point
  }
}
check {[llength $outline] == 6 && [llength $inner] == 1 && [lsearch -exact $outline [list $width $height]] < 0} \
  "outline is an L with its notch at the northeast corner"
lassign [lindex $inner 0] notch_x notch_y
set notch_width [expr {$width - $notch_x}]
set notch_height [expr {$height - $notch_y}]

# The notch is the traversal unit's, as in release 1.0.
check {abs($notch_width - 98.118) < 0.0005 && abs($notch_height - 78.840) < 0.0005} \
  [format "notch %.3f x %.3f um, target 98.118 x 78.840" $notch_width $notch_height]

# box ratio and notch fractions
# Each length may miss its share of the box by one row (0.270 um), the coarser step of the
# placement grid. The box is rounded to that grid, and release 1.0's box misses by 0.014 um at most.
set grid 0.270
check {abs($width - 1.4 * $height) <= $grid} \
  [format "box %.3f x %.3f um, ratio %.4f, target 1.4 within %.3f um of width" \
     $width $height [expr {$width / $height}] $grid] outline_box
check {abs($notch_width - 0.40 * $width) <= $grid} \
  [format "notch width %.3f um, %.2f%% of the box width, target 40%% within %.3f um" \
     $notch_width [expr {100.0 * $notch_width / $width}] $grid] outline_notch
check {abs($notch_height - 0.45 * $height) <= $grid} \
  [format "notch height %.3f um, %.2f%% of the box height, target 45%% within %.3f um" \
     $notch_height [expr {100.0 * $notch_height / $height}] $grid] outline_notch

# utilization at floorplan
# The floorplan database is read beside the placed one. Cells and macros fill 53% of the L-shaped core,
# which is the outline inset by the core margin.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN_DB)
set floorplan_block [[$floorplan getChip] getBlock]
set core [$floorplan_block getCoreArea]
set margin [micron [$core xMin]]
set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin) - $notch_width * $notch_height}]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {![string match TAPCELL* [$master getName]]} {
    set used [expr {$used + [micron [$master getWidth]] * [micron [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $used / $core_area}]
check {abs($utilization - 53.0) <= 1.5} [format "utilization at floorplan %.1f%% of %.0f um2, target 53%%" $utilization $core_area]

# macros and keep-outs
set halo 2.0
set banks {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set entry [list [$inst getName] [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]] \
                 [$inst getOrient] [[$inst getMaster] getName]]
    lappend macros $entry
    if {[lindex $entry 6] eq "fakeram_256x64"} {
      lappend banks $entry
    }
  }
}
check {[llength $banks] == 8 && [llength $macros] == 9} "eight banks and one miss queue"

set crowded 0
foreach row [$block getRows] {
  set box [$row getBBox]
  lassign [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]] u0 v0 u1 v1
  foreach macro $macros {
    lassign $macro name x0 y0 x1 y1
    if {$u0 < $x1 + $halo - 0.001 && $x0 - $halo + 0.001 < $u1 && $v0 < $y1 + $halo - 0.001 && $y0 - $halo + 0.001 < $v1} {
      incr crowded
    }
  }
}
check {$crowded == 0} "no row within $halo um of a macro ($crowded found)"

# The fakeram pins are on the west edge of the unflipped master, so R0 and MX face west, MY and R180 east.
proc pin_side {orientation} {
  switch $orientation {
    R0 - MX { return west }
    MY - R180 { return east }
    default { return none }
  }
}
foreach bank $banks {
  lassign $bank name x0 y0 x1 y1 orientation
  set side [pin_side $orientation]
  set facing {}
  set gap 1e9
  foreach other $banks {
    lassign $other other_name u0 v0 u1 v1 other_orientation
    if {$other_name eq $name || $v0 >= $y1 || $v1 <= $y0} {
      continue
    }
    if {$side eq "west" && $u1 <= $x0 && $x0 - $u1 < $gap} {
      set gap [expr {$x0 - $u1}]
      set facing [list $other_name [pin_side $other_orientation]]
    }
    if {$side eq "east" && $u0 >= $x1 && $u0 - $x1 < $gap} {
      set gap [expr {$u0 - $x1}]
      set facing [list $other_name [pin_side $other_orientation]]
    }
  }
  set back [expr {$side eq "west" ? "east" : "west"}]
  if {[llength $facing] == 0} {
    check 0 "$name $orientation faces no bank"
    continue
  }
  check {[lindex $facing 1] eq $back && $gap >= 2 * $halo} \
    [format "%s %s faces %s across a %.2f um channel" $name $orientation [lindex $facing 0] $gap]
}
foreach macro $macros {
  lassign $macro name x0 y0 x1 y1 orientation master
  if {$master eq "fakeregfile_128x64"} {
    check {[pin_side $orientation] eq "west" && $x0 > $notch_x} "$name $orientation faces west towards the notch's inside corner"
  }
}

set mouths 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr mouths
  }
}
check {$mouths == 8} "soft blockages at the eight channel mouths ($mouths found)"

# pin sides and layers
proc port_edge {box} {
  global width height notch_x notch_y
  lassign $box x0 y0 x1 y1
  if {$x0 == 0} { return west }
  if {$y0 == 0} { return south }
  if {$y1 == $height && $x1 <= $notch_x} { return north }
  if {$y1 == $notch_y && $x0 >= $notch_x} { return notch_floor }
  if {$x1 == $notch_x && $y0 >= $notch_y} { return notch_wall }
  return none
}
set expected {
  trv0_* notch_floor trv1_* notch_wall launch_* west fab_* north raster_* south cmd_* south rsp_* south
  scan_* south test_mode south core_* south
}
set misplaced {}
set high_layer {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side none
  foreach {pattern edge} $expected {
    if {[string match $pattern $name]} {
      set side $edge
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edge [port_edge [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]]
      if {$edge ne $side} {
        lappend misplaced "$name on $edge"
      }
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        lappend high_layer $name
      }
    }
  }
}
check {[llength $misplaced] == 0} "every port on its edge [lrange $misplaced 0 4]"
# traversal pins against release 1.0's, as offsets from the notch's inner corner
set reference [dict create]
set file [open flow/traversal_pins.txt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^#} $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line port layer edge offset pin_width pin_depth
  dict set reference $port [list $layer $edge $offset $pin_width $pin_depth]
}
close $file
set moved {}
set found 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^trv[01]_} $name]} {
    continue
  }
  incr found
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![dict exists $reference $name] || [llength $boxes] != 1} {
    lappend moved "$name not in the table or not one shape"
    continue
  }
  set box [lindex $boxes 0]
  lassign [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]] x0 y0 x1 y1
  set edge [port_edge [list $x0 $y0 $x1 $y1]]
  if {$edge eq "notch_floor"} {
    set place [list [expr {($x0 + $x1) / 2 - $notch_x}] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  } else {
    set place [list [expr {($y0 + $y1) / 2 - $notch_y}] [expr {$y1 - $y0}] [expr {$x1 - $x0}]]
  }
  lassign [dict get $reference $name] layer want_edge offset pin_width pin_depth
  set layer_name [[$box getTechLayer] getName]
  if {$layer_name ne $layer || $edge ne $want_edge
      || abs([lindex $place 0] - $offset) > 0.0005 || abs([lindex $place 1] - $pin_width) > 0.0005
      || abs([lindex $place 2] - $pin_depth) > 0.0005} {
    lappend moved [format "%s %s %s %.3f" $name $layer_name $edge [lindex $place 0]]
  }
}
check {$found == [dict size $reference] && [llength $moved] == 0} \
  "[dict size $reference] traversal pins on release 1.0's layer, edge and offset from the inner corner ($found found) [lrange $moved 0 3]"

foreach {port edge} {core_clk south fab_clk north} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
  check {abs($x - $notch_x / 2) < 2.0} [format "%s on the %s edge at x = %.2f um, at the west arm's centre" $port $edge $x]
}

# routing layers
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    if {[$decoder getLayer] ne "NULL" && [[$decoder getLayer] getRoutingLevel] > 7} {
      incr wired
      break
    }
  }
}
check {[$block getMaxRoutingLayer] > 0 && [$block getMaxRoutingLayer] <= 7 && [llength $high_layer] == 0 && $wired == 0} \
  "signal routing on M7 and below (top layer setting [$block getMaxRoutingLayer], pins above [llength $high_layer], nets above $wired)"

# scan chains
# Each chain is traced from its scan input through buffers and inverters, flip-flop by flip-flop
# through the scan inputs, to its scan output.
set clock_of [dict create]
foreach clock {core_clk fab_clk} {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    dict lappend clock_of [[sta::sta_to_db_inst $cell] getName] $clock
  }
}

proc next_in_chain {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend found [list flop $inst]
      } elseif {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set stitched 0
set chain_faults {}
set lengths {}
for {set chain 0} {$chain < 40} {incr chain} {
  set expected_clock [expr {$chain < 35 ? "core_clk" : "fab_clk"}]
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set length 0
  set clocks {}
  while 1 {
    set found [next_in_chain $net]
    if {[llength $found] != 1} {
      lappend chain_faults "chain $chain breaks after $length flip-flops"
      break
    }
    lassign [lindex $found 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends on $item"
      }
      break
    }
    incr length
    set name [$item getName]
    if {[dict exists $clock_of $name]} {
      lappend clocks {*}[dict get $clock_of $name]
    } else {
      lappend clocks none
    }
    set net [[$item findITerm QN] getNet]
  }
  set clocks [lsort -unique $clocks]
  if {$clocks ne $expected_clock} {
    lappend chain_faults "chain $chain is clocked by $clocks"
  }
  lappend lengths $length
  incr stitched $length
}
set scan_flops [llength [get_cells -filter "ref_name =~ SDFH*"]]
check {[llength $chain_faults] == 0} "40 chains from scan_in to scan_out, 0 to 34 on core_clk, 35 to 39 on fab_clk [lrange $chain_faults 0 4]"
check {[tcl::mathfunc::max {*}$lengths] <= 400} "longest chain [tcl::mathfunc::max {*}$lengths] flip-flops, limit 400" floorplan_chain_length
check {$stitched == $scan_flops} "$stitched of $scan_flops scan flip-flops on a chain"

set enable_faults 0
set enable_net [[$block findBTerm scan_en] getNet]
foreach cell [get_cells -filter "ref_name =~ SDFH*"] {
  set net [[[sta::sta_to_db_inst $cell] findITerm SE] getNet]
  while {$net ne "NULL" && $net ne $enable_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      set net NULL
      break
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  if {$net eq "NULL"} {
    incr enable_faults
  }
}
check {$enable_faults == 0} "every scan enable driven from scan_en ($enable_faults not)"

if {$failures > 0} {
  puts "check_floorplan: $failures failed, $open open"
  exit 1
}
puts "check_floorplan: all passed, $open open"
