# clock ports
# The timing model would count the clock ports' driving cell into every arc, while the top drives
# the clock from its own tree, so the clock ports are driven ideally here. OpenSTA keeps a driving
# cell over a later set_drive, so the functional SDC is read with its driving cell held off the
# clock ports.
rename set_driving_cell functional_set_driving_cell
proc set_driving_cell {args} {
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni {core_clk fab_clk}} {
      lappend ports $port
    }
  }
  functional_set_driving_cell {*}[lrange $args 0 end-1] $ports
}

source constraints/rdb.sdc

rename set_driving_cell {}
rename functional_set_driving_cell set_driving_cell
set_drive 0 [get_ports {core_clk fab_clk}]
