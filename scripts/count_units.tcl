# UNITS_NETLIST=... UNITS_LEFS=... SYNTH_LIBS=... openroad -exit -no_init -no_splash scripts/count_units.tcl

suppress_message STA 1212
suppress_message ORD 11
suppress_message ODB 227
suppress_message ODB 394
foreach lef $env(UNITS_LEFS) {
    read_lef $lef
}
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
read_verilog $env(UNITS_NETLIST)
link_design -hier rdb
set block [ord::get_db_block]
set top [$block getTopModule]

# unit of each module instance under the top
set units {
    rdb_ingress     "ingress (two)"
    rdb_binner      "binner"
    rdb_bank_sched  "bank scheduler and write queues"
    rdb_bank_ram    "bin banks"
    rdb_wave_former "wave former with miss staging"
    rdb_miss_queue  "wave former with miss staging"
    rdb_miss_ram    "wave former with miss staging"
    rdb_dispatch    "dispatch and raster ingress"
    rdb_raster_in   "dispatch and raster ingress"
    rdb_spill       "spill engine"
    rdb_fab_bridge  "fabric bridge"
    rdb_command     "command and counters"
    rdb_counters    "command and counters"
    rdb_reset_sync  "reset synchronizers"
}
set unit_of [dict create]
proc unit {module} {
    global unit_of units top
    if {$module eq "NULL" || [$module getName] eq [$top getName]} {
        return "top level"
    }
    if {![dict exists $unit_of $module]} {
        set instance [$module getModInst]
        while {[[$instance getParent] getName] ne [$top getName]} {
            set instance [[$instance getParent] getModInst]
        }
        set type [lindex [split [[$instance getMaster] getName] {$}] 0]
        dict set unit_of $module [expr {[dict exists $units $type] ? [dict get $units $type] : "other ($type)"}]
    }
    return [dict get $unit_of $module]
}

# kind of each instance
proc kind {master} {
    set name [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    if {[regexp {^(DFF|SDF)} $name]} {
        return flop
    }
    if {[regexp {^(DHL|DLL)} $name]} {
        return latch
    }
    if {[regexp {^ICG} $name]} {
        return clock_gate
    }
    return logic
}

proc driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

# clock domain of a clock pin, traced back through clock gates, buffers and inverters to a port
proc domain {term} {
    while {1} {
        set net [$term getNet]
        if {$net eq "NULL"} {
            return none
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [$port getName]
            }
        }
        set source [driver $net]
        if {$source eq "NULL"} {
            return none
        }
        set instance [$source getInst]
        set inputs {}
        foreach pin [$instance getITerms] {
            if {[$pin isInputSignal]} {
                lappend inputs $pin
            }
        }
        if {[regexp {^ICG} [[$instance getMaster] getName]]} {
            set term [$instance findITerm CLK]
        } elseif {[llength $inputs] == 1} {
            set term [lindex $inputs 0]
        } else {
            return derived
        }
    }
}

# sequential elements and their domains
set sinks {}
set domain_of [dict create]
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set type [kind $master]
    if {$type eq "logic"} {
        continue
    }
    set clocks {}
    set data {}
    foreach term [$instance getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set pin [[$term getMTerm] getName]
        if {[regexp {^(CLK|clk|rclk|wclk)$} $pin]} {
            lappend clocks [domain $term]
        } elseif {$type ne "clock_gate"} {
            lappend data $term
        }
    }
    set clocks [lsort -unique $clocks]
    dict set domain_of $instance [expr {[llength $clocks] == 1 ? [lindex $clocks 0] : [join $clocks +]}]
    if {$type ne "clock_gate"} {
        lappend sinks $instance $data
    }
}

# logic takes the domain of the registers and macros that it feeds
set reached [dict create]
foreach {sink data} $sinks {
    set clock [dict get $domain_of $sink]
    set pending $data
    while {[llength $pending]} {
        set pending [lassign $pending term]
        set net [$term getNet]
        if {$net eq "NULL"} {
            continue
        }
        set source [driver $net]
        if {$source eq "NULL"} {
            continue
        }
        set instance [$source getInst]
        if {[kind [$instance getMaster]] ne "logic" || [dict exists $reached $instance $clock]} {
            continue
        }
        dict set reached $instance $clock 1
        foreach pin [$instance getITerms] {
            if {[$pin isInputSignal]} {
                lappend pending $pin
            }
        }
    }
}

# counts by unit and by domain
set counts [dict create]
set domains [dict create]
set rows [dict create]
set seen [dict create]
foreach instance [$block getInsts] {
    set type [kind [$instance getMaster]]
    set row [unit [$instance getModule]]
    if {$type eq "logic"} {
        set clock [expr {[dict exists $reached $instance] ? [join [lsort [dict keys [dict get $reached $instance]]] +] : "no register downstream"}]
    } else {
        set clock [dict get $domain_of $instance]
    }
    dict incr counts $row,$type
    dict incr counts $row,cells
    dict incr counts total,$type
    dict incr counts total,cells
    dict incr domains $clock,$type
    dict incr domains $clock,cells
    dict set rows $row 1
    dict set seen $clock 1
}

set types {flop latch clock_gate macro cells}
proc count {table key} {
    return [expr {[dict exists $table $key] ? [dict get $table $key] : 0}]
}
puts [format "%-34s %8s %8s %12s %8s %8s" unit flops latches "clock gates" macros cells]
foreach row [concat [lsort [dict keys $rows]] total] {
    puts [format "%-34s %8d %8d %12d %8d %8d" $row {*}[lmap type $types {count $counts $row,$type}]]
}
puts ""
puts [format "%-34s %8s %8s %12s %8s %8s" domain flops latches "clock gates" macros cells]
foreach clock [lsort [dict keys $seen]] {
    puts [format "%-34s %8d %8d %12d %8d %8d" $clock {*}[lmap type $types {count $domains $clock,$type}]]
}
