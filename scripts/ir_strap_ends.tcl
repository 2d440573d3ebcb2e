# Static drop with the grid fed only at the two ends of each met5 strap

proc fail_run {message} {
    puts "FAIL $message"
    exit 1
}

foreach name {LAYOUT_DIR LEF_FILES LIB_FILES KIT_TECH_LEF POWER_SDC RAILS SUPPLY_VOLTS MACRO_MW LIMIT_PCT OUT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail_run "$name is not set" }
}
set layout_def [file join $::env(LAYOUT_DIR) 6_final.def]
set layout_spef [file join $::env(LAYOUT_DIR) 6_final.spef]
set power_table ""
if {[info exists ::env(POWER_TABLE)]} { set power_table $::env(POWER_TABLE) }
foreach path [concat $layout_def $layout_spef $::env(LEF_FILES) $::env(LIB_FILES) $::env(KIT_TECH_LEF) \
    $::env(POWER_SDC) $power_table] {
    if {![file readable $path]} { fail_run "cannot read $path" }
}
set volts $::env(SUPPLY_VOLTS)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Layout, typical corner and parasitics
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $layout_def
read_spef $layout_spef
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# Kit resistances
# The platform's technology LEF leaves every cut layer at zero ohms, which would make each via ideal. Every layer
# takes its value from the kit's technology LEF instead: ohms per square on metal, ohms per cut on vias.
set channel [open $::env(KIT_TECH_LEF) r]
set layer ""
set resistances {}
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} { set layer $name }
    if {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} { set layer "" }
    if {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
        dict set resistances $layer $ohms
    }
}
close $channel
dict for {name ohms} $resistances {
    set tech_layer [$tech findLayer $name]
    if {$tech_layer ne "NULL"} { $tech_layer setResistance $ohms }
}
foreach name {mcon via via2 via3 via4 met5} {
    if {![dict exists $resistances $name]} { fail_run "the kit's technology LEF gives no resistance for $name" }
}

# Instance power
# The grid solver adds a power set on an instance to the power that the timer finds for it. With a power table
# (sign-off's power check on the bench's workload), the timer gets no clocks and no switching, so that its own share
# is leakage alone, and the table gives each instance its power. Without a table, the constraints give the clocks
# and the timer propagates its default activity, and only the macros' addition is set.
set table {}
if {$power_table ne ""} {
    set channel [open $power_table r]
    set column [lsearch -exact [split [gets $channel] "\t"] total_w]
    if {$column < 0} { fail_run "$power_table has no total_w column" }
    while {[gets $channel line] >= 0} {
        set fields [split $line "\t"]
        dict set table [lindex $fields 0] [lindex $fields $column]
    }
    close $channel
    set_power_activity -global -density 0
    set_power_activity -input -density 0
    set source "the power table $power_table"
} else {
    read_sdc $::env(POWER_SDC)
    set source "the timer's default activity"
}
set macro_count 0
set missing 0
set timer_watts 0.0
set total_watts 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set timer_power 0.0
    set timer_inst [sta::find_instance $name]
    if {$timer_inst ne "NULL"} { set timer_power [lindex [sta::instance_power $timer_inst [sta::cmd_scene]] 3] }
    set added 0.0
    if {$power_table ne ""} {
        set plain [string map {\\ {}} $name]
        if {[dict exists $table $plain]} {
            set added [expr {max(0.0, [dict get $table $plain])}]
        } else {
            incr missing
        }
    }
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set added [expr {$added + $::env(MACRO_MW) * 1e-3}]
        incr macro_count
    }
    if {$added > 0} { set_pdnsim_inst_power -inst $name -power $added }
    set timer_watts [expr {$timer_watts + $timer_power}]
    set total_watts [expr {$total_watts + $timer_power + $added}]
}
if {$missing > 0} { fail_run "$missing instances of the layout are not in $power_table" }
puts [format "power %.2f mW from %s (the timer's own share %.2f mW), with %s mW added to each of %d macros" \
    [expr {$total_watts * 1e3}] $source [expr {$timer_watts * 1e3}] $::env(MACRO_MW) $macro_count]

# Drop per rail
set failures 0
foreach rail $::env(RAILS) {
    set net [$block findNet $rail]
    if {$net eq "NULL" || ![$net isSpecial]} {
        puts "FAIL rail $rail is not a supply net of the layout"
        incr failures
        continue
    }
    set level [expr {[$net getSigType] eq "GROUND" ? 0.0 : $volts}]

    # Sources at both ends of each met5 strap
    # The solver reads x, y, size and voltage on each line of its source file, and stops at a comment line.
    set sources [file join $out_dir $rail.vsrc]
    set channel [open $sources w]
    set straps 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} { continue }
            if {[$box getDX] <= [$box getDY]} { continue }
            set width [expr {double([$box getDY]) / $units}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
            set west [expr {double([$box xMin]) / $units + $width / 2}]
            set east [expr {double([$box xMax]) / $units - $width / 2}]
            foreach x [list $west $east] {
                puts $channel [format "%.3f,%.3f,%.3f,%.3f" $x $y $width $level]
            }
            incr straps
        }
    }
    close $channel
    if {$straps == 0} {
        puts "FAIL rail $rail has no met5 strap"
        incr failures
        continue
    }

    set voltages [file join $out_dir $rail.voltage.csv]
    set currents [file join $out_dir $rail.current.csv]
    file delete $voltages $currents
    set_pdnsim_net_voltage -net $rail -voltage $level
    if {[catch {analyze_power_grid -net $rail -vsrc $sources -voltage_file $voltages -enable_em \
        -em_outfile $currents} message]} {
        puts "FAIL rail $rail: the grid analysis stopped: $message"
        incr failures
        continue
    }

    # Worst cell pin
    set worst -1.0
    set channel [open $voltages r]
    gets $channel
    while {[gets $channel line] >= 0} {
        lassign [split $line ","] instance terminal layer x y voltage
        set drop [expr {abs($voltage - $level)}]
        if {$drop > $worst} {
            set worst $drop
            set worst_place "$instance/$terminal at ($x, $y)"
        }
    }
    close $channel
    if {$worst < 0} {
        puts "FAIL rail $rail: the analysis wrote no pin voltage"
        incr failures
        continue
    }

    # Busiest via between met4 and met5
    set busiest 0.0
    set busiest_place "none"
    set channel [open $currents r]
    gets $channel
    while {[gets $channel line] >= 0} {
        lassign [split $line ","] layer0 x0 y0 layer1 x1 y1 current
        if {[lsort [list $layer0 $layer1]] eq {met4 met5} && $current > $busiest} {
            set busiest $current
            set busiest_place "($x0, $y0)"
        }
    }
    close $channel

    set percent [expr {100.0 * $worst / $volts}]
    set status [expr {$percent <= $::env(LIMIT_PCT) ? "ok" : "over"}]
    set drop_text [format "worst drop %.2f mV (%.3f%% of %s V) at %s" [expr {$worst * 1e3}] $percent $volts $worst_place]
    set via_text [format "busiest met4-met5 via %.2f mA at %s" [expr {$busiest * 1e3}] $busiest_place]
    puts "rail $rail: $straps met5 straps, [expr {2 * $straps}] sources, $drop_text; $via_text; $status"
    if {$status ne "ok"} { incr failures }
}

if {$failures > 0} {
    puts "FAIL static drop at the strap ends: $failures rail(s) failed or over $::env(LIMIT_PCT)%"
    exit 1
}
puts "PASS static drop at the strap ends, every rail within $::env(LIMIT_PCT)%"
