# Spare cells of one kind (SPARE_KIND: flop, inv, buf, nand, nor, mux, tie, or all) taken out of the design
# Spares and their tie nets carry the do-not-touch flag, which is cleared first.

set pattern [expr {$::env(SPARE_KIND) eq "all" ? "spare_*" : "spare_*_$::env(SPARE_KIND)*"}]
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    $inst setDoNotTouch 0
    foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL"} {
            [$pin getNet] setDoNotTouch 0
        }
    }
    odb::dbInst_destroy $inst
    incr removed
}
if {$removed == 0} {
    puts "FAIL no spare cell matches $pattern"
    exit 1
}
puts "removed $removed spare cells ($pattern)"
