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

set lib_file $::env(VIEW_LIB)
set name [file rootname [file tail $lib_file]]
write_timing_model -library_name $name -cell_name rdb $lib_file

# earliest clock-to-output
# The writer gives each output one clock-to-output arc, taken from its latest path, which a top would
# also use for hold. A second model for min analysis (read_liberty -min) moves each output's arcs to
# its earliest path. The writer sets the derates aside, so these paths are timed without them too.
unset_timing_derate
set arrivals {}
foreach {transition option} {rise -rise_to fall -fall_to} {
  foreach delay {max min} {
    foreach end [find_timing_paths $option [all_outputs] -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
      set port [get_full_name [get_property $end endpoint]]
      dict set arrivals $port $transition $delay [get_property [lindex [get_property $end points] end] arrival]
    }
  }
}

set channel [open $lib_file]
set lines [split [read $channel] \n]
close $channel
set moved 0
set port ""
set type ""
set table ""
set output {}
foreach line $lines {
  if {[regexp {^library \((\S+)\) \{$} $line -> library]} {
    set line "library (${library}_min) \{"
  } elseif {[regexp {^\s*pin\("?([^")]+)"?\) \{} $line -> port]} {
    set type ""
    set table ""
  } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
    set table ""
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
  } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall}
            && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
    set transition [expr {$table eq "cell_rise" ? "rise" : "fall"}]
    if {![dict exists $arrivals $port $transition min] || ![dict exists $arrivals $port $transition max]} {
      error "no earliest and latest path to $port ($transition)"
    }
    set shift [expr {[dict get $arrivals $port $transition min] - [dict get $arrivals $port $transition max]}]
    set line "$head[join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $shift}]}] ,]$tail"
    incr moved
  }
  lappend output $line
}
if {!$moved} {
  error "no clock-to-output arc in $lib_file"
}
set min_file [file rootname $lib_file]_min.lib
set channel [open $min_file w]
puts -nonewline $channel [join $output \n]
close $channel
puts "timing model: $lib_file, and $min_file with $moved clock-to-output tables moved to the earliest paths"
