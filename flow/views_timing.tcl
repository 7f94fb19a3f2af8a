set platform_dir /opt/orfs/flow/platforms/asap7
set corner $::env(VIEW_CORNER)

# one corner a session
# With both corners loaded, the fast model takes the slow corner's clock-to-output, which would hide
# hold misses at the top.
foreach lib [lsort [glob build/kit/lib/asap7sc7p5t_*_$corner.lib]] {
  read_liberty $lib
}
foreach macro {fakeram_256x64 fakeregfile_128x64} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $::env(VIEW_DB)

set ::clock_tree_built 1
read_sdc constraints/rdb_views.sdc

# parasitics
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

set name rdb_[string tolower $corner]
write_timing_model -library_name $name -cell_name rdb $::env(VIEW_LIB)
