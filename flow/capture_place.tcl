# Capture registers beside the SRAM read data pins

namespace eval capture {
    variable block [ord::get_db_block]
    variable units [$block getDbUnitsPerMicron]
    variable reach [expr {round($::env(SRAM_READ_REACH) * $units)}]
    variable occupied {}
    variable segments {}
}

# Rows and what stands in them
foreach row [$capture::block getRows] {
    set box [$row getBBox]
    dict lappend capture::segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}

# Spans are kept by row and by 20 um of width, so that a look-up reads only its neighbours.
proc capture::occupy {y x0 x1} {
    variable occupied
    for {set bucket [expr {$x0 / 20000}]} {$bucket <= $x1 / 20000} {incr bucket} {
        dict lappend occupied $y,$bucket [list $x0 $x1]
    }
}

proc capture::vacate {y x0 x1} {
    variable occupied
    for {set bucket [expr {$x0 / 20000}]} {$bucket <= $x1 / 20000} {incr bucket} {
        set spans [dict get $occupied $y,$bucket]
        set index [lsearch -exact $spans [list $x0 $x1]]
        dict set occupied $y,$bucket [lreplace $spans $index $index]
    }
}

foreach inst [$capture::block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] getType] eq "BLOCK"} continue
    set box [$inst getBBox]
    capture::occupy [$box yMin] [$box xMin] [$box xMax]
}

# Centre of a master's pin from the cell's lower left corner, in an orientation
proc capture::offset {master pin orient} {
    set box [[$master findMTerm $pin] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set width [$master getWidth]
    set height [$master getHeight]
    switch $orient {
        R0 { list $px $py }
        MY { list [expr {$width - $px}] $py }
        MX { list $px [expr {$height - $py}] }
        R180 { list [expr {$width - $px}] [expr {$height - $py}] }
    }
}

proc capture::free {y x0 x1} {
    variable occupied
    for {set bucket [expr {$x0 / 20000}]} {$bucket <= $x1 / 20000} {incr bucket} {
        if {![dict exists $occupied $y,$bucket]} continue
        foreach span [dict get $occupied $y,$bucket] {
            if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
                return 0
            }
        }
    }
    return 1
}

# Rows on the far side of a macro face, nearest first
proc capture::rows_beyond {macro north count} {
    variable segments
    set height [[[lindex [$capture::block getRows] 0] getSite] getHeight]
    set box [$macro getBBox]
    set ys {}
    dict for {y spans} $segments {
        if {$north ? $y < [$box yMax] : $y + $height > [$box yMin]} continue
        foreach span $spans {
            if {[lindex $span 0] < [$box xMax] && [lindex $span 1] > [$box xMin]} {
                lappend ys $y
            }
        }
    }
    set ys [lsort -integer -unique $ys]
    if {!$north} {
        set ys [lreverse $ys]
    }
    lrange $ys 0 [expr {$count - 1}]
}

# Legal free places for a master whose pin should stand near a point: {distance left y orient}, nearest first
proc capture::places {master pin tx ty rows spread} {
    variable segments
    set width [$master getWidth]
    set found {}
    foreach y $rows {
        foreach segment [dict get $segments $y] {
            lassign $segment x0 x1 row_orient site
            set orients [expr {$row_orient eq "R0" ? {R0 MY} : {MX R180}}]
            foreach orient $orients {
                lassign [offset $master $pin $orient] px py
                set left [expr {$x0 + round(double($tx - $px - $x0) / $site) * $site}]
                for {set k [expr {-$spread}]} {$k <= $spread} {incr k} {
                    set x [expr {$left + $k * $site}]
                    if {$x < $x0 || $x + $width > $x1} continue
                    if {![free $y $x [expr {$x + $width}]]} continue
                    set distance [expr {abs($x + $px - $tx) + abs($y + $py - $ty)}]
                    lappend found [list $distance $x $y $orient]
                }
            }
        }
    }
    lsort -real -index 0 $found
}

proc capture::put {inst place} {
    lassign $place distance x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    occupy $y $x [expr {$x + [[$inst getMaster] getWidth]}]
}

proc capture::loads {net driver} {
    lmap pin [$net getITerms] { expr {$pin eq $driver ? [continue] : $pin} }
}

# Sinks of every used read data pin
# A macro's read data leave with a slow edge, so each pin may carry only about 3.5 fF at the slow corner: one sink
# and a few micrometres of wire. The sinks are fixed here, before global placement, so that no later step moves them.
# A pin whose sink is neither one register nor one buffer (two registers, or the read mux's logic) gets a buffer in
# front of its sinks. Only registers behind a buffer are placed here; logic is left to the placer.
proc capture::register {pin} {
    expr {[[$pin getInst] findITerm CLK] ne "NULL" && [[$pin getMTerm] getName] eq "D"}
}

proc capture::buffer {inst} {
    string match sky130_fd_sc_hd__*buf_* [[$inst getMaster] getName]
}

set capture::buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set capture::first {}
set capture::behind {}
set capture::inserted 0
set capture::read_nets {}
foreach macro [$capture::block getInsts] {
    if {[[$macro getMaster] getType] ne "BLOCK"} continue
    foreach pin [$macro getITerms] {
        if {![string match dout* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
        set net [$pin getNet]
        set sinks [capture::loads $net $pin]
        if {[llength $sinks] == 0} continue
        if {[llength $sinks] > 1 || !([capture::register [lindex $sinks 0]] || [capture::buffer [[lindex $sinks 0] getInst]])} {
            set buffer [odb::dbInst_create $capture::block $capture::buffer_master sram_read_buffer_$capture::inserted]
            set out [odb::dbNet_create $capture::block sram_read_$capture::inserted]
            foreach sink $sinks {
                $sink disconnect
                $sink connect $out
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $out
            incr capture::inserted
            set sinks [list [$buffer findITerm A]]
        }
        set sink [lindex $sinks 0]
        set inst [$sink getInst]
        dict lappend capture::first $macro [list $pin $inst [[$sink getMTerm] getName]]
        if {[capture::buffer $inst]} {
            set out [[$inst findITerm X] getNet]
            set registers [lmap load [capture::loads $out [$inst findITerm X]] {
                expr {[capture::register $load] ? [$load getInst] : [continue]}
            }]
            dict lappend capture::behind $macro [list $inst $registers]
            set_dont_touch [get_cells [$inst getName]]
        }
        lappend capture::read_nets $net
    }
}
utl::info FLW 970 "SRAM read data: [dict size $capture::first] macros, $capture::inserted buffers inserted"

# First sinks beside their pins
# Well taps stand every 13.8 um in each row and a scan register is 11 um wide, while the pins are 6.8 um apart, so a
# register at one pin covers the next pin's nearest place, and under the lower row, whose nearest row is 6 um from
# the pins, little is left within reach. From west to east, each register takes the nearest place within reach that
# still leaves a place within reach for a buf_2 (1.84 um wide) at the next pin of its face. Where none does, a buf_2
# stands at the pin and the register just behind it. The lower row's pins face the channel between the rows, whose
# soft blockage holds back only the placer, so fixed cells stand there without opening it.
proc capture::leaves_room {master place next} {
    variable reach
    variable buffer_master
    if {$next eq ""} {
        return 1
    }
    lassign $place distance x y
    set x1 [expr {$x + [$master getWidth]}]
    occupy $y $x $x1
    lassign $next pin rows
    lassign [$pin getAvgXY] ok tx ty
    set room [lindex [places $buffer_master A $tx $ty $rows 20] 0]
    vacate $y $x $x1
    expr {$room ne "" && [lindex $room 0] <= $reach}
}

set capture::placed {}
set capture::missed 0
dict for {macro pairs} $capture::first {
    set box [$macro getBBox]
    set pins {}
    foreach pair [lsort -command {apply {{a b} {
        expr {[lindex [[lindex $a 0] getAvgXY] 1] - [lindex [[lindex $b 0] getAvgXY] 1]}
    }}} $pairs] {
        lassign $pair pin inst term
        lassign [$pin getAvgXY] ok tx ty
        set north [expr {$ty > ([$box yMin] + [$box yMax]) / 2}]
        dict lappend pins $north [list $pin $inst $term [capture::rows_beyond $macro $north 3]]
    }
    dict for {north face} $pins {
        for {set index 0} {$index < [llength $face]} {incr index} {
            lassign [lindex $face $index] pin inst term rows
            set next [lrange [lindex $face [expr {$index + 1}]] 0 0]
            if {$next ne ""} {
                lappend next [lindex $face [expr {$index + 1}] 3]
            }
            lassign [$pin getAvgXY] ok tx ty
            set master [$inst getMaster]
            set buffer ""
            if {[capture::buffer $inst]} {
                set buffer $inst
            } else {
                set chosen ""
                foreach place [capture::places $master $term $tx $ty $rows 40] {
                    if {[lindex $place 0] > $capture::reach} break
                    if {[capture::leaves_room $master $place $next]} {
                        set chosen $place
                        break
                    }
                }
                if {$chosen ne ""} {
                    capture::put $inst $chosen
                    dict set capture::placed $inst $north
                    continue
                }
                set buffer [odb::dbInst_create $capture::block $capture::buffer_master sram_read_buffer_$capture::inserted]
                set out [odb::dbNet_create $capture::block sram_read_$capture::inserted]
                set net [$pin getNet]
                set data [$inst findITerm $term]
                $data disconnect
                $data connect $out
                [$buffer findITerm A] connect $net
                [$buffer findITerm X] connect $out
                incr capture::inserted
                set_dont_touch [get_cells [$buffer getName]]
                dict lappend capture::behind $macro [list $buffer [list $inst]]
                incr capture::missed
            }
            set place [lindex [capture::places $capture::buffer_master A $tx $ty $rows 40] 0]
            if {$place eq ""} {
                utl::error FLW 971 "no free place near [$macro getName]/[[$pin getMTerm] getName]"
            }
            capture::put $buffer $place
            dict set capture::placed $buffer $north
        }
    }
}
utl::info FLW 972 "SRAM read data: [dict size $capture::placed] first sinks placed, $capture::missed of them buffers where no register fits within [expr {double($capture::reach) / $capture::units}] um"

# Registers behind each buffer, nearest first
dict for {macro entries} $capture::behind {
    foreach entry $entries {
        lassign $entry buffer registers
        lassign [[$buffer findITerm X] getAvgXY] ok tx ty
        set rows [capture::rows_beyond $macro [dict get $capture::placed $buffer] 12]
        foreach register $registers {
            set places [capture::places [$register getMaster] D $tx $ty $rows 120]
            if {[llength $places] == 0} {
                utl::error FLW 971 "no free place near buffer [$buffer getName]"
            }
            capture::put $register [lindex $places 0]
            dict set capture::placed $register 0
        }
    }
}

# Gates that clock only placed registers, beyond their group
set capture::gates 0
foreach inst [$capture::block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm GCLK] getNet]
    if {$out eq "NULL"} continue
    set registers [lmap load [capture::loads $out [$inst findITerm GCLK]] { $load getInst }]
    if {[llength $registers] == 0 || [llength [lmap register $registers { expr {[dict exists $capture::placed $register] ? [continue] : $register} }]]} continue
    set xs [lmap register $registers { lindex [$register getLocation] 0 }]
    set ys [lmap register $registers { lindex [$register getLocation] 1 }]
    set tx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set far [tcl::mathfunc::max {*}$ys]
    set near [tcl::mathfunc::min {*}$ys]
    set macro ""
    foreach other [$capture::block getInsts] {
        if {[[$other getMaster] getType] ne "BLOCK"} continue
        set box [$other getBBox]
        if {$tx >= [$box xMin] && $tx <= [$box xMax] && ($near >= [$box yMax] || $far <= [$box yMin])} {
            if {$macro eq "" || abs($near - [[$other getBBox] yMax]) < abs($near - [[$macro getBBox] yMax])} {
                set macro $other
            }
        }
    }
    if {$macro eq ""} continue
    set north [expr {$near >= [[$macro getBBox] yMax]}]
    set ty [expr {$north ? $far : $near}]
    set places [capture::places [$inst getMaster] GATE $tx $ty [capture::rows_beyond $macro $north 12] 200]
    if {[llength $places] == 0} {
        utl::error FLW 971 "no free place near the registers of gate [$inst getName]"
    }
    capture::put $inst [lindex $places 0]
    incr capture::gates
}
utl::info FLW 973 "SRAM read data: [dict size $capture::placed] registers and buffers and $capture::gates gates fixed beside the macros"

# Repair cannot make the macro's output edge faster, and a buffer it added would stand between the pin and its sink.
foreach net $capture::read_nets {
    set_dont_touch [get_nets [$net getName]]
}
