# trv0_valid moved one M5 track east along the notch floor, with everything else left in place
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set box [[lindex [[$block findBTerm trv0_valid] getBPins] 0] getBBox]
set x [expr {[$block dbuToMicrons [expr {([$box xMin] + [$box xMax]) / 2}]] + 0.048}]
set y [$block dbuToMicrons [expr {([$box yMin] + [$box yMax]) / 2}]]
place_pin -pin_name trv0_valid -layer M5 -location [list $x $y] -pin_size {0.024 0.192}
puts "trv0_valid moved to ($x, $y)"
write_db $::env(BAD_DB)
