# The miss queue's write clock pin taken off its net.
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set pin [$inst findITerm wclk]
    puts "[$inst getName]/wclk taken off [[$pin getNet] getName]"
    $pin disconnect
  }
}
write_db $::env(BAD_DB)
