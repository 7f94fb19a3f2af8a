set input_db $::env(VIEW_DB)
source flow/common.tcl
set views $::env(VIEW_DIR)

# abstract
write_abstract_lef -bloat_occupied_layers $views/rdb.lef

# netlist without taps, fillers and decaps
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $views/rdb.v

# constraints with the tree built
set ::clock_tree_built 1
read_sdc constraints/rdb.sdc
write_sdc -no_timestamp $views/rdb.sdc
