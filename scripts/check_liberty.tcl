set platform_dir /opt/orfs/flow/platforms/asap7
set role $::env(LIBERTY_ROLE)
set corner $::env(LIBERTY_CORNER)
set figures $::env(LIBERTY_FIGURES)
set wrapper $::env(LIBERTY_WRAPPER)
set tolerance_ps 10.0
# LIBERTY_MODE names the mode of the models: func (the default) or shift.
set mode func
if {[info exists ::env(LIBERTY_MODE)] && $::env(LIBERTY_MODE) ne ""} {
  set mode $::env(LIBERTY_MODE)
}

if {$mode eq "func"} {
  set periods {core_clk 1250 fab_clk 1499}
  # A few bits of every port group on each interface: control bits, and the ends and middle of each bus.
  set sample {
    trv0_valid trv0_ready trv0_record[0] trv0_record[31] trv0_record[63] trv0_group[0] trv0_group[11] trv0_kind[1]
    trv1_valid trv1_ready trv1_record[0] trv1_record[31] trv1_record[63] trv1_group[0] trv1_group[11] trv1_kind[1]
    launch_valid launch_last launch_beat[1] launch_class[1] launch_cu[3] launch_group[0] launch_lanes[7]
    launch_data[0] launch_data[255] launch_data[511] launch_credit[0] launch_credit[9]
    raster_valid raster_ready raster_desc[0] raster_desc[127]
    cmd_valid cmd_ready cmd_last cmd_data[0] cmd_data[63]
    rsp_valid rsp_ready rsp_last rsp_data[0] rsp_data[63]
    fab_req_valid fab_req_write fab_req_addr[5] fab_req_addr[39] fab_req_data[0] fab_req_data[255] fab_req_credit
    fab_fill_valid fab_fill_data[0] fab_fill_data[255] fab_fill_credit
  }
} elseif {$mode eq "shift"} {
  set periods {core_clk 10000 fab_clk 10000}
  # The scan and test controls, which reach the registers of both clocks and are timed against each
  # (NAME@CLOCK: that clock launches the input and captures its paths), the first and last chain of
  # each clock at both ends, and a control bit of each interface.
  set sample {
    scan_en@core_clk scan_en@fab_clk test_mode@core_clk test_mode@fab_clk
    scan_in[0] scan_in[34] scan_in[35] scan_in[39] scan_out[0] scan_out[34] scan_out[35] scan_out[39]
    trv0_valid launch_valid cmd_valid rsp_valid fab_req_valid fab_fill_valid
  }
} else {
  puts "check_liberty: FAIL, LIBERTY_MODE is '$mode'; it must be func or shift"
  exit 1
}

proc fail {message} {
  puts "check_liberty: FAIL, $message"
  exit 1
}

# the port and clock of a sample entry, and whether the clock was named in it
# Chains 35 to 39 are the fabric clock's.
proc port_clock {entry} {
  if {[regexp {^(.+)@(\w+)$} $entry -> name clock]} {
    return [list $name $clock 1]
  }
  if {[string match fab_* $entry] || [regexp {^scan_(in|out)\[(3[5-9])\]$} $entry]} {
    return [list $entry fab_clk 0]
  }
  return [list $entry core_clk 0]
}

# Each port is timed alone against its clock at the clock port: an input from a delay of 0, an output
# into a delay of 0. Inputs give the setup and hold they need at the pin, outputs their latest and
# earliest clock-to-output. The same figures are read from the block and from its model.
proc measure {entry direction} {
  global periods
  lassign [port_clock $entry] name clock named
  set port [get_ports $name]
  set period [dict get $periods $clock]
  set capture {}
  if {$named} {
    set capture [list -to [get_clocks $clock]]
  }
  if {$direction eq "input"} {
    unset_input_delay $port
    set_input_delay 0 -clock [get_clocks $clock] $port
    set kinds {setup max hold min}
  } else {
    unset_output_delay $port
    set_output_delay 0 -clock [get_clocks $clock] $port
    set kinds {output_max max output_min min}
  }
  set found {}
  foreach {kind delay} $kinds {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port {*}$capture -path_delay $delay -sort_by_slack -group_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay $delay -sort_by_slack -group_path_count 1]
    }
    if {[llength $ends] == 0} {
      lappend found $kind none 0
      continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    switch $kind {
      setup      { set value [expr {$period - $slack}] }
      hold       { set value [expr {-$slack}] }
      output_max { set value [expr {$period - $slack}] }
      output_min { set value $slack }
    }
    set estimate 0
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {![$pin is_top_level_port] && [get_property [$pin instance] ref_name] in {fakeram_256x64 fakeregfile_128x64}} {
        set estimate 1
      }
    }
    lappend found $kind [format %.2f $value] $estimate
  }
  return $found
}

if {$role eq "block"} {

  # the block at one corner on its extracted wires
  foreach lib [lsort [glob build/kit/lib/asap7sc7p5t_*_$corner.lib]] {
    read_liberty $lib
  }
  foreach macro {fakeram_256x64 fakeregfile_128x64} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
  read_db $::env(VIEW_DB)
  read_spef $::env(VIEW_SPEF)

  # the constraints the models are written from, without uncertainty
  # They are read as before the tree, so that no port delay has a reference pin, since OpenSTA can
  # fail after such a delay is removed. The clocks are then propagated here.
  set ::clock_tree_built 0
  source constraints/rdb_views.sdc
  set_propagated_clock [all_clocks]
  unset_clock_uncertainty -setup [all_clocks]
  unset_clock_uncertainty -hold [all_clocks]

  # The model writer sets the derates aside, so the models are compared with the block's timing
  # without them. The figures with the derates are kept beside, to give the top its margin.
  set derated {}
  foreach name $sample {
    set port_name [lindex [port_clock $name] 0]
    if {[llength [get_ports -quiet $port_name]] != 1} {
      fail "the block has no port $port_name"
    }
    dict set derated $name [measure $name [get_property [get_ports $port_name] direction]]
  }
  unset_timing_derate

  set channel [open $figures w]
  foreach name $sample {
    set direction [get_property [get_ports [lindex [port_clock $name] 0]] direction]
    foreach {kind value estimate} [measure $name $direction] {kind_derated value_derated estimate_derated} [dict get $derated $name] {
      if {$value eq "none" || $value_derated eq "none"} {
        close $channel
        file delete $figures
        fail "no $kind path at $name in the block"
      }
      puts $channel "$name $direction $kind $value [expr {$estimate || $estimate_derated}] $value_derated"
    }
  }
  close $channel

  # a top that holds one instance of the model, with the block's ports
  set buses {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set direction [string tolower [$bterm getIoType]]
    if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> base index]} {
      dict lappend buses $base $index
      dict set directions $base $direction
    } else {
      dict set buses [$bterm getName] {}
      dict set directions [$bterm getName] $direction
    }
  }
  set channel [open $wrapper w]
  puts $channel "module rdb_model_top ([join [dict keys $buses] {, }]);"
  dict for {base indices} $buses {
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    puts $channel "  [dict get $directions $base] $range$base;"
  }
  puts $channel "  rdb model ([join [lmap base [dict keys $buses] {string cat . $base ( $base )}] {, }]);"
  puts $channel "endmodule"
  close $channel
  puts "check_liberty: [llength $sample] port entries of the block in $mode at $corner in $figures"
  exit 0
}

# the model at the same corner, clocked by the top and driven as the block's constraints drive it
# The model for max analysis is read first, so that the top links to it, and the model whose outputs
# have their earliest clock-to-output serves min analysis.
read_liberty build/kit/lib/asap7sc7p5t_INVBUF_RVT_$corner.lib
read_liberty -max $::env(LIBERTY_MODEL)
read_liberty -min $::env(LIBERTY_MIN_MODEL)
read_verilog $wrapper
link_design rdb_model_top
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_drive 0 [get_ports {core_clk fab_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

if {![file readable $figures]} {
  fail "cannot read the block's figures $figures"
}
set channel [open $figures]
set lines [split [string trim [read $channel]] \n]
close $channel

set misses 0
set measured {}
set count 0
set estimates 0
foreach line $lines {
  lassign $line name direction kind block_value estimate derated_value
  if {![dict exists $measured $name]} {
    dict set measured $name [measure $name $direction]
  }
  set model_value none
  foreach {model_kind value model_estimate} [dict get $measured $name] {
    if {$model_kind eq $kind} {
      set model_value $value
    }
  }
  incr count
  set note [expr {$estimate ? "  estimate: typical-only SRAM view" : ""}]
  incr estimates $estimate
  if {$model_value eq "none"} {
    puts [format "FAIL  %s  %s  block %.1f ps, model has no arc%s" $name $kind $block_value $note]
    incr misses
    continue
  }
  set difference [expr {$model_value - $block_value}]
  set verdict [expr {abs($difference) > $tolerance_ps ? "FAIL" : "PASS"}]
  if {$verdict eq "FAIL"} {
    incr misses
  }
  puts [format "%s  %s  %s  block %.1f ps, model %.1f ps, difference %+.1f ps, block with derates %.1f ps%s" \
          $verdict $name $kind $block_value $model_value $difference $derated_value $note]
}
if {$count == 0} {
  fail "no figures in $figures"
}
puts "check_liberty: $mode at $corner, $count figures of [llength [dict keys $measured]] port entries, tolerance $tolerance_ps ps, $estimates resting on the SRAM view"
if {$misses} {
  fail "$misses of $count figures outside $tolerance_ps ps in $mode at $corner"
}
puts "check_liberty: PASS"
