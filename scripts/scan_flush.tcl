set flush_dir $::env(SCAN_FLUSH_DIR)
set chain_plan {core_clk 0 35 fab_clk 35 5}

read_db $::env(SCAN_FLUSH_DB)
set block [ord::get_db_block]

proc fail {message} {
  puts "scan_flush FAIL: $message"
  exit 1
}

# chains as stitched
set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}

set clock_index [dict create]
set index 0
foreach {clock first count} $chain_plan {
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    dict set clock_index $chain [list $clock $index]
  }
  incr index
}

set record [open $::env(SCAN_CHAINS)]
set lengths [dict create]
set members [dict create]
while {[gets $record line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  set chain [lindex $line 0]
  set clock [lindex $line 1]
  set length [lindex $line 2]
  set names [lrange $line 3 end]
  if {![dict exists $clock_index $chain] || [lindex [dict get $clock_index $chain] 0] ne $clock} {
    fail "chain $chain is recorded on $clock, outside the chain plan"
  }
  if {$length != [llength $names]} {
    fail "chain $chain is recorded with length $length and [llength $names] flip-flops"
  }
  foreach name $names {
    if {![dict exists $scan_flops $name]} {
      fail "chain $chain holds $name, which is no scan flip-flop of the database"
    }
    if {[dict get $scan_flops $name]} {
      fail "$name is on two chains"
    }
    dict set scan_flops $name 1
  }
  dict set lengths $chain $length
  dict set members $chain $names
}
close $record

set unchained 0
dict for {name chained} $scan_flops {
  incr unchained [expr {!$chained}]
}
if {$unchained > 0} {
  fail "$unchained of [dict size $scan_flops] scan flip-flops are on no chain"
}
if {[dict size $lengths] != [dict size $clock_index]} {
  fail "[dict size $lengths] chains recorded, [dict size $clock_index] planned"
}

# expected lengths and the netlist for simulation
set chain_list [open $flush_dir/chains.txt w]
dict for {chain length} $lengths {
  puts $chain_list "$chain [lindex [dict get $clock_index $chain] 1] $length"
}
close $chain_list

# A test case may alter the database before the netlist is written.
if {[info exists ::env(SCAN_FLUSH_EDIT)]} {
  source $::env(SCAN_FLUSH_EDIT)
}

# Taps, fillers and decaps have no model and no signal pin, so they are left out.
set physical_only {}
foreach inst [$block getInsts] {
  set signal_pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    lappend physical_only [[$inst getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical_only] $flush_dir/rdb_scan.v

puts "scan_flush: [dict size $lengths] chains and [dict size $scan_flops] scan flip-flops in $::env(SCAN_FLUSH_DB)"
