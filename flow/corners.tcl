set_thread_count 8

set platform_dir /opt/orfs/flow/platforms/asap7
set kit_dir build/kit/lib
set build_dir build/rdb
set macro_masters {fakeram_256x64 fakeregfile_128x64}

# slow and fast corners
# From the clock tree on, hold is repaired at the fast corner while setup stays at the slow one. The
# macros have a typical view alone, which both corners read, derated in the SDC.
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
  foreach lib [lsort [glob $kit_dir/asap7sc7p5t_*_$suffix.lib]] {
    read_liberty -corner $corner $lib
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
}

read_db $input_db

# parasitic estimates
# The platform gives M8 and M9 no resistance, which stops the grid analysis, so the extraction rules'
# values are set.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
