# ECO on the routed database: the scan enable's buffer tree, slew, and the last setup and hold
# misses, mended on extracted wires (make eco, outside make final).
#
# The routed database is extracted and timed at both corners. The scan enable gets its buffer tree
# here (see below), the electrical repair mends slew on the extracted wires, and the resizer repairs
# setup and hold. The changed and new cells are legalised with every other cell held, the nets whose
# pins moved lose their wires, and the router routes them again. The worst slacks before and after
# are printed in the same form as the other stages'.
#
# Status: not in the chain to the GDS. On commit 63f0171's routed database the edits ran (251
# buffers for the scan enable and slew, two clock drivers upsized, 74 cells resized for setup, 116
# hold buffers, 748 nets to route again), but the router's first pass reported 1,849,370 violations
# at 30% and the run was stopped; its cause has not been found. The clock-slew step selects by a
# clock-path limit of 85 ps that the violators report did not apply: only the two leaves over the
# cells' own 320 ps were taken.

set input_db build/rdb/5_2_route.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/rdb.sdc

# The router runs on eight threads, pinned, since its result depends on the count.
set_thread_count 8

define_process_corner -ext_model_index 0 X

proc extract_and_time {label} {
  global platform_dir build_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco_$label.spef
  read_spef $build_dir/eco_$label.spef
  set misses 0
  foreach {corner delay} {slow max fast min} {
    foreach clock {core_clk fab_clk} {
      set path [lindex [find_timing_paths -to [get_clocks $clock] -path_delay $delay -corner $corner -sort_by_slack] 0]
      set slack [get_property $path slack]
      if {$slack < 0} {
        incr misses
      }
      puts [format "%s: worst %s slack %s at %s: %.1f ps (%s to %s)" $label \
              [expr {$delay eq "max" ? "setup" : "hold"}] $clock $corner $slack \
              [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  report_tns
  return $misses
}

# cells and their places before the repair
proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

extract_and_time before

set before [snapshot]
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental

# scan enable buffer tree
# The functional SDC holds scan_en at 0, and port buffering skips an input under case analysis, so
# placement left the enable driving its 16,355 scan inputs from the port with no buffer. The case
# is lifted while the port gets its buffer and the electrical repair builds the tree, and set again
# for timing repair. The repair also mends slew on the other nets that extraction shows over the
# limit.
unset_case_analysis [get_ports scan_en]
insert_buffer -net scan_en -buffer_cell BUFx12f_ASAP7_75t_R -buffer_name scan_en_port_buffer \
  -net_name scan_en_buffered
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# clock pins over the clock slew limit
# The electrical repair leaves clock nets alone. Sign-off holds clock pins to 60 ps at the typical
# corner, which the flow does not load; the worst leaf, 243 ps there, had 367 ps at SS, so leaves
# above 85 ps at SS are taken as over. Their drivers go one size up, for up to three rounds.
set upsize {}
foreach flavor {R L SL} {
  foreach {from to} {BUFx2 BUFx4 BUFx3 BUFx4 BUFx4 BUFx6f BUFx4f BUFx6f BUFx5 BUFx6f BUFx6f BUFx8
                     BUFx8 BUFx10 BUFx10 BUFx12 BUFx12 BUFx16f BUFx12f BUFx16f BUFx16f BUFx24
                     ICGx1 ICGx2 ICGx2 ICGx3 ICGx3 ICGx4 ICGx4 ICGx5 ICGx5 ICGx8DC} {
    lappend upsize ${from}_ASAP7_75t_$flavor ${to}_ASAP7_75t_$flavor
  }
}
set_max_transition 85 -clock_path [all_clocks]
for {set round 1} {$round <= 3} {incr round} {
  report_check_types -max_slew -violators > $build_dir/reports/eco_clock_slew_$round.rpt
  set stream [open $build_dir/reports/eco_clock_slew_$round.rpt]
  set clock_drivers [dict create]
  set pins 0
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(\S+/CLK)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
      incr pins
      set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        dict set clock_drivers [get_full_name $cell] $cell
      }
    }
  }
  close $stream
  puts "eco: clock slew round $round: $pins register clock pins over, [dict size $clock_drivers] drivers"
  if {$pins == 0} {
    break
  }
  dict for {name cell} $clock_drivers {
    set master [get_property $cell ref_name]
    if {[dict exists $upsize $master]} {
      replace_cell $cell [lindex [get_lib_cells */[dict get $upsize $master]] 0]
      puts "eco: clock driver $name $master to [dict get $upsize $master]"
    } else {
      puts "eco: clock driver $name ($master) has no larger size listed"
    }
  }
}
# back to the cells' own limit for the repair below
set_max_transition 320 -clock_path [all_clocks]

# The resizer times existing nets on the extracted wires and new ones without wire load.
repair_timing -setup -repair_tns 100 -setup_margin 2
repair_timing -hold -hold_margin 3 -allow_setup_violations

# New and resized cells move; every other cell stays where it was.
set block [ord::get_db_block]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    lappend changed $inst
  }
}
detailed_placement
check_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Nets on a new, resized or moved cell lose their wires and are routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0} {
      dict set touched [$net getName] $net
    }
  }
}
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts [format "eco: %d cells new or resized, %d removed, %d nets rerouted" [llength $changed] $removed [dict size $touched]]

global_connect
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1

extract_and_time after
write_db $build_dir/5_3_eco.odb
