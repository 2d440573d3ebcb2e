# Placed cells, clk port and blockages of a database, one line each, for comparing two placements

foreach name {PLACED_DB PLACEMENT_LIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set channel [open $::env(PLACEMENT_LIST) w]

set port [$block findBTerm clk]
foreach pin [$port getBPins] {
    set box [$pin getBBox]
    puts $channel [format "port clk %.2f %.2f" [expr {double([$box xCenter]) / $units}] [expr {double([$box yCenter]) / $units}]]
}
puts $channel "blockages [llength [$block getBlockages]] [llength [$block getObstructions]]"

# Clock pins on the clk net before the tree, and every cell's place
set root [$port getNet]
foreach pin [$root getITerms] {
    puts $channel "sink [[$pin getInst] getName] [[$pin getMTerm] getName]"
}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    puts $channel [format "cell %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
close $channel
