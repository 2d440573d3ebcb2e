# Pin order
# North edge, west to east: FFT stream, demapper stream, oscillator word, each bus LSB first, over the logic that
# serves it. West edge, north to south: APB, then clock, reset and test, beside the register file.

set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

set fft [concat in_valid in_ready [bus in_i 12] [bus in_q 12] in_ant [bus in_tone 6] [bus in_type 2] in_last]
set demapper [concat out_valid out_ready [bus out_i 12] [bus out_q 12] [bus out_csi 12] [bus out_tone 6] out_last]
set oscillator [concat osc_valid [bus osc_word 16]]
set apb [concat pclk presetn psel penable pwrite [bus paddr 8] [bus pwdata 32] [bus prdata 32] pready pslverr]
set test [concat clk rst_n test_mode scan_en [bus scan_in 8] [bus scan_out 8]]

# North edge on met2 tracks (0.46 um pitch, 0.23 offset), 9.2 um apart
# Each group is centred over its logic: input stage, then the output stage at the centre, then the frequency logic.
set pitch 9.2
set top [expr {double([$die yMax]) / $units}]
foreach {group centre} [list $fft 720 $demapper 1450 $oscillator 2200] {
    set x [expr {$centre - $pitch * ([llength $group] - 1) / 2.0}]
    set x [expr {0.23 + 0.46 * round(($x - 0.23) / 0.46)}]
    foreach pin $group {
        place_pin -pin_name $pin -layer met2 -location [list $x $top] -pin_size {0.28 2.0} -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

# West edge on met3 tracks (0.68 um pitch, 0.34 offset), 6.8 um apart, from the north end of the logic band down
set pitch 6.8
set y [expr {0.34 + 0.68 * round((1900.0 - 0.34) / 0.68)}]
foreach pin [concat $apb $test] {
    place_pin -pin_name $pin -layer met3 -location [list 0 $y] -pin_size {2.0 0.3} -force_to_die_boundary
    set y [expr {$y - $pitch}]
}
