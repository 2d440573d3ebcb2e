source $::env(PROJECT)/flow/tie_padding.tcl

# Routing resources
# The channels beside the macros hold no cells, so they keep almost every track; the mouths of the two channels
# beside E carry the C and E buses and overflow otherwise. The logic band above the macro rows keeps a larger
# reserve on the lower layers for pin access, cut on top of the layer's own.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.1
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set macro_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
    }
}
set band [lmap value [list [$die xMin] [expr {$macro_top + 40 * $units}] [$die xMax] [$die yMax]] { expr {double($value) / $units} }]
foreach {layer cut} {met1 0.2} {
    set_global_routing_region_adjustment $band -layer $layer -adjustment $cut
}
