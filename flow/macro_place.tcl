# SRAM placement from the floorplan document's macro table
# Each macro is found by its master and takes the row of the table whose role its instance name carries
# (u_sram_d0 to u_sram_d7, u_sram_e, u_sram_c).

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Table
set table {}
set channel [open $::env(MACRO_TABLE) r]
gets $channel header
while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} continue
    lassign [split $line ,] role master x y orientation
    dict set table [string tolower $role] [list $master $x $y $orientation]
}
close $channel

# Place
set placed {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    if {![regexp {u_sram_(d[0-7]|e|c)(\.|/|$)} [$inst getName] -> role]} {
        utl::error FLW 901 "macro [$inst getName] of $master has no role in the macro table"
    }
    if {![dict exists $table $role]} {
        utl::error FLW 902 "role $role of [$inst getName] is missing from the macro table"
    }
    if {$role in $placed} {
        utl::error FLW 903 "two macros take role $role"
    }
    lassign [dict get $table $role] table_master x y orientation
    if {$master ne $table_master} {
        utl::error FLW 904 "[$inst getName] is a $master, the table asks for $table_master"
    }
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus FIRM
    lappend placed $role
    puts "macro [string toupper $role]: [$inst getName] at $x $y $orientation"
}

if {[llength $placed] != [dict size $table]} {
    utl::error FLW 905 "placed [llength $placed] macros, the table has [dict size $table]"
}
