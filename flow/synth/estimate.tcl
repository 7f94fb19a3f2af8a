# SYNTH_ODB=... SYNTH_LIBS=... openroad -exit -no_init -no_splash flow/synth/estimate.tcl
# Nothing is placed yet, so nets carry pin loads alone and the slack is an estimate.

suppress_message STA 1212
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
read_db $env(SYNTH_ODB)
read_sdc constraints/rdb.sdc

report_tns
report_worst_slack -max
report_worst_slack -min
foreach clock {core_clk fab_clk} {
    puts "worst setup endpoints of $clock"
    report_checks -path_delay max -to [get_clocks $clock] -format end -group_path_count 20
}
report_checks -path_delay max -fields {fanout cap slew} -digits 1

# setup slack at register inputs, by top-level instance
set worst [dict create]
set failing [dict create]
foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} {
        continue
    }
    set unit [lindex [split [get_full_name $pin] .] 0]
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
        dict set worst $unit $slack
    }
    dict incr failing $unit [expr {$slack < 0}]
}
puts [format "%-16s %10s %10s" instance "worst ps" failing]
foreach unit [lsort [dict keys $worst]] {
    puts [format "%-16s %10.1f %10d" $unit [dict get $worst $unit] [dict get $failing $unit]]
}
