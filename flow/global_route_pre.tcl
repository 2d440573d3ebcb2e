source $::env(PROJECT)/flow/tie_padding.tcl
source $::env(PROJECT)/flow/spare_clock.tcl

# Routing resources
# The channels beside the macros hold no cells, so they keep almost every track; the channels beside E carry the
# C and E buses and overflow otherwise. The logic band above the macro rows keeps a larger reserve on met1 for pin
# access, cut on top of the layer's own.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.1
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros [$inst getBBox]
    }
}

set macro_top [tcl::mathfunc::max {*}[lmap box $macros { $box yMax }]]
set band [lmap value [list [$die xMin] [expr {$macro_top + 40 * $units}] [$die xMax] [$die yMax]] { expr {double($value) / $units} }]
set_global_routing_region_adjustment $band -layer met1 -adjustment 0.2
