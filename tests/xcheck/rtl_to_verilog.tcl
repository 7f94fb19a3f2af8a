yosys -import

set platform_dir /opt/orfs/flow/platforms/asap7

# macros and the clock gate cell
foreach macro {fakeram_256x64 fakeregfile_128x64} {
  read_liberty -lib $platform_dir/lib/NLDM/$macro.lib
}
read_verilog -lib tests/xcheck/ICGx2_ASAP7_75t_L.v

# design
read_slang --keep-hierarchy --top rdb -G BINS=$::env(RDB_BINS) {*}$::env(XCHECK_RTL)
hierarchy -top rdb

# Icarus reads plain Verilog only, and write_verilog has no form for these cells, so they are
# lowered to muxes and one memory cell each.
bwmuxmap
bmuxmap
demuxmap
memory_collect
opt_clean

write_verilog -noattr $::env(XCHECK_NETLIST)
