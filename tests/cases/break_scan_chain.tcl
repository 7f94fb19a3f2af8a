# Flip-flop 200 of chain 12 is bypassed: the next one takes its scan input from the same net, so the
# chain becomes one shorter and changes polarity.
set names [dict get $members 12]
set bypassed [$block findInst [lindex $names 200]]
set next [$block findInst [lindex $names 201]]
set scan_input [$next findITerm SI]
$scan_input disconnect
$scan_input connect [[$bypassed findITerm SI] getNet]
puts "chain 12: [$bypassed getName] bypassed"
