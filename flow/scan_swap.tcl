# Each DFFHQN becomes the SDFH of the same drive, in LVT, under the same name. The masters differ in
# their pins, so the instance is rebuilt rather than swapped, and SE and SI stay open until stitching.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_} [[$inst getMaster] getName] -> drive]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  incr swapped
}

set left [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
puts "scan swap: $swapped flip-flops to SDFH, $left other flip-flops left"
if {$left > 0} {
  error "flip-flops without a scan twin remain"
}
