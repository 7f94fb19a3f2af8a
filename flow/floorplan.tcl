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
# The box is W by H with W = 1.4 H, less a notch of 0.4 W by 0.45 H at the northeast corner. The core
# is the L inset by four rows all round, so its area is a quadratic in H.
set aspect 1.4
set notch_width_share 0.4
set notch_height_share 0.45
set site_width 0.054
set row_height 0.27
set margin [expr {4 * $row_height}]
set a2 [expr {$aspect * (1.0 - $notch_width_share * $notch_height_share)}]
set a1 [expr {-2.0 * $margin * ($aspect + 1.0)}]
set a0 [expr {4.0 * $margin * $margin - $core_area}]
set height [expr {(-$a1 + sqrt($a1 * $a1 - 4.0 * $a2 * $a0)) / (2.0 * $a2)}]
set height [expr {round($height / $row_height) * $row_height}]
set width [expr {round($aspect * $height / $site_width) * $site_width}]
set notch_x [expr {round((1.0 - $notch_width_share) * $width / $site_width) * $site_width}]
set notch_y [expr {round((1.0 - $notch_height_share) * $height / $row_height) * $row_height}]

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
