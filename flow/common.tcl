set_thread_count 8

set platform_dir /opt/orfs/flow/platforms/asap7
set kit_dir build/kit/lib
set build_dir build/rdb
set macro_masters {fakeram_256x64 fakeregfile_128x64}

# slow corner
foreach lib [lsort [glob $kit_dir/asap7sc7p5t_*_SS.lib]] {
  read_liberty $lib
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# design
# The floorplan starts from the synthesized netlist, every later stage from the database before it.
if {[info exists input_db]} {
  read_db $input_db
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_verilog $::env(SYNTH_NETLIST)
  link_design rdb
}

# parasitic estimates
# The platform gives M8 and M9 no resistance, which stops the grid analysis, so the extraction rules'
# values are set.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
