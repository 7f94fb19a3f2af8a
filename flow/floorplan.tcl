source flow/common.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# scan flip-flops
source flow/scan_swap.tcl

# core size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$block dbuToMicrons [$master getWidth]] * [$block dbuToMicrons [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization 0.53
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# outline
# The traversal unit fills a notch of 98.118 by 78.840 um at the northeast corner, the same as in
# release 1.0, so that the block still abuts it. The box keeps the 1.4:1 ratio and the arms take
# the core area around the notch. The inner corner moves from 1.0's only in whole sites and M5
# tracks across and in whole rows and M4 tracks up, which keeps every traversal pin's offset from it.
set notch_width 98.118
set notch_height 78.840
set release_notch_x 147.204
set release_notch_y 96.390
set x_step 0.432
set y_step 2.160
set site_width 0.054
set row_height 0.27
set margin [expr {4 * $row_height}]
set core_notch [expr {$notch_width * $notch_height}]
set ratio 1.4

# The L's core area is (1.4 H - 2m)(H - 2m) less the notch, a quadratic in the box height H.
set a2 $ratio
set a1 [expr {-2.0 * $margin * ($ratio + 1.0)}]
set a0 [expr {4.0 * $margin * $margin - $core_notch - $core_area}]
set box_height [expr {(-$a1 + sqrt($a1 * $a1 - 4.0 * $a2 * $a0)) / (2.0 * $a2)}]

# The row step is coarse, so the height is rounded to it and the width follows the ratio.
set notch_y [expr {$release_notch_y + round(($box_height - $notch_height - $release_notch_y) / $y_step) * $y_step}]
set notch_y [expr {round($notch_y * 1000) / 1000.0}]
set height [expr {$notch_y + $notch_height}]
set notch_x [expr {$release_notch_x + round(($ratio * $height - $notch_width - $release_notch_x) / $x_step) * $x_step}]
set notch_x [expr {round($notch_x * 1000) / 1000.0}]
set width [expr {$notch_x + $notch_width}]

set core_left $margin
set core_bottom $margin
set core_right [expr {$width - $margin}]
set core_top [expr {$height - $margin}]
set inner_x [expr {$notch_x - $margin}]
set inner_y [expr {$notch_y - $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height] \
  -core_area [list $core_left $core_bottom $core_right $core_bottom $core_right $inner_y \
                $inner_x $inner_y $inner_x $core_top $core_left $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Signals route on M2 to M7 and the clock on M4 to M7. M8 and M9 carry power alone.
set_routing_layers -signal M2-M7 -clock M4-M7

set core_polygon_area [expr {($width - 2 * $margin) * ($height - 2 * $margin)
                             - ($width - $notch_x) * ($height - $notch_y)}]
puts [format "outline: box %.3f x %.3f um, notch %.3f x %.3f um at (%.3f, %.3f)" \
        $width $height [expr {$width - $notch_x}] [expr {$height - $notch_y}] $notch_x $notch_y]
puts [format "core: %.1f um2, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
        $core_polygon_area $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_polygon_area}]]

# macros, pins, taps and grid
source flow/macros.tcl
source flow/pins.tcl

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/pdn.tcl

# Synthesis leaves one tie cell for each constant, so each load gets its own.
set ties {}
foreach cell [get_cells -quiet -filter "ref_name =~ TIE*"] {
  lappend ties [get_property $cell ref_name]
}
foreach tie [lsort -unique $ties] {
  repair_tie_fanout -separation 2 $tie/[expr {[string match TIEHI* $tie] ? "H" : "L"}]
}
global_connect

write_db $build_dir/2_floorplan.odb
