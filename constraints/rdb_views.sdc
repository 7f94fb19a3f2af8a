# clock ports
# The timing model would count the clock ports' driving cell into every arc, while the top drives
# the clock from its own tree, so the clock ports are driven ideally here. OpenSTA keeps a driving
# cell over a later set_drive, so the mode's SDC is read with its driving cell held off the clock
# ports. The mode is the functional one unless VIEW_MODE_SDC names another.
rename set_driving_cell mode_set_driving_cell
proc set_driving_cell {args} {
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni {core_clk fab_clk}} {
      lappend ports $port
    }
  }
  mode_set_driving_cell {*}[lrange $args 0 end-1] $ports
}

set mode_sdc constraints/rdb.sdc
if {[info exists ::env(VIEW_MODE_SDC)]} {
  set mode_sdc $::env(VIEW_MODE_SDC)
}
source $mode_sdc

rename set_driving_cell {}
rename mode_set_driving_cell set_driving_cell
set_drive 0 [get_ports {core_clk fab_clk}]
