set input_db build/rdb/3_place.odb
source flow/corners.tcl
read_sdc constraints/rdb.sdc

set block [ord::get_db_block]
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells

# SRAM clock pins off the macro tree
# The tree builder puts macros on a tree of their own that it balances against the registers only
# coarsely. The pins are taken off before the tree is built and joined to the register tree after.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[lsearch -exact {clk rclk wclk} [[$iterm getMTerm] getName]] < 0} {
      continue
    }
    lappend macro_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "macro clock pins held off the tree: [llength $macro_clock_pins]"

# clock trees
# Clock wires are estimated on M5, whose resistance is a third of the platform's clock default, so
# the builder does not over-buffer. Buffers are LVT, like the registers.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -no_insertion_delay -repair_clock_nets

# delay stages for the ungated registers
# The builder hangs clock gates at the register leaves, so registers behind a gate are clocked a gate
# and a subtree later than the ungated ones. Each leaf net's ungated registers get their own chain of
# buffers, one stage at a time until the two groups' mean arrivals at the slow corner are within 20 ps.
set ::clock_tree_built 1
read_sdc constraints/rdb.sdc
estimate_parasitics -placement

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact {A CLK} [[$iterm getMTerm] getName]] >= 0} {
      return $iterm
    }
  }
  return NULL
}

# Gives 1 for a register behind a clock gate, 0 for one on the tree alone.
proc behind_gate {inst} {
  while {1} {
    set driver [[[clock_input $inst] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
  }
}

proc arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [sta::pin_property $pin arrival_max_rise]
}

# Returns the ungated registers and the mean arrivals of both groups.
proc register_groups {clock} {
  set ungated {}
  set sum {0.0 0.0}
  set count {0 0}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set gated [behind_gate $inst]
    if {!$gated} {
      lappend ungated $inst
    }
    lset sum $gated [expr {[lindex $sum $gated] + [arrival [clock_input $inst]]}]
    lset count $gated [expr {[lindex $count $gated] + 1}]
  }
  return [list $ungated [expr {[lindex $sum 0] / [lindex $count 0]}] [expr {[lindex $sum 1] / [lindex $count 1]}]]
}

set block [ord::get_db_block]
set stage_buffer BUFx2_ASAP7_75t_L
foreach clock {core_clk fab_clk} {
  for {set stage 0} {$stage < 7} {incr stage} {
    lassign [register_groups $clock] ungated ungated_mean gated_mean
    puts [format "%s stage %d: ungated mean %.0f ps, gated mean %.0f ps" $clock $stage $ungated_mean $gated_mean]
    if {$gated_mean - $ungated_mean < 20} {
      break
    }
    set loads [dict create]
    foreach inst $ungated {
      dict lappend loads [[[clock_input $inst] getNet] getName] [clock_input $inst]
    }
    set index 0
    dict for {net_name iterms} $loads {
      set pins {}
      set x 0
      set y 0
      foreach iterm $iterms {
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        lassign [[$iterm getInst] getLocation] ix iy
        incr x $ix
        incr y $iy
      }
      set count [llength $iterms]
      insert_buffer -buffer_cell $stage_buffer -load_pins $pins \
        -location [list [expr {$x / $count / 1000.0}] [expr {$y / $count / 1000.0}]] \
        -buffer_name clkdly_${stage}_${index}_$clock -net_name clkdly_net_${stage}_${index}_$clock
      incr index
    }
    estimate_parasitics -placement
  }
}

# Tells whether a buffer drives register clock pins.
proc leaf {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if {[regexp {^(SDFH|DFF)} [[[$sink getInst] getMaster] getName]]} {
        return 1
      }
    }
  }
  return 0
}

# Tells whether a clock buffer is reached from the clock port without a clock gate on the way.
proc ungated {inst} {
  while {1} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|CKINV|INV)} $master]} {
      return 0
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] > 0}]
    }
    set inst [$driver getInst]
  }
}

# macro clock pins onto the nearest ungated leaf buffer of their own clock
foreach entry $macro_clock_pins {
  lassign $entry iterm root_name
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best {}
  set best_distance 1e12
  foreach inst [$block getInsts] {
    if {![regexp {^clk(buf|dly)_} [$inst getName]] || ![string match *$root_name* [$inst getName]]} {
      continue
    }
    if {![leaf $inst] || ![ungated $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "no ungated buffer of $root_name for [[$iterm getInst] getName]"
  }
  foreach output [$best getITerms] {
    if {[$output isOutputSignal]} {
      $iterm connect [$output getNet]
    }
  }
  puts [format "%s/%s on %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
          [$best getName] [expr {$best_distance / 1000.0}]]
}

write_db $build_dir/4_0_tree.odb
if {[info exists ::env(TREE_ONLY)]} {
  exit
}

# constraints after the tree
# Port budgets follow the propagated tree, so the SDC is read again with the tree built.
set ::clock_tree_built 1
read_sdc constraints/rdb.sdc
estimate_parasitics -placement
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast

detailed_placement
estimate_parasitics -placement

# repair at both corners
# SLVT serves repair alone. The hold margin covers the difference between estimated and extracted
# wires on the short paths into the SRAMs.
unset_dont_use $slvt_cells
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5 -allow_setup_violations
global_connect

detailed_placement
check_placement
estimate_parasitics -placement

foreach {corner delay} {slow max fast min} {
  foreach clock {core_clk fab_clk} {
    set path [lindex [find_timing_paths -to [get_clocks $clock] -path_delay $delay -corner $corner -sort_by_slack] 0]
    puts [format "worst %s slack %s at %s: %.1f ps (%s to %s)" [expr {$delay eq "max" ? "setup" : "hold"}] \
            $clock $corner [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
report_tns
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout} -format full_clock_expanded
report_checks -path_delay min -corner fast -group_path_count 1 -format full_clock_expanded

write_db $build_dir/4_1_cts.odb
